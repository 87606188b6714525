// Flip-flops at cycle level, for the formal runs on the gated RTL

// The solver steps every register in every step and ignores its clock, which would open every
// clock gate. Each flip-flop here loads only in a step whose clock net is high, and the runs tie
// the domain clock high, so a register behind a gate loads in the cycles whose enable is high.
// An asynchronous reset shows at the output at once and clears the register at the next step, as
// async2sync does.
module \$dff (CLK, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  wire load = CLK == CLK_POLARITY;
  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(load ? D : Q), .Q(Q));
endmodule

module \$adff (CLK, ARST, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  wire load = CLK == CLK_POLARITY;
  wire reset = ARST == ARST_POLARITY;
  wire [WIDTH-1:0] held;
  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(reset ? ARST_VALUE : load ? D : held), .Q(held));
  assign Q = reset ? ARST_VALUE : held;
endmodule

module \$aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  wire load = CLK == CLK_POLARITY;
  wire reset = ALOAD == ALOAD_POLARITY;
  wire [WIDTH-1:0] held;
  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(reset ? AD : load ? D : held), .Q(held));
  assign Q = reset ? AD : held;
endmodule

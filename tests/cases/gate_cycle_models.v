// Cycle models of the clock gate and the register-file macro, for the formal runs on the gated RTL

// The latch holds the enable through the high phase, so the gate passes the rising edge of exactly
// those cycles whose enable was high. With the domain clock tied high, GCLK is that enable.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  assign GCLK = CLK & (GATE | SCE);

endmodule

// The PDK's functional model (SRAM_2P_behavioral_bm_bist) taken one cycle at a time, without its
// words. A read loads read_value_a or read_value_b, which the runs leave undriven, so they become
// inputs shared by the RTL and the mutant. That stands for the real words only while both copies
// see the same writes and reads, so every access is shown on port_a_access and port_b_access for
// the runs to compare. The BIST ports are left out because sram_regfile ties A_BIST_EN and
// B_BIST_EN low.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] read_value_a;
  wire [31:0] read_value_b;
  reg  [31:0] dr_a_r;
  reg  [31:0] dr_b_r;

  // Accesses
  wire write_a = A_CLK && A_MEN && A_WEN;
  wire read_a = A_CLK && A_MEN && A_REN;
  wire write_b = B_CLK && B_MEN && B_WEN;
  wire read_b = B_CLK && B_MEN && B_REN;

  wire [73:0] port_a_access = write_a || read_a ? {write_a, read_a, A_ADDR, write_a ? {A_DIN & A_BM, A_BM} : 64'd0}
                                                : 74'd0;
  wire [73:0] port_b_access = write_b || read_b ? {write_b, read_b, B_ADDR, write_b ? {B_DIN & B_BM, B_BM} : 64'd0}
                                                : 74'd0;

  // Output registers, written through on a write with read
  always @($global_clock) begin
    if (write_a && A_REN) begin
      dr_a_r <= (read_value_a & ~A_BM) | (A_DIN & A_BM);
    end else if (read_a) begin
      dr_a_r <= read_value_a;
    end
    if (write_b && B_REN) begin
      dr_b_r <= (read_value_b & ~B_BM) | (B_DIN & B_BM);
    end else if (read_b) begin
      dr_b_r <= read_value_b;
    end
  end

  assign A_DOUT = dr_a_r;
  assign B_DOUT = dr_b_r;

endmodule

// Ports of the local-memory macro, only so that sram_lmem elaborates. The runs on mutant 20 remove
// the banks and share their read data as inputs.
(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
endmodule

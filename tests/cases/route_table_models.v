// Cycle models of the route table's clock gate and SRAM macro, for the formal runs on mutant 4

// GCLK carries the gate's enable rather than a clock, and is high in each cycle whose closing edge
// reaches the macro. The latch holds the enable through the high phase, so that edge passes when the
// enable was high during the cycle.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  assign GCLK = GATE | SCE;

endmodule

// The PDK's functional model (SRAM_1P_behavioral_bm_bist) taken one cycle at a time. The BIST port
// is left out because sram_route ties A_BIST_EN low.
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);

  reg [15:0] memory [0:255];
  reg [15:0] dr_r;

  always @($global_clock) begin
    if (A_CLK && A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (A_REN) begin
        dr_r <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_CLK && A_MEN && A_REN) begin
      dr_r <= memory[A_ADDR];
    end
  end

  assign A_DOUT = dr_r;

endmodule

// Local-memory bank: 512 x 64 single-port SRAM with its output register

module sram_lmem (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        gate_test,
  input  logic        clock_enable,
  input  logic        access,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [7:0]  byte_enable,
  output logic [63:0] rdata
);

  logic        macro_clk;
  logic        output_clk;
  logic [63:0] bit_mask;
  logic [63:0] macro_dout;
  logic        read_pending;
  logic        clock_enable_q;

  // Registered so that an asynchronous reset never reaches the gate's enable mid-cycle
  always_ff @(posedge clk) begin
    clock_enable_q <= clock_enable;
  end

  // The memory neither clocks nor changes in scan shift. The bank enable ends the one-cycle wakeup
  // path, which has no room for the gate's setup, so the macro's own enable selects the cycles.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable_q & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bit_mask[i*8 +: 8] = {8{byte_enable[i]}};
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (macro_clk),
    .A_MEN       (access),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Output register at the macro pins, loaded only after a read
  always_ff @(posedge clk) begin
    read_pending <= access & ~write;
  end

  clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (gate_test),
    .gated_clk   (output_clk)
  );

  // Under test_mode the macro's clock is held off, so its outputs are static and unknown to scan. They
  // are forced low here, so that capture loads a known value and the shift timing sees a constant.
  always_ff @(posedge output_clk) begin
    rdata <= macro_dout & {64{~test_mode}};
  end

endmodule

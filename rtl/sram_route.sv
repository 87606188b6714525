// Route table: 256 x 16 single-port SRAM with its output register

module sram_route (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        gate_test,
  input  logic        clock_enable,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  logic        macro_clk;
  logic [15:0] macro_dout;
  logic        read_pending;
  logic        clock_enable_q;

  // The out-of-reset term is registered so that an asynchronous reset never reaches the gate's
  // enable mid-cycle
  always_ff @(posedge clk) begin
    clock_enable_q <= clock_enable;
  end

  // Clocked only for an access, and never in scan shift
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable_q & access & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  RM_IHPSG13_1P_256x16_c2_bm_bist u_sram (
    .A_CLK       (macro_clk),
    .A_MEN       (access),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  always_ff @(posedge clk) begin
    read_pending <= access & ~write;
  end

  // Output register at the macro pins, loaded only after a read
  logic read_clk;

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (gate_test),
    .gated_clk   (read_clk)
  );

  // Under test_mode the macro's clock is held off, so its outputs are static and unknown to scan. They
  // are forced low here, so that capture loads a known value and the shift timing sees a constant.
  always_ff @(posedge read_clk) begin
    rdata <= macro_dout & {16{~test_mode}};
  end

endmodule

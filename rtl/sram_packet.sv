// Packet buffer: 512 x 32 two-port SRAM, each port on its own clock

module sram_packet (
  input  logic        a_clk,
  input  logic        a_clock_enable,
  input  logic        a_access,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_clk,
  input  logic        b_clock_enable,
  input  logic        b_access,
  input  logic        b_write,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,
  input  logic        test_mode,
  input  logic        gate_test
);

  logic        a_macro_clk;
  logic        b_macro_clk;
  logic        a_output_clk;
  logic        b_output_clk;
  logic [31:0] a_macro_dout;
  logic [31:0] b_macro_dout;
  logic        a_read_pending;
  logic        b_read_pending;
  logic        a_clock_enable_q;
  logic        b_clock_enable_q;

  // Registered so that an asynchronous reset never reaches a gate's enable mid-cycle
  always_ff @(posedge a_clk) begin
    a_clock_enable_q <= a_clock_enable;
  end

  always_ff @(posedge b_clk) begin
    b_clock_enable_q <= b_clock_enable;
  end

  // Each port clocks only for its own access, and neither clocks nor changes in scan shift
  clock_gate u_a_clock_gate (
    .clk         (a_clk),
    .enable      (a_clock_enable_q & a_access & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (a_macro_clk)
  );

  clock_gate u_b_clock_gate (
    .clk         (b_clk),
    .enable      (b_clock_enable_q & b_access & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (b_macro_clk)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (a_macro_clk),
    .A_MEN       (a_access),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (b_macro_clk),
    .B_MEN       (b_access),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  always_ff @(posedge a_clk) begin
    a_read_pending <= a_access & ~a_write;
  end

  clock_gate u_a_output_clock_gate (
    .clk         (a_clk),
    .enable      (a_read_pending),
    .test_enable (gate_test),
    .gated_clk   (a_output_clk)
  );

  // Under test_mode the macro's clock is held off, so its outputs are static and unknown to scan. They
  // are forced low here, so that capture loads a known value and the shift timing sees a constant.
  always_ff @(posedge a_output_clk) begin
    a_rdata <= a_macro_dout & {32{~test_mode}};
  end

  always_ff @(posedge b_clk) begin
    b_read_pending <= b_access & ~b_write;
  end

  clock_gate u_b_output_clock_gate (
    .clk         (b_clk),
    .enable      (b_read_pending),
    .test_enable (gate_test),
    .gated_clk   (b_output_clk)
  );

  // Under test_mode the macro's clock is held off, so its outputs are static and unknown to scan. They
  // are forced low here, so that capture loads a known value and the shift timing sees a constant.
  always_ff @(posedge b_output_clk) begin
    b_rdata <= b_macro_dout & {32{~test_mode}};
  end

endmodule

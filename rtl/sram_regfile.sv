// Register-file copy: 256 x 32 two-port SRAM, port A writes, port B reads

module sram_regfile (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        gate_test,
  input  logic        clock_enable,
  input  logic        read_clock_enable,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic        write_clk;
  logic        read_clk;
  logic        output_clk;
  logic [31:0] macro_dout;
  logic        read_pending;
  logic        clock_enable_q;

  // Registered so that an asynchronous reset never reaches the gate's enable mid-cycle
  always_ff @(posedge clk) begin
    clock_enable_q <= clock_enable;
  end

  // Each port clocks only for its own access, and neither clocks nor changes in scan shift
  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (clock_enable_q & write_enable & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (clock_enable_q & read_clock_enable & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  // Output register at the macro pins, loaded only after a read
  clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (gate_test),
    .gated_clk   (output_clk)
  );

  // Under test_mode the macro's clock is held off, so its outputs are static and unknown to scan. They
  // are forced low here, so that capture loads a known value and the shift timing sees a constant.
  always_ff @(posedge output_clk) begin
    read_data <= macro_dout & {32{~test_mode}};
  end

endmodule

// Transmit crossing, its two FIFOs and link_tx, wired as in tsu_tile, for the formal runs on mutant 101

module tx_link_side (
  input  logic        gate_test,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_busy,
  input  logic        desc_write,
  input  logic [17:0] desc,
  input  logic        return_read,

  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_enable,
  input  logic        pass_valid,
  input  logic        pass_start,
  input  logic        pass_poison,
  input  logic [7:0]  pass_data,
  input  logic [7:0]  pass_priority,
  output logic        lrx_stop,
  output logic [7:0]  ltx_data,
  output logic [4:0]  ltx_check,
  output logic        ltx_valid,
  output logic        ltx_start,
  input  logic        ltx_stop,
  output logic        buffer_access,
  output logic [8:0]  buffer_addr,
  input  logic [31:0] buffer_rdata
);

  logic        core_open;
  logic        core_close;
  logic        core_clear;
  logic        link_open;
  logic        link_close;
  logic        link_clear;
  logic        link_busy;

  crossing_ctrl u_tx_crossing (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_busy  (core_busy),
    .core_open  (core_open),
    .core_close (core_close),
    .core_clear (core_clear),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .link_busy  (link_busy),
    .link_open  (link_open),
    .link_close (link_close),
    .link_clear (link_clear)
  );

  logic        desc_full;
  logic        desc_read;
  logic [17:0] desc_link;
  logic        desc_empty;

  async_fifo #(
    .WIDTH         (18),
    .DEPTH         (4),
    .POINTER_RESET (1'b0)
  ) u_tx_desc_fifo (
    .gate_test   (gate_test),
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_clear (core_clear),
    .write_en    (desc_write),
    .write_data  (desc),
    .full        (desc_full),
    .read_clk    (link_clk),
    .read_rst_n  (link_rst_n),
    .read_clear  (link_clear),
    .read_en     (desc_read),
    .read_data   (desc_link),
    .empty       (desc_empty)
  );

  logic        return_write;
  logic [4:0]  return_link_slot;
  logic        return_full;
  logic [4:0]  return_slot;
  logic        return_empty;

  async_fifo #(
    .WIDTH         (5),
    .DEPTH         (4),
    .POINTER_RESET (1'b0)
  ) u_tx_return_fifo (
    .gate_test   (gate_test),
    .write_clk   (link_clk),
    .write_rst_n (link_rst_n),
    .write_clear (link_clear),
    .write_en    (return_write),
    .write_data  (return_link_slot),
    .full        (return_full),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_clear  (core_clear),
    .read_en     (return_read),
    .read_data   (return_slot),
    .empty       (return_empty)
  );

  link_tx u_link_tx (
    .clk            (link_clk),
    .rst_n          (link_rst_n),
    .gate_test      (gate_test),
    .link_enable    (link_enable),
    .pass_valid     (pass_valid),
    .pass_start     (pass_start),
    .pass_poison    (pass_poison),
    .pass_data      (pass_data),
    .pass_priority  (pass_priority),
    .lrx_stop       (lrx_stop),
    .ltx_data       (ltx_data),
    .ltx_check      (ltx_check),
    .ltx_valid      (ltx_valid),
    .ltx_start      (ltx_start),
    .ltx_stop       (ltx_stop),
    .desc_read      (desc_read),
    .desc           (desc_link),
    .desc_empty     (desc_empty),
    .return_write   (return_write),
    .return_slot    (return_link_slot),
    .return_full    (return_full),
    .crossing_open  (link_open),
    .crossing_close (link_close),
    .crossing_busy  (link_busy),
    .buffer_access  (buffer_access),
    .buffer_addr    (buffer_addr),
    .buffer_rdata   (buffer_rdata)
  );

endmodule

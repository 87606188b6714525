// Thread scheduler and channel-end tile

module tsu_tile #(
  parameter int NUM_CHANENDS = 8
) (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        port_clk,
  input  logic        cfg_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        port_rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [7:0]  lrx_data,
  input  logic [4:0]  lrx_check,
  input  logic        lrx_valid,
  input  logic        lrx_start,
  output logic        lrx_stop,

  output logic [7:0]  ltx_data,
  output logic [4:0]  ltx_check,
  output logic        ltx_valid,
  output logic        ltx_start,
  input  logic        ltx_stop,

  input  logic [31:0] pio_in,
  output logic [31:0] pio_out,
  output logic [31:0] pio_oe,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata
);

  import tsu_pkg::*;

  // Register clock gates are open in shift and whenever test mode is on
  logic gate_test_enable;

  assign gate_test_enable = scan_en | test_mode;

  // Domain clocks
  logic core_clock;
  logic link_clock;
  logic port_clock;
  logic cfg_clock;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_link_clock_mux (
    .func_clk  (link_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (link_clock)
  );

  clock_mux u_port_clock_mux (
    .func_clk  (port_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clock)
  );

  clock_mux u_cfg_clock_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  // Domain resets
  logic core_reset_n;
  logic link_reset_n;
  logic port_reset_n;
  logic cfg_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  reset_sync u_link_reset_sync (
    .clk         (link_clock),
    .async_rst_n (link_rst_n),
    .test_mode   (test_mode),
    .rst_n       (link_reset_n)
  );

  reset_sync u_port_reset_sync (
    .clk         (port_clock),
    .async_rst_n (port_rst_n),
    .test_mode   (test_mode),
    .rst_n       (port_reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clock),
    .async_rst_n (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_reset_n)
  );

  // I/O bus, driven from the memory-access stage
  logic        io_valid;
  logic        io_write;
  logic [2:0]  io_thread;
  logic [15:2] io_addr;
  logic [31:0] io_wdata;
  logic        io_ready;
  logic [5:0]  io_wait_id;
  logic [31:0] io_rdata;

  logic        event_io_ready;
  logic [5:0]  event_io_wait_id;
  logic [31:0] event_io_rdata;
  logic        port_io_ready;
  logic [5:0]  port_io_wait_id;
  logic [31:0] port_io_rdata;
  logic        chan_io_ready;
  logic [5:0]  chan_io_wait_id;
  logic [31:0] chan_io_rdata;

  assign io_ready = event_io_ready & port_io_ready & chan_io_ready;
  assign io_wait_id = event_io_wait_id | port_io_wait_id | chan_io_wait_id;
  assign io_rdata = event_io_rdata | port_io_rdata | chan_io_rdata;

  // Events and resources
  logic [7:0]  event_flag;
  logic [7:0]  wake_taken;
  logic [7:0]  port_event_set;
  logic [7:0]  chan_event_set;
  logic [3:0]  port_ready;
  logic [MAX_CHANENDS-1:0] chan_rx_ready;
  logic [MAX_CHANENDS-1:0] chan_tx_ready;
  logic [NUM_RESOURCES-1:0] resource_ready;

  always_comb begin
    resource_ready = '0;
    resource_ready[RESOURCE_RX_BASE +: MAX_CHANENDS] = chan_rx_ready;
    resource_ready[RESOURCE_TX_BASE +: MAX_CHANENDS] = chan_tx_ready;
    resource_ready[RESOURCE_PORT_BASE +: 4] = port_ready;
  end

  // Register-port buses into the core and link domains
  logic        cfg_core_valid;
  logic        cfg_core_write;
  logic [15:0] cfg_core_addr;
  logic [31:0] cfg_core_wdata;
  logic        cfg_core_done;
  logic [31:0] cfg_core_rdata;
  logic        pipe_cfg_done;
  logic [31:0] pipe_cfg_rdata;
  logic        chan_cfg_done;
  logic [31:0] chan_cfg_rdata;

  assign cfg_core_done = pipe_cfg_done | chan_cfg_done;
  assign cfg_core_rdata = pipe_cfg_rdata | chan_cfg_rdata;

  logic        cfg_link_valid;
  logic        cfg_link_write;
  logic [15:0] cfg_link_addr;
  logic [31:0] cfg_link_wdata;
  logic        cfg_link_done;
  logic [31:0] cfg_link_rdata;

  cfg_port u_cfg_port (
    .cfg_clk        (cfg_clock),
    .cfg_rst_n      (cfg_reset_n),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .link_clk       (link_clock),
    .link_rst_n     (link_reset_n),
    .gate_test      (gate_test_enable),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata),
    .core_valid     (cfg_core_valid),
    .core_write     (cfg_core_write),
    .core_addr      (cfg_core_addr),
    .core_wdata     (cfg_core_wdata),
    .core_done      (cfg_core_done),
    .core_rdata     (cfg_core_rdata),
    .link_valid     (cfg_link_valid),
    .link_write     (cfg_link_write),
    .link_addr      (cfg_link_addr),
    .link_wdata     (cfg_link_wdata),
    .link_done      (cfg_link_done),
    .link_rdata     (cfg_link_rdata)
  );

  // Scheduler, pipeline, local memory and register files
  core_pipe u_core_pipe (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .gate_test      (gate_test_enable),
    .io_valid       (io_valid),
    .io_write       (io_write),
    .io_thread      (io_thread),
    .io_addr        (io_addr),
    .io_wdata       (io_wdata),
    .io_ready       (io_ready),
    .io_wait_id     (io_wait_id),
    .io_rdata       (io_rdata),
    .event_flag     (event_flag),
    .wake_taken     (wake_taken),
    .resource_ready (resource_ready),
    .cfg_valid      (cfg_core_valid),
    .cfg_write      (cfg_core_write),
    .cfg_addr       (cfg_core_addr),
    .cfg_wdata      (cfg_core_wdata),
    .cfg_done       (pipe_cfg_done),
    .cfg_rdata      (pipe_cfg_rdata)
  );

  // Time base, timers and event flags
  event_unit u_event_unit (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .gate_test      (gate_test_enable),
    .io_valid       (io_valid),
    .io_write       (io_write),
    .io_thread      (io_thread),
    .io_addr        (io_addr),
    .io_wdata       (io_wdata),
    .io_ready       (event_io_ready),
    .io_wait_id     (event_io_wait_id),
    .io_rdata       (event_io_rdata),
    .port_event_set (port_event_set),
    .chan_event_set (chan_event_set),
    .wake_taken     (wake_taken),
    .event_flag     (event_flag)
  );

  // Port pins
  port_block u_port_block (
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .port_clk       (port_clock),
    .port_rst_n     (port_reset_n),
    .gate_test      (gate_test_enable),
    .io_valid       (io_valid),
    .io_write       (io_write),
    .io_thread      (io_thread),
    .io_addr        (io_addr),
    .io_wdata       (io_wdata),
    .io_ready       (port_io_ready),
    .io_wait_id     (port_io_wait_id),
    .io_rdata       (port_io_rdata),
    .event_set      (port_event_set),
    .port_ready     (port_ready),
    .pio_in         (pio_in),
    .pio_out        (pio_out),
    .pio_oe         (pio_oe)
  );

  // Channel ends, packet buffers and link switch
  // BEGIN link switch
  // Crossing state of the two packet buffers
  logic        rx_core_open;
  logic        rx_core_close;
  logic        rx_core_clear;
  logic        rx_core_busy;
  logic        rx_link_open;
  logic        rx_link_close;
  logic        rx_link_clear;
  logic        rx_link_busy;
  logic        tx_core_open;
  logic        tx_core_close;
  logic        tx_core_clear;
  logic        tx_core_busy;
  logic        tx_link_open;
  logic        tx_link_close;
  logic        tx_link_clear;
  logic        tx_link_busy;

  crossing_ctrl u_rx_crossing (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .core_busy  (rx_core_busy),
    .core_open  (rx_core_open),
    .core_close (rx_core_close),
    .core_clear (rx_core_clear),
    .link_clk   (link_clock),
    .link_rst_n (link_reset_n),
    .link_busy  (rx_link_busy),
    .link_open  (rx_link_open),
    .link_close (rx_link_close),
    .link_clear (rx_link_clear)
  );

  crossing_ctrl u_tx_crossing (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .core_busy  (tx_core_busy),
    .core_open  (tx_core_open),
    .core_close (tx_core_close),
    .core_clear (tx_core_clear),
    .link_clk   (link_clock),
    .link_rst_n (link_reset_n),
    .link_busy  (tx_link_busy),
    .link_open  (tx_link_open),
    .link_close (tx_link_close),
    .link_clear (tx_link_clear)
  );

  // Crossing FIFOs: their pointers are cleared by the handshake, never by a domain reset
  logic        rx_free_write;
  logic [4:0]  rx_free_slot;
  logic        rx_free_full;
  logic        rx_free_read;
  logic [4:0]  rx_free_link_slot;
  logic        rx_free_empty;

  async_fifo #(
    .WIDTH         (5),
    .DEPTH         (4),
    .POINTER_RESET (1'b0)
  ) u_rx_free_fifo (
    .gate_test   (gate_test_enable),
    .write_clk   (core_clock),
    .write_rst_n (core_reset_n),
    .write_clear (rx_core_clear),
    .write_en    (rx_free_write),
    .write_data  (rx_free_slot),
    .full        (rx_free_full),
    .read_clk    (link_clock),
    .read_rst_n  (link_reset_n),
    .read_clear  (rx_link_clear),
    .read_en     (rx_free_read),
    .read_data   (rx_free_link_slot),
    .empty       (rx_free_empty)
  );

  logic        rx_desc_write;
  logic [15:0] rx_desc_link;
  logic        rx_desc_full;
  logic        rx_desc_read;
  logic [15:0] rx_desc;
  logic        rx_desc_empty;

  async_fifo #(
    .WIDTH         (16),
    .DEPTH         (4),
    .POINTER_RESET (1'b0)
  ) u_rx_desc_fifo (
    .gate_test   (gate_test_enable),
    .write_clk   (link_clock),
    .write_rst_n (link_reset_n),
    .write_clear (rx_link_clear),
    .write_en    (rx_desc_write),
    .write_data  (rx_desc_link),
    .full        (rx_desc_full),
    .read_clk    (core_clock),
    .read_rst_n  (core_reset_n),
    .read_clear  (rx_core_clear),
    .read_en     (rx_desc_read),
    .read_data   (rx_desc),
    .empty       (rx_desc_empty)
  );

  logic        tx_desc_write;
  logic [17:0] tx_desc;
  logic        tx_desc_full;
  logic        tx_desc_read;
  logic [17:0] tx_desc_link;
  logic        tx_desc_empty;

  async_fifo #(
    .WIDTH         (18),
    .DEPTH         (4),
    .POINTER_RESET (1'b0)
  ) u_tx_desc_fifo (
    .gate_test   (gate_test_enable),
    .write_clk   (core_clock),
    .write_rst_n (core_reset_n),
    .write_clear (tx_core_clear),
    .write_en    (tx_desc_write),
    .write_data  (tx_desc),
    .full        (tx_desc_full),
    .read_clk    (link_clock),
    .read_rst_n  (link_reset_n),
    .read_clear  (tx_link_clear),
    .read_en     (tx_desc_read),
    .read_data   (tx_desc_link),
    .empty       (tx_desc_empty)
  );

  logic        tx_return_write;
  logic [4:0]  tx_return_link_slot;
  logic        tx_return_full;
  logic        tx_return_read;
  logic [4:0]  tx_return_slot;
  logic        tx_return_empty;

  async_fifo #(
    .WIDTH         (5),
    .DEPTH         (4),
    .POINTER_RESET (1'b0)
  ) u_tx_return_fifo (
    .gate_test   (gate_test_enable),
    .write_clk   (link_clock),
    .write_rst_n (link_reset_n),
    .write_clear (tx_link_clear),
    .write_en    (tx_return_write),
    .write_data  (tx_return_link_slot),
    .full        (tx_return_full),
    .read_clk    (core_clock),
    .read_rst_n  (core_reset_n),
    .read_clear  (tx_core_clear),
    .read_en     (tx_return_read),
    .read_data   (tx_return_slot),
    .empty       (tx_return_empty)
  );

  // Packet buffers
  logic        rx_link_access;
  logic [8:0]  rx_link_addr;
  logic [31:0] rx_link_wdata;
  logic        rx_core_access;
  logic [8:0]  rx_core_addr;
  logic [31:0] rx_core_rdata;
  logic        tx_core_access;
  logic        tx_core_write;
  logic [8:0]  tx_core_addr;
  logic [31:0] tx_core_wdata;
  logic [31:0] tx_core_rdata;
  logic        tx_link_access;
  logic [8:0]  tx_link_addr;
  logic [31:0] tx_link_rdata;

  sram_packet u_rx_buffer (
    .a_clk          (link_clock),
    .a_clock_enable (link_reset_n),
    .a_access       (rx_link_access),
    .a_write        (1'b1),
    .a_addr         (rx_link_addr),
    .a_wdata        (rx_link_wdata),
    .a_rdata        (),
    .b_clk          (core_clock),
    .b_clock_enable (core_reset_n),
    .b_access       (rx_core_access),
    .b_write        (1'b0),
    .b_addr         (rx_core_addr),
    .b_wdata        ('0),
    .b_rdata        (rx_core_rdata),
    .test_mode      (test_mode),
    .gate_test      (gate_test_enable)
  );

  sram_packet u_tx_buffer (
    .a_clk          (core_clock),
    .a_clock_enable (core_reset_n),
    .a_access       (tx_core_access),
    .a_write        (tx_core_write),
    .a_addr         (tx_core_addr),
    .a_wdata        (tx_core_wdata),
    .a_rdata        (tx_core_rdata),
    .b_clk          (link_clock),
    .b_clock_enable (link_reset_n),
    .b_access       (tx_link_access),
    .b_write        (1'b0),
    .b_addr         (tx_link_addr),
    .b_wdata        ('0),
    .b_rdata        (tx_link_rdata),
    .test_mode      (test_mode),
    .gate_test      (gate_test_enable)
  );

  // Channel ends and the core side of both buffers
  chan_switch #(
    .NUM_CHANENDS (NUM_CHANENDS)
  ) u_chan_switch (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .gate_test         (gate_test_enable),
    .io_valid          (io_valid),
    .io_write          (io_write),
    .io_thread         (io_thread),
    .io_addr           (io_addr),
    .io_wdata          (io_wdata),
    .io_ready          (chan_io_ready),
    .io_wait_id        (chan_io_wait_id),
    .io_rdata          (chan_io_rdata),
    .cfg_valid         (cfg_core_valid),
    .cfg_write         (cfg_core_write),
    .cfg_addr          (cfg_core_addr),
    .cfg_wdata         (cfg_core_wdata),
    .cfg_done          (chan_cfg_done),
    .cfg_rdata         (chan_cfg_rdata),
    .event_set         (chan_event_set),
    .rx_ready          (chan_rx_ready),
    .tx_ready          (chan_tx_ready),
    .rx_access         (rx_core_access),
    .rx_addr           (rx_core_addr),
    .rx_rdata          (rx_core_rdata),
    .tx_access         (tx_core_access),
    .tx_write          (tx_core_write),
    .tx_addr           (tx_core_addr),
    .tx_wdata          (tx_core_wdata),
    .tx_rdata          (tx_core_rdata),
    .rx_free_write     (rx_free_write),
    .rx_free_slot      (rx_free_slot),
    .rx_free_full      (rx_free_full),
    .rx_desc_read      (rx_desc_read),
    .rx_desc           (rx_desc),
    .rx_desc_empty     (rx_desc_empty),
    .tx_desc_write     (tx_desc_write),
    .tx_desc           (tx_desc),
    .tx_desc_full      (tx_desc_full),
    .tx_return_read    (tx_return_read),
    .tx_return_slot    (tx_return_slot),
    .tx_return_empty   (tx_return_empty),
    .rx_crossing_open  (rx_core_open),
    .tx_crossing_open  (tx_core_open),
    .rx_crossing_close (rx_core_close),
    .tx_crossing_close (tx_core_close),
    .rx_core_busy      (rx_core_busy),
    .tx_core_busy      (tx_core_busy)
  );

  // Link receiver at the west edge and transmitter at the east edge
  logic        link_enable;
  logic        pass_valid;
  logic        pass_start;
  logic        pass_poison;
  logic [7:0]  pass_data;
  logic [7:0]  pass_priority;

  link_rx u_link_rx (
    .clk            (link_clock),
    .rst_n          (link_reset_n),
    .test_mode      (test_mode),
    .gate_test      (gate_test_enable),
    .lrx_data       (lrx_data),
    .lrx_check      (lrx_check),
    .lrx_valid      (lrx_valid),
    .lrx_start      (lrx_start),
    .link_enable    (link_enable),
    .pass_valid     (pass_valid),
    .pass_start     (pass_start),
    .pass_poison    (pass_poison),
    .pass_data      (pass_data),
    .pass_priority  (pass_priority),
    .cfg_valid      (cfg_link_valid),
    .cfg_write      (cfg_link_write),
    .cfg_addr       (cfg_link_addr),
    .cfg_wdata      (cfg_link_wdata),
    .cfg_done       (cfg_link_done),
    .cfg_rdata      (cfg_link_rdata),
    .free_read      (rx_free_read),
    .free_slot      (rx_free_link_slot),
    .free_empty     (rx_free_empty),
    .desc_write     (rx_desc_write),
    .desc           (rx_desc_link),
    .desc_full      (rx_desc_full),
    .crossing_open  (rx_link_open),
    .crossing_close (rx_link_close),
    .crossing_busy  (rx_link_busy),
    .buffer_access  (rx_link_access),
    .buffer_addr    (rx_link_addr),
    .buffer_wdata   (rx_link_wdata)
  );

  link_tx u_link_tx (
    .clk            (link_clock),
    .rst_n          (link_reset_n),
    .gate_test      (gate_test_enable),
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
    .desc_read      (tx_desc_read),
    .desc           (tx_desc_link),
    .desc_empty     (tx_desc_empty),
    .return_write   (tx_return_write),
    .return_slot    (tx_return_link_slot),
    .return_full    (tx_return_full),
    .crossing_open  (tx_link_open),
    .crossing_close (tx_link_close),
    .crossing_busy  (tx_link_busy),
    .buffer_access  (tx_link_access),
    .buffer_addr    (tx_link_addr),
    .buffer_rdata   (tx_link_rdata)
  );
  // END link switch

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule

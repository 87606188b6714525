// Self-checking top-level testbench of tsu_tile

`timescale 1ns/1ps

module tsu_tile_tb;
  import tsu_model_pkg::*;
  import rv32_asm_pkg::*;

  // Pins

  logic        core_clk = 0;
  logic        link_clk = 0;
  logic        port_clk = 0;
  logic        cfg_clk = 0;
  logic        scan_clk = 0;
  logic        core_rst_n = 0;
  logic        link_rst_n = 0;
  logic        port_rst_n = 0;
  logic        cfg_rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;
  logic [7:0]  lrx_data = 0;
  logic [4:0]  lrx_check = 0;
  logic        lrx_valid = 0;
  logic        lrx_start = 0;
  wire         lrx_stop;
  wire  [7:0]  ltx_data;
  wire  [4:0]  ltx_check;
  wire         ltx_valid;
  wire         ltx_start;
  logic        ltx_stop = 0;
  logic [31:0] pio_in = 0;
  wire  [31:0] pio_out;
  wire  [31:0] pio_oe;
  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [15:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  wire         cfg_ack;
  wire         cfg_error;
  wire  [31:0] cfg_rdata;

  // Sign-off's bench builds the tile at its default setting. BENCH_CHANENDS builds it at another, for the
  // project's own runs.
`ifdef BENCH_CHANENDS
  tsu_tile #(.NUM_CHANENDS(`BENCH_CHANENDS)) dut (
`else
  tsu_tile dut (
`endif
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .port_clk   (port_clk),
    .cfg_clk    (cfg_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .port_rst_n (port_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lrx_data   (lrx_data),
    .lrx_check  (lrx_check),
    .lrx_valid  (lrx_valid),
    .lrx_start  (lrx_start),
    .lrx_stop   (lrx_stop),
    .ltx_data   (ltx_data),
    .ltx_check  (ltx_check),
    .ltx_valid  (ltx_valid),
    .ltx_start  (ltx_start),
    .ltx_stop   (ltx_stop),
    .pio_in     (pio_in),
    .pio_out    (pio_out),
    .pio_oe     (pio_oe),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_error  (cfg_error),
    .cfg_rdata  (cfg_rdata)
  );

  `include "bench_infra.svh"
  `include "bench_programs.svh"
  `include "tests_core.svh"
  `include "tests_chanends.svh"
  `include "tests_link.svh"
  `include "tests_reset.svh"
  `include "tests_workload.svh"
  `include "tests_pc_write.svh"
  `include "tests_reset_local.svh"
  `include "tests_local_slots.svh"
  `include "tests_open_slots.svh"

  // Run selection. Each run is its own process, which keeps every compiled
  // coroutine to a moderate size.

  string test_names[16] = '{"workload", "isa", "events", "chanends", "link_route", "link_errors", "link_priority",
                            "reset_core", "reset_link", "reset_port", "reset_cfg", "ports_cfg", "pc_write",
                            "reset_local", "local_slots", "open_slots"};
  int test_index;

  initial begin wait (test_index == 2);  void'($urandom(seed)); test_workload();      finish_run(); end
  initial begin wait (test_index == 3);  void'($urandom(seed)); test_isa();           finish_run(); end
  initial begin wait (test_index == 4);  void'($urandom(seed)); test_events();        finish_run(); end
  initial begin wait (test_index == 5);  void'($urandom(seed)); test_chanends();      finish_run(); end
  initial begin wait (test_index == 6);  void'($urandom(seed)); test_link_route();    finish_run(); end
  initial begin wait (test_index == 7);  void'($urandom(seed)); test_link_errors();   finish_run(); end
  initial begin wait (test_index == 8);  void'($urandom(seed)); test_link_priority(); finish_run(); end
  initial begin wait (test_index == 9);  void'($urandom(seed)); test_reset_core();    finish_run(); end
  initial begin wait (test_index == 10); void'($urandom(seed)); test_reset_link();    finish_run(); end
  initial begin wait (test_index == 11); void'($urandom(seed)); test_reset_port();    finish_run(); end
  initial begin wait (test_index == 12); void'($urandom(seed)); test_reset_cfg();     finish_run(); end
  initial begin wait (test_index == 13); void'($urandom(seed)); test_ports_cfg();     finish_run(); end
  initial begin wait (test_index == 14); void'($urandom(seed)); test_pc_write();      finish_run(); end
  initial begin wait (test_index == 15); void'($urandom(seed)); test_reset_local();   finish_run(); end
  initial begin wait (test_index == 16); void'($urandom(seed)); test_local_slots();   finish_run(); end
  initial begin wait (test_index == 17); void'($urandom(seed)); test_open_slots();    finish_run(); end

  initial begin
    string name;
    int unsigned watchdog_us;

    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    foreach (name[i])
      seed = seed * 31 + name[i];
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    void'($urandom(seed));
    $display("test %s seed %0d core period %0.3f ns", name, seed, core_period);

    start_clocks();

    watchdog_us = 3000;
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    test_index = 1;
    foreach (test_names[i])
      if (test_names[i] == name)
        test_index = 2 + i;
    if (test_index == 1) begin
      fail({"unknown test ", name});
      finish_run();
    end
  end

endmodule

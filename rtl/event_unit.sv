// Time base, timers and per-thread event flags
//
// The time base counts every core cycle, and each of the eight timers compares it with its own
// compare value by signed difference, so expiry survives the wrap. Every source that is enabled
// and true in a cycle sets its owner thread's flag at the end of that cycle. A flag clears when
// its thread wakes or writes EVENT, and a set in the same cycle wins. Timer writes are staged for
// one cycle and applied from registers, with the staged value forwarded to reads and expiry.

module event_unit
  import tsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test,
  input  logic        io_valid,
  input  logic        io_write,
  input  logic [2:0]  io_thread,
  input  logic [15:2] io_addr,
  input  logic [31:0] io_wdata,
  output logic        io_ready,
  output logic [5:0]  io_wait_id,
  output logic [31:0] io_rdata,
  input  logic [7:0]  port_event_set,
  input  logic [7:0]  chan_event_set,
  input  logic [7:0]  wake_taken,
  output logic [7:0]  event_flag
);

  localparam int NUM_TIMERS = 8;

  localparam logic [1:0] FIELD_COMPARE = 2'd0;
  localparam logic [1:0] FIELD_CONTROL = 2'd1;
  localparam logic [1:0] FIELD_STATUS  = 2'd2;

  logic                   region_hit;
  logic                   time_hit;
  logic                   event_hit;
  logic                   timer_hit;
  logic [2:0]             timer_index;
  logic [1:0]             timer_field;
  logic [31:0]            time_base;
  logic [31:0]            timer_compare [NUM_TIMERS];
  logic [NUM_TIMERS-1:0]  timer_enable;
  logic [2:0]             timer_owner [NUM_TIMERS];
  logic [31:0]            timer_difference [NUM_TIMERS];
  logic [NUM_TIMERS-1:0]  timer_expired;
  logic [NUM_TIMERS-1:0]  compare_write;
  logic [NUM_TIMERS-1:0]  control_write;
  logic [31:0]            staged_data;
  // Only the sign is used
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]            staged_difference;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]            compare_view [NUM_TIMERS];
  logic [NUM_TIMERS-1:0]  enable_view;
  logic [2:0]             owner_view [NUM_TIMERS];
  logic [NUM_THREADS-1:0] timer_event_set;
  logic [NUM_THREADS-1:0] event_write_clear;
  logic [NUM_THREADS-1:0] flag_set;
  logic [NUM_THREADS-1:0] flag_clear;
  logic [31:0]            read_value;

  // Region decode
  assign region_hit = io_valid && io_addr[15:12] == IO_REGION_EVENT;
  assign time_hit = region_hit && io_addr[11:2] == 10'h000;
  assign event_hit = region_hit && io_addr[11:2] == 10'h001;
  assign timer_hit = region_hit && io_addr[11:7] == 5'b00010;
  assign timer_index = io_addr[6:4];
  assign timer_field = io_addr[3:2];

  assign io_ready = 1'b1;
  assign io_wait_id = '0;

  // Time base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_base <= '0;
    end else begin
      time_base <= time_base + 32'd1;
    end
  end

  // Timer write staging
  // A timer write is decoded into per-timer enables and applied one cycle later, because the
  // decode from io_addr cannot also drive the enables of all 280 timer bits in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_write <= '0;
      control_write <= '0;
      staged_data <= '0;
    end else begin
      for (int n = 0; n < NUM_TIMERS; n++) begin
        compare_write[n] <= timer_hit && io_write && timer_field == FIELD_COMPARE &&
                            timer_index == 3'(n);
        control_write[n] <= timer_hit && io_write && timer_field == FIELD_CONTROL &&
                            timer_index == 3'(n);
      end
      staged_data <= io_wdata;
    end
  end

  // Timer values as software sees them, staged write included
  always_comb begin
    for (int n = 0; n < NUM_TIMERS; n++) begin
      compare_view[n] = compare_write[n] ? staged_data : timer_compare[n];
      enable_view[n] = control_write[n] ? staged_data[0] : timer_enable[n];
      owner_view[n] = control_write[n] ? staged_data[6:4] : timer_owner[n];
    end
  end

  // Timer registers, with a gate for each compare value
  for (genvar n = 0; n < NUM_TIMERS; n++) begin : g_compare
    logic compare_clk;

    clock_gate u_compare_clock_gate (
      .clk         (clk),
      .enable      (compare_write[n]),
      .test_enable (gate_test),
      .gated_clk   (compare_clk)
    );

    always_ff @(posedge compare_clk or negedge rst_n) begin
      if (!rst_n) begin
        timer_compare[n] <= '0;
      end else begin
        timer_compare[n] <= staged_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < NUM_TIMERS; n++) begin
        timer_owner[n] <= '0;
      end
      timer_enable <= '0;
    end else begin
      for (int n = 0; n < NUM_TIMERS; n++) begin
        timer_owner[n] <= owner_view[n];
      end
      timer_enable <= enable_view;
    end
  end

  // Expiry and timer events
  // A compare value still in staging gets its own comparator, so the forwarding mux stays out of
  // the eight subtractors and the compare value counts from the cycle after its store.
  always_comb begin
    staged_difference = time_base - staged_data;
    timer_event_set = '0;
    for (int n = 0; n < NUM_TIMERS; n++) begin
      timer_difference[n] = time_base - timer_compare[n];
      timer_expired[n] = compare_write[n] ? ~staged_difference[31] : ~timer_difference[n][31];
      if (enable_view[n] && timer_expired[n]) begin
        timer_event_set[owner_view[n]] = 1'b1;
      end
    end
  end

  // Event flags
  assign event_write_clear = (event_hit && io_write && io_wdata[0]) ? NUM_THREADS'(1) << io_thread
                                                                   : '0;
  assign flag_set = timer_event_set | port_event_set | chan_event_set;
  assign flag_clear = wake_taken | event_write_clear;

  // Synchronous reset: the flags reach the bank address pins through the wakeup path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_flag <= '0;
    end else begin
      event_flag <= (event_flag & ~flag_clear) | flag_set;
    end
  end

  // Read data, returned in the cycle after the access
  always_comb begin
    read_value = '0;
    if (time_hit) begin
      read_value = time_base;
    end
    if (event_hit) begin
      read_value[0] = event_flag[io_thread];
    end
    if (timer_hit) begin
      case (timer_field)
        FIELD_COMPARE: read_value = compare_view[timer_index];
        FIELD_CONTROL: read_value = {25'd0, owner_view[timer_index], 3'd0,
                                     enable_view[timer_index]};
        FIELD_STATUS:  read_value = {31'd0, timer_expired[timer_index]};
        default:       read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_rdata <= '0;
    end else if (region_hit && !io_write) begin
      io_rdata <= read_value;
    end else begin
      io_rdata <= '0;
    end
  end

endmodule

// Thread contexts, wakeup and issue arbitration
//
// Every thread keeps its PC, state, skip bit and wait resource in registers clocked through its own
// clock gate, which opens only in a cycle that writes one of them, and its event vector behind a
// second gate that opens only for a vector write. In each cycle the lowest-numbered waiting thread
// whose event flag is set fetches its vector. Otherwise the ready threads whose fetch bank is free
// compete round robin after the last grant, and threads that lost a cycle to a busy bank earlier
// are served first.

module thread_sched
  import tsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     gate_test,
  input  logic [NUM_THREADS-1:0]   context_clk,
  output logic [NUM_THREADS-1:0]   context_enable,

  input  logic [NUM_THREADS-1:0]   event_flag,
  output logic [NUM_THREADS-1:0]   wake_taken,
  input  logic [NUM_RESOURCES-1:0] resource_ready,

  input  logic                     data_bank_busy,
  input  logic [1:0]               data_bank,
  input  logic                     cfg_bank_busy,
  input  logic [1:0]               cfg_bank,

  output logic                     fetch_valid,
  output logic [THREAD_BITS-1:0]   fetch_thread,
  output logic [PC_BITS-1:2]       fetch_pc,

  input  logic                     retire_valid,
  input  logic [THREAD_BITS-1:0]   retire_thread,
  input  logic                     retire_pc_write,
  input  logic [PC_BITS-1:2]       retire_pc,
  input  logic                     retire_wfi,
  input  logic                     retire_halt,
  input  logic                     retire_not_ready,
  input  logic [RESOURCE_BITS-1:0] retire_wait_id,
  input  logic                     retire_vector_write,
  input  logic [PC_BITS-1:2]       retire_vector,

  input  logic [THREAD_BITS-1:0]   lookup_thread,
  output logic [PC_BITS-1:2]       lookup_vector,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [15:0]              cfg_addr,
  input  logic [PC_BITS-1:0]       cfg_wdata,
  output logic                     cfg_done,
  output logic [31:0]              cfg_rdata
);

  localparam logic [1:0] STATE_HALTED  = 2'd0;
  localparam logic [1:0] STATE_RUNNING = 2'd1;
  localparam logic [1:0] STATE_WAITING = 2'd2;
  localparam logic [1:0] STATE_REPLAY  = 2'd3;

  localparam logic [1:0] CONTEXT_PC      = 2'd0;
  localparam logic [1:0] CONTEXT_VECTOR  = 2'd1;
  localparam logic [1:0] CONTEXT_CONTROL = 2'd2;

  logic [PC_BITS-1:2]       pc     [NUM_THREADS];
  logic [PC_BITS-1:2]       vector [NUM_THREADS];
  logic [1:0]               state  [NUM_THREADS];
  logic [NUM_THREADS-1:0]   skip;
  logic [NUM_THREADS-1:0]   in_flight;
  logic [NUM_THREADS-1:0]   pointer;

  // Ready mask and bank masking
  logic [NUM_THREADS-1:0] waiting;
  logic [NUM_THREADS-1:0] ready;
  logic [NUM_THREADS-1:0] blocked;

  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      waiting[t] = state[t] == STATE_WAITING;
      ready[t] = state[t] == STATE_RUNNING && !in_flight[t];
      blocked[t] = (data_bank_busy && pc[t][13:12] == data_bank)
                || (cfg_bank_busy && pc[t][13:12] == cfg_bank);
    end
  end

  // Wakeup, lowest-numbered first
  // The event flags arrive late in the cycle and their path ends at the bank pins, so the grant
  // and the vector are picked by trees rather than by a carry chain.
  logic [NUM_THREADS-1:0] wake_request;
  logic [NUM_THREADS-1:0] wake_grant;
  logic                   wake_any;

  assign wake_request = waiting & event_flag;

  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      wake_grant[t] = wake_request[t] && !(|(wake_request & ((NUM_THREADS'(1) << t) - 1'b1)));
    end
  end

  assign wake_taken = wake_grant;

  // Vector of the lowest requester, by a tree of pairs
  logic [3:0]         pair_any;
  logic [PC_BITS-1:2] pair_vector [4];
  logic [1:0]         quad_any;
  logic [PC_BITS-1:2] quad_vector [2];
  logic [PC_BITS-1:2] vector_chosen;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_any[p] = wake_request[2*p] || wake_request[2*p+1];
      pair_vector[p] = wake_request[2*p] ? vector[2*p] : vector[2*p+1];
    end
    for (int q = 0; q < 2; q++) begin
      quad_any[q] = pair_any[2*q] || pair_any[2*q+1];
      quad_vector[q] = pair_any[2*q] ? pair_vector[2*q] : pair_vector[2*q+1];
    end
  end

  assign wake_any = quad_any[0] || quad_any[1];
  assign vector_chosen = quad_any[0] ? quad_vector[0] : quad_vector[1];

  // Round robin after the last grant, skipped threads first
  logic [NUM_THREADS-1:0] eligible;
  logic [NUM_THREADS-1:0] pool;
  logic [NUM_THREADS-1:0] after_pointer;
  logic [NUM_THREADS-1:0] pool_upper;
  logic [NUM_THREADS-1:0] upper_first;
  logic [NUM_THREADS-1:0] pool_first;
  logic [NUM_THREADS-1:0] round_grant;
  logic [NUM_THREADS-1:0] round_taken;
  logic [NUM_THREADS-1:0] issue;

  assign eligible = ready & ~blocked;
  assign pool = |(eligible & skip) ? eligible & skip : eligible;
  assign after_pointer = ~((pointer << 1) - 1'b1);
  assign pool_upper = pool & after_pointer;
  assign upper_first = pool_upper & (~pool_upper + 1'b1);
  assign pool_first = pool & (~pool + 1'b1);
  assign round_grant = |pool_upper ? upper_first : pool_first;
  assign round_taken = wake_any ? '0 : round_grant;
  assign issue = wake_any ? wake_grant : round_grant;

  // Fetch address to the bank pins
  logic [PC_BITS-1:2] pc_chosen;

  always_comb begin
    pc_chosen = '0;
    fetch_thread = '0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      if (round_grant[t]) begin
        pc_chosen = pc_chosen | pc[t];
      end
      if (issue[t]) begin
        fetch_thread = fetch_thread | THREAD_BITS'(t);
      end
    end
  end

  assign fetch_valid = wake_any | (|pool);
  assign fetch_pc = wake_any ? vector_chosen : pc_chosen;

  // Pointer and in-flight mask
  logic [NUM_THREADS-1:0] retire_mask;

  always_comb begin
    retire_mask = '0;
    retire_mask[retire_thread] = retire_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      in_flight <= '0;
    end else begin
      if (|round_taken) begin
        pointer <= round_taken;
      end
      in_flight <= (in_flight & ~retire_mask) | issue;
    end
  end

  // Register-port access to the contexts
  logic                   cfg_hit;
  logic [THREAD_BITS-1:0] cfg_thread;
  logic [1:0]             cfg_field;
  logic [NUM_THREADS-1:0] cfg_select;
  logic [31:0]            cfg_read_value;

  assign cfg_thread = cfg_addr[5:3];
  assign cfg_field = cfg_addr[1:0];
  assign cfg_hit = cfg_valid
                && cfg_addr[15:6] == CFG_CONTEXT_BASE[15:6]
                && cfg_addr[2]  == 1'b0
                && cfg_field != 2'd3;

  always_comb begin
    cfg_select = '0;
    cfg_select[cfg_thread] = cfg_hit && cfg_write;
  end

  always_comb begin
    cfg_read_value = '0;
    case (cfg_field)
      CONTEXT_PC:      cfg_read_value[PC_BITS-1:2] = pc[cfg_thread];
      CONTEXT_VECTOR:  cfg_read_value[PC_BITS-1:2] = vector[cfg_thread];
      default:         cfg_read_value[1:0] = state[cfg_thread];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= cfg_hit;
      cfg_rdata <= cfg_hit && !cfg_write ? cfg_read_value : '0;
    end
  end

  assign lookup_vector = vector[lookup_thread];

  // Per-thread contexts
  for (genvar t = 0; t < NUM_THREADS; t++) begin : gen_context
    logic                     retire_here;
    logic                     retire_effect;
    logic                     release_replay;
    logic                     skip_set;
    logic                     skip_clear;
    logic                     cfg_pc_write;
    logic                     pc_written_q;
    logic                     cfg_vector_write;
    logic                     cfg_start;
    logic                     cfg_halt;
    logic                     retire_vector_here;
    logic                     vector_enable;
    logic                     vector_clk;
    logic [PC_BITS-1:2]       pc_q;
    logic [PC_BITS-1:2]       vector_q;
    logic [1:0]               state_q;
    logic                     skip_q;
    logic [RESOURCE_BITS-1:0] wait_id_q;

    assign retire_here = retire_mask[t];
    assign retire_effect = retire_here
                        && (retire_pc_write || retire_wfi || retire_halt
                            || retire_not_ready || retire_vector_write);
    assign release_replay = state_q == STATE_REPLAY && resource_ready[wait_id_q];
    assign skip_set = ready[t] && blocked[t] && !skip_q;
    assign skip_clear = round_taken[t] && skip_q;
    assign cfg_pc_write = cfg_select[t] && cfg_field == CONTEXT_PC;
    assign cfg_vector_write = cfg_select[t] && cfg_field == CONTEXT_VECTOR;
    assign cfg_start = cfg_select[t] && cfg_field == CONTEXT_CONTROL && cfg_wdata[1:0] == 2'd1;
    assign cfg_halt = cfg_select[t] && cfg_field == CONTEXT_CONTROL && cfg_wdata[1:0] == 2'd2;
    assign retire_vector_here = retire_here && retire_vector_write;

    assign context_enable[t] = !rst_n
                            || cfg_select[t]
                            || retire_effect
                            || wake_grant[t]
                            || release_replay
                            || skip_set
                            || skip_clear;

    // A register-port PC write at or after the thread's last issue stops that instruction's retire from
    // loading the PC. The flag is registered so that the port's address decode, already the slowest path
    // into the PC, gains no gate.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pc_written_q <= 1'b0;
      end else if (cfg_pc_write) begin
        pc_written_q <= 1'b1;
      end else if (issue[t]) begin
        pc_written_q <= 1'b0;
      end
    end

    // A register-port write lands last, so it wins over the pipeline in the same cycle
    always_ff @(posedge context_clk[t]) begin
      if (!rst_n) begin
        pc_q <= '0;
        state_q <= STATE_HALTED;
        skip_q <= 1'b0;
      end else begin
        if (retire_here && retire_pc_write && !pc_written_q) begin
          pc_q <= retire_pc;
        end
        if (wake_grant[t]) begin
          pc_q <= vector_q;
        end
        if (cfg_pc_write) begin
          pc_q <= cfg_wdata[PC_BITS-1:2];
        end

        if (wake_grant[t] || release_replay) begin
          state_q <= STATE_RUNNING;
        end
        if (retire_here && state_q == STATE_RUNNING) begin
          if (retire_wfi) begin
            state_q <= STATE_WAITING;
          end
          if (retire_not_ready) begin
            state_q <= STATE_REPLAY;
          end
          if (retire_halt) begin
            state_q <= STATE_HALTED;
          end
        end
        if (cfg_start && state_q == STATE_HALTED) begin
          state_q <= STATE_RUNNING;
        end
        if (cfg_halt) begin
          state_q <= STATE_HALTED;
        end

        if (skip_set) begin
          skip_q <= 1'b1;
        end
        if (skip_clear) begin
          skip_q <= 1'b0;
        end
      end
    end

    // Event vector, gated apart because it is written far less often than the rest of the context
    assign vector_enable = !rst_n || retire_vector_here || cfg_vector_write;

    clock_gate u_vector_clock_gate (
      .clk         (clk),
      .enable      (vector_enable),
      .test_enable (gate_test),
      .gated_clk   (vector_clk)
    );

    always_ff @(posedge vector_clk) begin
      if (!rst_n) begin
        vector_q <= '0;
      end else if (cfg_vector_write) begin
        vector_q <= cfg_wdata[PC_BITS-1:2];
      end else begin
        vector_q <= retire_vector;
      end
    end

    // The wait resource matters only in the replay state, so it needs no reset
    always_ff @(posedge context_clk[t]) begin
      if (retire_here && retire_not_ready) begin
        wait_id_q <= retire_wait_id;
      end
    end

    assign pc[t] = pc_q;
    assign vector[t] = vector_q;
    assign state[t] = state_q;
    assign skip[t] = skip_q;
  end

endmodule

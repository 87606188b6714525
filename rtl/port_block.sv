// Four ports of eight pins, with their crossings between core_clk and port_clk
//
// A write to a port is held in core registers and passed to port_clk under a four-phase handshake,
// one per port, and the port is not ready for another write until the port side has applied it.
// An accepted write is staged for one core cycle before it reaches the held words and the register
// copies, and reads see the staged value.
// The port side drives the pins from flops, samples them on every edge and keeps returning its
// shift-in words under a second four-phase handshake, while the match bits cross on their own
// synchronizer. A reset of either domain closes every one of these crossings on both sides, and
// they reopen together.

module port_block
  import tsu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        gate_test,
  input  logic        io_valid,
  input  logic        io_write,
  // Ports serve every thread alike
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  io_thread,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:2] io_addr,
  input  logic [31:0] io_wdata,
  output logic        io_ready,
  output logic [5:0]  io_wait_id,
  output logic [31:0] io_rdata,
  output logic [7:0]  event_set,
  output logic [3:0]  port_ready,
  input  logic [31:0] pio_in,
  output logic [31:0] pio_out,
  output logic [31:0] pio_oe
);

  localparam int NUM_PORTS = 4;

  localparam logic [3:0] REG_OUT       = 4'd0;
  localparam logic [3:0] REG_DIR       = 4'd1;
  localparam logic [3:0] REG_IN        = 4'd2;
  localparam logic [3:0] REG_MATCH     = 4'd3;
  localparam logic [3:0] REG_SHIFT_OUT = 4'd4;
  localparam logic [3:0] REG_SHIFT_IN  = 4'd5;
  localparam logic [3:0] REG_EVENT     = 4'd6;

  localparam logic [1:0] KIND_OUT   = 2'd0;
  localparam logic [1:0] KIND_DIR   = 2'd1;
  localparam logic [1:0] KIND_MATCH = 2'd2;
  localparam logic [1:0] KIND_SHIFT = 2'd3;

  // Crossing open and close
  logic core_open;
  logic core_open_synced;
  logic core_active;
  logic port_closed;
  logic port_closed_synced;
  logic port_active;
  logic port_running;
  logic port_running_synced;

  // Core side
  logic                 region_hit;
  logic [1:0]           port_index;
  logic [3:0]           register_index;
  logic                 crossing_write;
  logic [1:0]           write_kind_decoded;
  logic [NUM_PORTS-1:0] write_accept;
  logic [NUM_PORTS-1:0] staged_accept;
  logic [1:0]           staged_kind;
  logic [31:0]          staged_data;
  logic [NUM_PORTS-1:0] out_load;
  logic [NUM_PORTS-1:0] dir_load;
  logic [NUM_PORTS-1:0] match_load;
  logic [NUM_PORTS-1:0] shift_load;
  logic [7:0]           out_view [NUM_PORTS];
  logic [7:0]           dir_view [NUM_PORTS];
  logic [8:0]           match_view [NUM_PORTS];
  logic [NUM_PORTS-1:0] write_pending;
  logic [NUM_PORTS-1:0] write_request;
  logic [NUM_PORTS-1:0] write_acknowledge_synced;
  // The gated words are packed, so that a word on its own gated clock is a plain register and
  // not part of a memory
  // verilator lint_off MULTIDRIVEN
  logic [NUM_PORTS-1:0][1:0]  write_kind;
  logic [NUM_PORTS-1:0][31:0] write_data;
  logic [NUM_PORTS-1:0][7:0]  out_shadow;
  logic [NUM_PORTS-1:0][7:0]  dir_shadow;
  logic [NUM_PORTS-1:0][8:0]  match_shadow;
  // verilator lint_on MULTIDRIVEN
  logic [NUM_PORTS-1:0] event_enable;
  logic [2:0]           event_owner [NUM_PORTS];
  logic [NUM_PORTS-1:0] match_synced;
  logic                 snapshot_request_synced;
  logic                 snapshot_acknowledge;
  logic                 snapshot_take;
  logic                 snapshot_load;
  logic [31:0]          snapshot_read;
  logic [31:0]          port_word [NUM_PORTS];
  logic [31:0]          snapshot_core [NUM_PORTS];
  logic [31:0]          read_value;

  // Port side
  logic [NUM_PORTS-1:0] write_request_synced;
  logic [NUM_PORTS-1:0] write_acknowledge;
  logic [NUM_PORTS-1:0] write_apply;
  logic [7:0]           pin_out [NUM_PORTS];
  logic [7:0]           pin_enable [NUM_PORTS];
  logic [7:0]           match_value [NUM_PORTS];
  logic [NUM_PORTS-1:0] match_differ;
  logic [23:0]          shift_out [NUM_PORTS];
  logic [1:0]           shift_count [NUM_PORTS];
  logic [31:0]          shift_in [NUM_PORTS];
  logic [NUM_PORTS-1:0] match_hit;
  logic                 snapshot_request;
  logic                 snapshot_acknowledge_synced;
  // verilator lint_off MULTIDRIVEN
  logic [NUM_PORTS-1:0][31:0] snapshot_port;
  // verilator lint_on MULTIDRIVEN
  logic                 snapshot_port_load;

  // Crossing reset, core side
  // The core reopens only after it has seen the port side close, so a core reset of any length
  // also restarts the port side of every handshake.
  sync_bits u_port_closed_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (port_closed),
    .sync_out (port_closed_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_open <= 1'b0;
    end else if (port_closed_synced) begin
      core_open <= 1'b1;
    end
  end

  assign core_active = core_open & ~port_closed_synced;

  // Port reset as seen from the core, for the register copies
  // This synchronizer has no reset because a core reset must not clear the copies of registers
  // that the port side keeps.
  sync_bits u_port_running_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (port_running),
    .sync_out (port_running_synced)
  );

  // Crossing reset, port side
  sync_bits u_core_open_sync (
    .clk      (port_clk),
    .rst_n    (port_rst_n),
    .async_in (core_open),
    .sync_out (core_open_synced)
  );

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_closed <= 1'b1;
      port_running <= 1'b0;
    end else begin
      port_closed <= ~core_open_synced;
      port_running <= 1'b1;
    end
  end

  assign port_active = ~port_closed;

  // I/O decode
  assign region_hit = io_valid && io_addr[15:12] == IO_REGION_PORT && io_addr[11:8] == 4'h0;
  assign port_index = io_addr[7:6];
  assign register_index = io_addr[5:2];

  assign crossing_write = region_hit && io_write &&
                          (register_index == REG_OUT || register_index == REG_DIR ||
                           register_index == REG_MATCH || register_index == REG_SHIFT_OUT);

  always_comb begin
    case (register_index)
      REG_OUT:   write_kind_decoded = KIND_OUT;
      REG_DIR:   write_kind_decoded = KIND_DIR;
      REG_MATCH: write_kind_decoded = KIND_MATCH;
      default:   write_kind_decoded = KIND_SHIFT;
    endcase
  end

  assign port_ready = core_active ? ~write_pending : '0;
  assign io_ready = ~crossing_write | port_ready[port_index];
  assign io_wait_id = io_ready ? '0
                               : RESOURCE_BITS'(RESOURCE_PORT_BASE) + RESOURCE_BITS'(port_index);

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_accept[p] = crossing_write && port_index == 2'(p) && port_ready[p];
    end
  end

  // Write staging
  // The decode from io_addr reaches only these few registers, and the staged enables drive the
  // wide loads in the next cycle. A copy load is dropped while the port is in reset, because the
  // copies are cleared then.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged_accept <= '0;
      staged_kind <= KIND_OUT;
      staged_data <= '0;
      out_load <= '0;
      dir_load <= '0;
      match_load <= '0;
      shift_load <= '0;
    end else begin
      staged_accept <= write_accept;
      staged_kind <= write_kind_decoded;
      staged_data <= io_wdata;
      for (int p = 0; p < NUM_PORTS; p++) begin
        out_load[p] <= write_accept[p] && port_running_synced && write_kind_decoded == KIND_OUT;
        dir_load[p] <= write_accept[p] && port_running_synced && write_kind_decoded == KIND_DIR;
        match_load[p] <= write_accept[p] && port_running_synced &&
                         write_kind_decoded == KIND_MATCH;
        shift_load[p] <= write_accept[p] && port_running_synced &&
                         write_kind_decoded == KIND_SHIFT;
      end
    end
  end

  // Write handshakes, core side
  // The request waits one cycle for the staged word to reach write_data, so the crossing starts
  // one core cycle later than it would for an unstaged write.
  sync_bits #(
    .WIDTH (NUM_PORTS)
  ) u_write_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (write_acknowledge),
    .sync_out (write_acknowledge_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pending <= '0;
      write_request <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!core_active) begin
          write_pending[p] <= 1'b0;
          write_request[p] <= 1'b0;
        end else if (write_accept[p]) begin
          write_pending[p] <= 1'b1;
        end else if (write_pending[p] && !write_request[p] && !write_acknowledge_synced[p] &&
                     !staged_accept[p]) begin
          write_request[p] <= 1'b1;
        end else if (write_request[p] && write_acknowledge_synced[p]) begin
          write_pending[p] <= 1'b0;
          write_request[p] <= 1'b0;
        end
      end
    end
  end

  // The held words have no reset, so a reset on either side never changes them while the port
  // side may still be sampling them.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_write_word
    logic word_clk;

    clock_gate u_word_clock_gate (
      .clk         (core_clk),
      .enable      (staged_accept[p]),
      .test_enable (gate_test),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      write_kind[p] <= staged_kind;
      write_data[p] <= staged_data;
    end
  end

  // Unpacked copy of the held words for the per-port loops below: Icarus takes no part-select of a
  // packed array under a loop index. Wires only, so synthesis gives the same netlist.
  logic [31:0] write_word [NUM_PORTS];
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_write_word_copy
    assign write_word[p] = write_data[p];
  end

  // Register copies for reads, staged write included
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (out_load[p]) begin
        out_view[p] = staged_data[7:0];
      end else if (shift_load[p]) begin
        out_view[p] = staged_data[31:24];
      end else begin
        out_view[p] = out_shadow[p];
      end
      dir_view[p] = dir_load[p] ? staged_data[7:0] : dir_shadow[p];
      match_view[p] = match_load[p] ? staged_data[8:0] : match_shadow[p];
    end
  end

  // Shadow gates, each also open for the clear while the port is in reset
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_shadow
    logic out_clk;
    logic dir_clk;
    logic match_clk;

    clock_gate u_out_clock_gate (
      .clk         (core_clk),
      .enable      (!port_running_synced || out_load[p] || shift_load[p]),
      .test_enable (gate_test),
      .gated_clk   (out_clk)
    );

    clock_gate u_dir_clock_gate (
      .clk         (core_clk),
      .enable      (!port_running_synced || dir_load[p]),
      .test_enable (gate_test),
      .gated_clk   (dir_clk)
    );

    clock_gate u_match_clock_gate (
      .clk         (core_clk),
      .enable      (!port_running_synced || match_load[p]),
      .test_enable (gate_test),
      .gated_clk   (match_clk)
    );

    always_ff @(posedge out_clk) begin
      if (!port_running_synced) begin
        out_shadow[p] <= '0;
      end else begin
        out_shadow[p] <= shift_load[p] ? staged_data[31:24] : staged_data[7:0];
      end
    end

    always_ff @(posedge dir_clk) begin
      if (!port_running_synced) begin
        dir_shadow[p] <= '0;
      end else begin
        dir_shadow[p] <= staged_data[7:0];
      end
    end

    always_ff @(posedge match_clk) begin
      if (!port_running_synced) begin
        match_shadow[p] <= '0;
      end else begin
        match_shadow[p] <= staged_data[8:0];
      end
    end
  end

  // Port events
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_enable <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        event_owner[p] <= '0;
      end
    end else if (region_hit && io_write && register_index == REG_EVENT) begin
      event_enable[port_index] <= io_wdata[0];
      event_owner[port_index] <= io_wdata[6:4];
    end
  end

  sync_bits #(
    .WIDTH (NUM_PORTS)
  ) u_match_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (match_hit),
    .sync_out (match_synced)
  );

  always_comb begin
    event_set = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (event_enable[p] && match_synced[p]) begin
        event_set[event_owner[p]] = 1'b1;
      end
    end
  end

  // Snapshot handshake, core side
  sync_bits u_snapshot_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_synced)
  );

  assign snapshot_take = core_active && snapshot_request_synced && !snapshot_acknowledge;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (!core_active) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_synced && snapshot_acknowledge) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  // Snapshot capture
  // The words are loaded one cycle after the acknowledge rises, while the port side still holds
  // them, and reads in that cycle take them straight from the port side. This keeps the load
  // strobe of all 128 bits a register output instead of the acknowledge logic.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_load <= 1'b0;
    end else begin
      snapshot_load <= snapshot_take;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_snapshot_core
    logic word_clk;

    clock_gate u_word_clock_gate (
      .clk         (core_clk),
      .enable      (snapshot_load),
      .test_enable (gate_test),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        snapshot_core[p] <= '0;
      end else begin
        snapshot_core[p] <= snapshot_port[p];
      end
    end
  end

  assign snapshot_read = snapshot_load ? snapshot_port[port_index] : snapshot_core[port_index];

  // Read data, returned in the cycle after the access
  // The port is selected last, straight from the address bits, so that no decoded port select
  // with a wide load is shared with io_ready.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      case (register_index)
        REG_OUT:   port_word[p] = {24'd0, out_view[p]};
        REG_DIR:   port_word[p] = {24'd0, dir_view[p]};
        REG_MATCH: port_word[p] = {23'd0, match_view[p]};
        REG_EVENT: port_word[p] = {25'd0, event_owner[p], 3'd0, event_enable[p]};
        default:   port_word[p] = '0;
      endcase
    end
  end

  always_comb begin
    case (register_index)
      REG_IN:       read_value = {24'd0, snapshot_read[31:24]};
      REG_SHIFT_IN: read_value = snapshot_read;
      default:      read_value = io_addr[7] ? (io_addr[6] ? port_word[3] : port_word[2])
                                            : (io_addr[6] ? port_word[1] : port_word[0]);
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      io_rdata <= '0;
    end else if (region_hit && !io_write) begin
      io_rdata <= read_value;
    end else begin
      io_rdata <= '0;
    end
  end

  // Write handshakes, port side
  sync_bits #(
    .WIDTH (NUM_PORTS)
  ) u_write_request_sync (
    .clk      (port_clk),
    .rst_n    (port_rst_n),
    .async_in (write_request),
    .sync_out (write_request_synced)
  );

  // Two writes to one port are applied at least six port cycles apart, because the request must
  // return to zero in between, so a shift has always ended when the next write arrives.
  assign write_apply = port_active ? write_request_synced & ~write_acknowledge : '0;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      write_acknowledge <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!port_active) begin
          write_acknowledge[p] <= 1'b0;
        end else if (write_apply[p]) begin
          write_acknowledge[p] <= 1'b1;
        end else if (!write_request_synced[p]) begin
          write_acknowledge[p] <= 1'b0;
        end
      end
    end
  end

  // Port registers and output shift
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      match_differ <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        pin_out[p] <= '0;
        pin_enable[p] <= '0;
        match_value[p] <= '0;
        shift_out[p] <= '0;
        shift_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (write_apply[p]) begin
          case (write_kind[p])
            KIND_OUT: begin
              pin_out[p] <= write_word[p][7:0];
            end
            KIND_DIR: begin
              pin_enable[p] <= write_word[p][7:0];
            end
            KIND_MATCH: begin
              match_value[p] <= write_word[p][7:0];
              match_differ[p] <= write_word[p][8];
            end
            KIND_SHIFT: begin
              pin_out[p] <= write_word[p][7:0];
              shift_out[p] <= write_word[p][31:8];
              shift_count[p] <= 2'd3;
            end
          endcase
        end else if (shift_count[p] != 2'd0) begin
          pin_out[p] <= shift_out[p][7:0];
          shift_out[p] <= shift_out[p] >> 8;
          shift_count[p] <= shift_count[p] - 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      pio_out[8*p +: 8] = pin_out[p];
      pio_oe[8*p +: 8] = pin_enable[p];
    end
  end

  // Input sampling and match
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      match_hit <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        shift_in[p] <= '0;
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        shift_in[p] <= {pio_in[8*p +: 8], shift_in[p][31:8]};
        match_hit[p] <= (shift_in[p][31:24] == match_value[p]) ^ match_differ[p];
      end
    end
  end

  // Snapshot handshake, port side
  sync_bits u_snapshot_acknowledge_sync (
    .clk      (port_clk),
    .rst_n    (port_rst_n),
    .async_in (snapshot_acknowledge),
    .sync_out (snapshot_acknowledge_synced)
  );

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (!port_active) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !snapshot_acknowledge_synced) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request && snapshot_acknowledge_synced) begin
      snapshot_request <= 1'b0;
    end
  end

  // Port-side snapshot words, gated on port_clk
  assign snapshot_port_load = port_active && !snapshot_request && !snapshot_acknowledge_synced;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_snapshot_port
    logic word_clk;

    clock_gate u_word_clock_gate (
      .clk         (port_clk),
      .enable      (snapshot_port_load),
      .test_enable (gate_test),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      snapshot_port[p] <= shift_in[p];
    end
  end

endmodule

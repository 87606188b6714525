// Register port and its crossings into the core and link domains
//
// The cfg side answers the host's four-phase handshake, decodes the address and holds the request
// in its own registers. A level request crosses into the core or link domain, which copies the
// request, starts the access with a one-cycle valid and holds the result until the cfg side has
// seen its done level. A domain reset closes the domain until the cfg side has seen it, however
// short the reset. An access that finds its domain closed, or sees it close before the result
// arrives, waits for the reopen and ends with cfg_error if the domain stays closed. After a cfg
// reset alone an access that has already crossed finishes in its target before the next one is
// sent.

module cfg_port
  import tsu_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        gate_test,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,
  output logic        core_valid,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  output logic        link_valid,
  output logic        link_write,
  output logic [15:0] link_addr,
  output logic [31:0] link_wdata,
  input  logic        link_done,
  input  logic [31:0] link_rdata
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_SEND,
    HOST_HOLD
  } host_state_t;

  // An access ends with an error once its target has been closed for this many cycles in a row.
  // The reopen after a released reset takes only a few, so an access made just after the release
  // is served.
  localparam logic [3:0] REOPEN_WAIT = 4'd15;

  // Cfg side
  host_state_t host_state;
  logic        address_core;
  logic        address_link;
  logic        held_link;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  wait_count;
  logic        target_open;
  logic        target_idle;
  logic        target_done;
  logic [31:0] target_rdata;
  logic        held_load;
  logic        held_clk;
  logic        rdata_load;
  logic        rdata_clk;
  logic        core_request;
  logic        core_closed;
  logic        core_open_synced;
  logic        core_idle_synced;
  logic        core_done_synced;
  logic        link_request;
  logic        link_closed;
  logic        link_open_synced;
  logic        link_idle_synced;
  logic        link_done_synced;

  // Core side
  logic        core_request_synced;
  logic        core_closed_synced;
  logic        core_open;
  logic        core_start;
  logic        core_idle;
  logic        core_busy;
  logic        core_finished;
  logic [31:0] core_result;
  logic        core_copy_clk;
  logic        core_result_load;
  logic        core_result_clk;

  // Link side
  logic        link_request_synced;
  logic        link_closed_synced;
  logic        link_open;
  logic        link_start;
  logic        link_idle;
  logic        link_busy;
  logic        link_finished;
  logic [31:0] link_result;
  logic        link_copy_clk;
  logic        link_result_load;
  logic        link_result_clk;

  // Address map
  always_comb begin
    address_core = 1'b0;
    address_link = 1'b0;
    if (cfg_addr[15:12] == CFG_LMEM_BASE[15:12]) begin
      address_core = 1'b1;
    end
    if (cfg_addr[15:6] == CFG_CONTEXT_BASE[15:6] && cfg_addr[2:0] <= 3'd2) begin
      address_core = 1'b1;
    end
    if (cfg_addr[15:1] == CFG_NODE[15:1]) begin
      address_core = 1'b1;
    end
    if (cfg_addr[15:8] == CFG_ROUTE_BASE[15:8]) begin
      address_link = 1'b1;
    end
    if (cfg_addr[15:2] == CFG_LINK_CONTROL[15:2] && cfg_addr[1:0] != 2'd3) begin
      address_link = 1'b1;
    end
  end

  // Selected target as seen from cfg_clk
  assign target_open = held_link ? ~link_closed : ~core_closed;
  assign target_idle = held_link ? link_idle_synced & ~link_done_synced
                                 : core_idle_synced & ~core_done_synced;
  assign target_done = held_link ? link_done_synced : core_done_synced;
  assign target_rdata = held_link ? link_result : core_result;

  // Host handshake
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      host_state <= HOST_IDLE;
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
      core_request <= 1'b0;
      link_request <= 1'b0;
      wait_count <= '0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (cfg_req) begin
            if (address_core || address_link) begin
              wait_count <= '0;
              host_state <= HOST_WAIT;
            end else begin
              cfg_ack <= 1'b1;
              cfg_error <= 1'b1;
              host_state <= HOST_HOLD;
            end
          end
        end

        HOST_WAIT: begin
          if (target_open && target_idle) begin
            core_request <= ~held_link;
            link_request <= held_link;
            host_state <= HOST_SEND;
          end else if (target_open) begin
            wait_count <= '0;
          end else if (wait_count == REOPEN_WAIT) begin
            cfg_ack <= 1'b1;
            cfg_error <= 1'b1;
            host_state <= HOST_HOLD;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        // A reset shorter than the status synchronizers can close the target only after the
        // request went out. The target cannot start it again before we have seen the close, so
        // we withdraw it here and send it again once the target reopens.
        HOST_SEND: begin
          if (target_done) begin
            core_request <= 1'b0;
            link_request <= 1'b0;
            cfg_ack <= 1'b1;
            host_state <= HOST_HOLD;
          end else if (!target_open) begin
            core_request <= 1'b0;
            link_request <= 1'b0;
            wait_count <= '0;
            host_state <= HOST_WAIT;
          end
        end

        default: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            cfg_error <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  // Read data, loaded with the done and cleared when the host drops its request
  assign rdata_load = (host_state == HOST_SEND && target_done)
                      || (host_state == HOST_HOLD && !cfg_req);

  clock_gate u_rdata_clock_gate (
    .clk         (cfg_clk),
    .enable      (rdata_load),
    .test_enable (gate_test),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
    end else if (host_state == HOST_SEND && !held_write) begin
      cfg_rdata <= target_rdata;
    end else begin
      cfg_rdata <= '0;
    end
  end

  // The held request has no reset: after a cfg reset an access already in a target domain may
  // still be copying it.
  assign held_load = host_state == HOST_IDLE && cfg_req;

  // In shift the tester holds cfg_req low, so held_load is a constant 0 there. The timer evaluates the
  // gate's output from its enable alone and would then stop the clock of these scan registers, although
  // the test enable keeps the gate open; the test enable is therefore also ORed into the enable.
  clock_gate u_held_clock_gate (
    .clk         (cfg_clk),
    .enable      (held_load | gate_test),
    .test_enable (gate_test),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_link <= address_link;
    held_write <= cfg_write;
    held_addr <= cfg_addr;
    held_wdata <= cfg_wdata;
  end

  // Target status as seen from cfg_clk
  sync_bits #(
    .WIDTH (3)
  ) u_core_status_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in ({core_open, core_idle, core_finished}),
    .sync_out ({core_open_synced, core_idle_synced, core_done_synced})
  );

  sync_bits #(
    .WIDTH (3)
  ) u_link_status_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in ({link_open, link_idle, link_finished}),
    .sync_out ({link_open_synced, link_idle_synced, link_done_synced})
  );

  // Closed flags, also sent to the targets
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      core_closed <= 1'b1;
      link_closed <= 1'b1;
    end else begin
      core_closed <= ~core_open_synced;
      link_closed <= ~link_open_synced;
    end
  end

  // Core target
  sync_bits #(
    .WIDTH (2)
  ) u_core_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in ({core_closed, core_request}),
    .sync_out ({core_closed_synced, core_request_synced})
  );

  // The core reopens only after the cfg side has seen it closed, so the cfg side sees a core reset
  // of any length and withdraws an access in flight before the core can start it again.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_open <= 1'b0;
    end else if (core_closed_synced) begin
      core_open <= 1'b1;
    end
  end

  assign core_start = core_idle && core_open && !core_closed_synced && core_request_synced;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_idle <= 1'b1;
      core_busy <= 1'b0;
      core_finished <= 1'b0;
      core_valid <= 1'b0;
    end else begin
      core_valid <= core_start;
      if (core_start) begin
        core_idle <= 1'b0;
        core_busy <= 1'b1;
      end
      if (core_busy && core_done) begin
        core_busy <= 1'b0;
        core_finished <= 1'b1;
      end
      if (core_finished && !core_request_synced) begin
        core_finished <= 1'b0;
        core_idle <= 1'b1;
      end
    end
  end

  // These copies can reach SRAM pins, so they have no reset
  clock_gate u_core_copy_clock_gate (
    .clk         (core_clk),
    .enable      (core_start),
    .test_enable (gate_test),
    .gated_clk   (core_copy_clk)
  );

  always_ff @(posedge core_copy_clk) begin
    core_write <= held_write;
    core_addr <= held_addr;
    core_wdata <= held_wdata;
  end

  assign core_result_load = core_busy && core_done;

  clock_gate u_core_result_clock_gate (
    .clk         (core_clk),
    .enable      (core_result_load),
    .test_enable (gate_test),
    .gated_clk   (core_result_clk)
  );

  always_ff @(posedge core_result_clk) begin
    core_result <= core_rdata;
  end

  // Link target
  sync_bits #(
    .WIDTH (2)
  ) u_link_request_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .async_in ({link_closed, link_request}),
    .sync_out ({link_closed_synced, link_request_synced})
  );

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_open <= 1'b0;
    end else if (link_closed_synced) begin
      link_open <= 1'b1;
    end
  end

  assign link_start = link_idle && link_open && !link_closed_synced && link_request_synced;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_idle <= 1'b1;
      link_busy <= 1'b0;
      link_finished <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      link_valid <= link_start;
      if (link_start) begin
        link_idle <= 1'b0;
        link_busy <= 1'b1;
      end
      if (link_busy && link_done) begin
        link_busy <= 1'b0;
        link_finished <= 1'b1;
      end
      if (link_finished && !link_request_synced) begin
        link_finished <= 1'b0;
        link_idle <= 1'b1;
      end
    end
  end

  clock_gate u_link_copy_clock_gate (
    .clk         (link_clk),
    .enable      (link_start),
    .test_enable (gate_test),
    .gated_clk   (link_copy_clk)
  );

  always_ff @(posedge link_copy_clk) begin
    link_write <= held_write;
    link_addr <= held_addr;
    link_wdata <= held_wdata;
  end

  assign link_result_load = link_busy && link_done;

  clock_gate u_link_result_clock_gate (
    .clk         (link_clk),
    .enable      (link_result_load),
    .test_enable (gate_test),
    .gated_clk   (link_result_clk)
  );

  always_ff @(posedge link_result_clk) begin
    link_result <= link_rdata;
  end

endmodule

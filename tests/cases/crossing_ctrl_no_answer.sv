// Variant that the mutant 101 proof must reject, made by hand from rtl/crossing_ctrl.sv with one change: '~link_acknowledge' stuck at 0 in link_answer
// Crossing state of one packet buffer, with a core side and a link side
//
// Each side keeps request, acknowledge and ready registers that the other side sees only through
// its own synchronizers. A side that comes out of reset is pending: it requests once it sees the
// other side's acknowledge low, and both sides close and clear their FIFO pointers before either
// is ready again. A side is open only while both are ready and neither has a request up.

module crossing_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_busy,
  output logic core_open,
  output logic core_close,
  output logic core_clear,

  input  logic link_clk,
  input  logic link_rst_n,
  input  logic link_busy,
  output logic link_open,
  output logic link_close,
  output logic link_clear
);

  // Synchronized copies in order {ready, acknowledge, request}; acknowledge resets high so
  // that a pending side never takes an old acknowledge as the answer to its new request
  localparam logic [2:0] SYNCED_RESET = 3'b010;

  logic core_pending;
  logic core_request;
  logic core_acknowledge;
  logic core_ready;
  logic core_ready_delayed;
  logic core_ready_settled;
  logic core_answer;
  logic core_granted;
  logic link_request_synced;
  logic link_acknowledge_synced;
  logic link_ready_synced;
  logic link_ready_seen;

  logic link_pending;
  logic link_request;
  logic link_acknowledge;
  logic link_ready;
  logic link_ready_delayed;
  logic link_ready_settled;
  logic link_answer;
  logic link_granted;
  logic core_request_synced;
  logic core_acknowledge_synced;
  logic core_ready_synced;
  logic core_ready_seen;

  // Core side
  sync_bits #(
    .WIDTH       (3),
    .RESET_VALUE (SYNCED_RESET)
  ) u_link_state_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in ({link_ready, link_acknowledge, link_request}),
    .sync_out ({link_ready_synced, link_acknowledge_synced, link_request_synced})
  );

  assign core_answer = link_request_synced & ~core_acknowledge;
  assign core_granted = core_request & link_acknowledge_synced;
  assign core_close = core_answer | core_granted;
  assign core_clear = core_close;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_pending <= 1'b1;
      core_request <= 1'b0;
      core_acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (core_answer) begin
        core_acknowledge <= 1'b1;
      end else if (!link_request_synced) begin
        core_acknowledge <= 1'b0;
      end

      if (core_granted) begin
        core_request <= 1'b0;
        core_pending <= 1'b0;
      end else if (core_pending && !link_acknowledge_synced) begin
        core_request <= 1'b1;
      end

      if (core_answer) begin
        core_ready <= 1'b0;
      end else if (!core_pending && !link_request_synced && !core_busy) begin
        core_ready <= 1'b1;
      end
    end
  end

  // The link's ready is ignored for two cycles after this side becomes ready, the same as a
  // synchronizer held clear while not ready, so a ready from before the close is never used
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready_delayed <= 1'b0;
      core_ready_settled <= 1'b0;
    end else begin
      core_ready_delayed <= core_ready;
      core_ready_settled <= core_ready_delayed;
    end
  end

  assign link_ready_seen = link_ready_synced & core_ready & core_ready_delayed & core_ready_settled;
  assign core_open = core_ready & ~core_pending & link_ready_seen & ~link_request_synced;

  // Link side
  sync_bits #(
    .WIDTH       (3),
    .RESET_VALUE (SYNCED_RESET)
  ) u_core_state_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .async_in ({core_ready, core_acknowledge, core_request}),
    .sync_out ({core_ready_synced, core_acknowledge_synced, core_request_synced})
  );

  assign link_answer = core_request_synced & 1'b0;
  assign link_granted = link_request & core_acknowledge_synced;
  assign link_close = link_answer | link_granted;
  assign link_clear = link_close;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_pending <= 1'b1;
      link_request <= 1'b0;
      link_acknowledge <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      if (link_answer) begin
        link_acknowledge <= 1'b1;
      end else if (!core_request_synced) begin
        link_acknowledge <= 1'b0;
      end

      if (link_granted) begin
        link_request <= 1'b0;
        link_pending <= 1'b0;
      end else if (link_pending && !core_acknowledge_synced) begin
        link_request <= 1'b1;
      end

      if (link_answer) begin
        link_ready <= 1'b0;
      end else if (!link_pending && !core_request_synced && !link_busy) begin
        link_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_ready_delayed <= 1'b0;
      link_ready_settled <= 1'b0;
    end else begin
      link_ready_delayed <= link_ready;
      link_ready_settled <= link_ready_delayed;
    end
  end

  assign core_ready_seen = core_ready_synced & link_ready & link_ready_delayed & link_ready_settled;
  assign link_open = link_ready & ~link_pending & core_ready_seen & ~core_request_synced;

endmodule

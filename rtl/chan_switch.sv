// Channel-end switch: I/O region 3, slot pools and the core side of both packet buffers
//
// The switch is the owner of record of every slot in both buffers. CHAN_DATA words go straight
// into the open transmit slot, and one cycle after a close the header goes into word 0. A packet
// for another node waits in a close-order queue until its header is read back into a transmit
// descriptor, while a local packet or a received descriptor joins the destination channel end's
// slot queue, which a round-robin unpacker drains into any token FIFO with room. To keep the
// I/O address off long paths, every decision that follows it is a one-hot select of conditions
// that each channel end computes from its own registers, and the arbiters and the free-slot
// encoders work from registered state only.

module chan_switch
  import tsu_pkg::*;
#(
  parameter int NUM_CHANENDS = 16
) (
  input  logic                    clk,
  // The buffer pins take the reset synchronously, every other register asynchronously
  // verilator lint_off SYNCASYNCNET
  input  logic                    rst_n,
  // verilator lint_on SYNCASYNCNET
  // Memory clocks are gated in the wrappers
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    gate_test,

  input  logic                    io_valid,
  input  logic                    io_write,
  // Channel ends serve every thread alike
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]              io_thread,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:2]             io_addr,
  input  logic [31:0]             io_wdata,
  output logic                    io_ready,
  output logic [5:0]              io_wait_id,
  output logic [31:0]             io_rdata,

  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [15:0]             cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]             cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                    cfg_done,
  output logic [31:0]             cfg_rdata,

  output logic [7:0]              event_set,
  output logic [MAX_CHANENDS-1:0] rx_ready,
  output logic [MAX_CHANENDS-1:0] tx_ready,

  output logic                    rx_access,
  output logic [8:0]              rx_addr,
  input  logic [31:0]             rx_rdata,

  output logic                    tx_access,
  output logic                    tx_write,
  output logic [8:0]              tx_addr,
  output logic [31:0]             tx_wdata,
  input  logic [31:0]             tx_rdata,

  output logic                    rx_free_write,
  output logic [4:0]              rx_free_slot,
  input  logic                    rx_free_full,
  output logic                    rx_desc_read,
  input  logic [15:0]             rx_desc,
  input  logic                    rx_desc_empty,
  output logic                    tx_desc_write,
  output logic [17:0]             tx_desc,
  input  logic                    tx_desc_full,
  output logic                    tx_return_read,
  input  logic [4:0]              tx_return_slot,
  input  logic                    tx_return_empty,

  input  logic                    rx_crossing_open,
  input  logic                    tx_crossing_open,
  input  logic                    rx_crossing_close,
  input  logic                    tx_crossing_close,
  output logic                    rx_core_busy,
  output logic                    tx_core_busy
);

  localparam int NUM_SLOTS = 32;
  localparam int INDEX_BITS = NUM_CHANENDS > 1 ? $clog2(NUM_CHANENDS) : 1;
  localparam int INDEX_SPAN = 1 << INDEX_BITS;

  // Slots that queued packets may hold. Each channel end can have one packet open, and an open
  // packet holds a transmit slot, so queued local packets may hold 16 transmit slots, or
  // 32 - NUM_CHANENDS from 17 channel ends on: every channel end can then always open a packet.
  // Received packets may hold 16 receive slots; the link side fills one at a time. Two queued
  // packets per channel end never reach either bound at 8 channel ends, so there is no counter.
  localparam int TX_QUEUED_SLOTS = NUM_CHANENDS > 16 ? NUM_SLOTS - NUM_CHANENDS : 16;
  localparam int RX_QUEUED_SLOTS = 16;
  localparam bit QUEUE_BOUNDED = 2 * NUM_CHANENDS > TX_QUEUED_SLOTS || 2 * NUM_CHANENDS > RX_QUEUED_SLOTS;

  localparam logic [2:0] REG_DATA = 3'd0;
  localparam logic [2:0] REG_DEST = 3'd1;
  localparam logic [2:0] REG_END = 3'd2;
  localparam logic [2:0] REG_STATUS = 3'd3;
  localparam logic [2:0] REG_EVENT = 3'd4;

  // Channel-end state
  logic [31:0]             chan_read_data [NUM_CHANENDS];
  logic [NUM_CHANENDS-1:0] chan_open;
  logic [4:0]              chan_slot [NUM_CHANENDS];
  logic [3:0]              chan_words [NUM_CHANENDS];
  logic [23:0]             chan_dest [NUM_CHANENDS];
  logic [NUM_CHANENDS-1:0] chan_rx_ready;
  logic [NUM_CHANENDS-1:0] chan_queue_full;
  logic [NUM_CHANENDS-1:0] chan_queue_valid;
  logic [4:0]              chan_head_slot [NUM_CHANENDS];
  logic [NUM_CHANENDS-1:0] chan_head_local;
  logic [3:0]              chan_head_word [NUM_CHANENDS];
  logic [NUM_CHANENDS-1:0] chan_head_last;
  logic [NUM_CHANENDS-1:0] chan_unpack_room;
  logic [7:0]              chan_event_set [NUM_CHANENDS];

  logic [NUM_CHANENDS-1:0] data_read;
  logic [NUM_CHANENDS-1:0] data_write;
  logic [NUM_CHANENDS-1:0] dest_write;
  logic [NUM_CHANENDS-1:0] end_write;
  logic [NUM_CHANENDS-1:0] event_write;
  logic [3:0]              read_enable [NUM_CHANENDS];
  logic [NUM_CHANENDS-1:0] queue_push;
  logic [NUM_CHANENDS-1:0] unpack_issue;
  logic [NUM_CHANENDS-1:0] unpack_write;

  // Per channel end, from registers only
  logic [NUM_CHANENDS-1:0] write_stall;
  logic [NUM_CHANENDS-1:0] end_stall;
  logic [NUM_CHANENDS-1:0] last_word;
  logic [8:0]              write_address [INDEX_SPAN];
  logic [3:0]              words [INDEX_SPAN];
  logic [INDEX_SPAN-1:0]   local_dest;

  // I/O decode
  logic                    region_hit;
  logic                    region_write;
  logic [2:0]              register_number;
  logic [INDEX_BITS-1:0]   chanend_index;
  logic                    data_access;
  logic                    end_access;
  logic [NUM_CHANENDS-1:0] chanend_select;
  logic [NUM_CHANENDS-1:0] blocked;
  logic [NUM_CHANENDS-1:0] accepted;
  logic [NUM_CHANENDS-1:0] closing;
  logic                    not_ready;
  logic                    data_write_now;
  logic                    allocate_now;
  logic                    close_now;
  logic [8:0]              selected_write_address;
  logic [31:0]             selected_read_data;
  logic [3:0]              selected_words;
  logic                    selected_local;

  // Node register and drop counters
  logic [7:0]  node;
  logic [15:0] cap_drops;
  logic [15:0] poison_drops;
  logic        cap_drop;
  logic        poison_drop;
  logic        cap_count;
  logic        poison_count;
  logic        node_write;
  logic        cap_clk;
  logic        poison_clk;
  logic        node_clk;

  // Close stage
  logic        close_valid;
  logic [NUM_CHANENDS-1:0] close_select;
  logic [4:0]  close_slot;
  logic [3:0]  close_words;
  logic [23:0] close_dest;
  logic        close_local;
  logic [31:0] header_word;
  logic [7:0]  local_chanend;
  logic        local_known;
  logic        local_full;
  logic        tx_queued_full;
  logic        local_enqueue;
  logic        local_drop;
  logic        remote_close;

  // Receive descriptors
  logic        desc_pop;
  logic [4:0]  desc_slot;
  logic [4:0]  desc_chanend;
  logic [3:0]  desc_words;
  logic        desc_poison;
  logic        desc_aborted;
  logic        desc_known;
  logic        desc_full;
  logic        rx_queued_full;
  logic        desc_over_cap;
  logic        desc_enqueue;
  logic        desc_free;

  logic        push_any;
  logic [4:0]  push_chanend;
  logic [4:0]  push_slot;
  logic        push_local;
  logic [3:0]  push_words;

  // Slot pools
  logic [NUM_SLOTS-1:0] rx_free;
  logic [NUM_SLOTS-1:0] rx_link;
  logic [NUM_SLOTS-1:0] rx_free_next;
  logic [NUM_SLOTS-1:0] rx_link_next;
  logic [NUM_SLOTS-1:0] rx_free_first;
  logic [NUM_SLOTS-1:0] tx_free;
  logic [NUM_SLOTS-1:0] tx_link;
  logic [NUM_SLOTS-1:0] tx_free_next;
  logic [NUM_SLOTS-1:0] tx_link_next;
  logic [NUM_SLOTS-1:0] tx_free_first;
  logic [NUM_SLOTS-1:0] tx_free_offered;
  logic                 allocated;
  logic [4:0]           allocated_slot;
  logic [NUM_SLOTS-1:0] allocated_mask;
  logic [4:0]           free_slot;
  logic                 free_available;
  logic                 return_known;

  // Close-order queue of packets for the link
  logic [4:0]  order_slot [NUM_SLOTS];
  logic [5:0]  order_write_pointer;
  logic [5:0]  order_read_pointer;
  logic        order_valid;
  logic [4:0]  order_head;

  // Unpacker and buffer read tags
  logic                    port_taken;
  logic                    header_issue;
  logic                    header_busy;
  logic                    local_read_free;
  logic [NUM_CHANENDS-1:0] candidate_any;
  logic [NUM_CHANENDS-1:0] candidate_remote;
  logic [NUM_CHANENDS-1:0] grant_any;
  logic [NUM_CHANENDS-1:0] grant_remote;
  logic [NUM_CHANENDS-1:0] grant;
  logic                    issue;
  logic [15:0]             any_fields;
  logic [15:0]             remote_fields;
  logic [4:0]              grant_index;
  logic [4:0]              grant_slot;
  logic [3:0]              grant_word;
  logic                    grant_local;
  logic                    grant_last;
  logic [NUM_CHANENDS-1:0] round_robin_mask;
  logic                    mask_clk;
  logic [2:0]              tag_unpack;
  logic [2:0]              tag_local;
  logic [2:0]              tag_header;
  logic [4:0]              tag_chanend [3];
  logic [31:0]             unpack_data;
  logic                    release_valid;
  logic                    release_local;
  logic [4:0]              release_slot;

  // Lowest set bit, with a log-depth prefix OR instead of a priority chain
  function automatic logic [NUM_SLOTS-1:0] lowest_slot(input logic [NUM_SLOTS-1:0] bits);
    logic [NUM_SLOTS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < NUM_SLOTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [NUM_CHANENDS-1:0] lowest_chanend(input logic [NUM_CHANENDS-1:0] bits);
    logic [NUM_CHANENDS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < NUM_CHANENDS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [NUM_CHANENDS-1:0] above_chanend(input logic [NUM_CHANENDS-1:0] one_hot);
    logic [NUM_CHANENDS-1:0] above;
    above = one_hot << 1;
    for (int shift = 1; shift < NUM_CHANENDS; shift = shift * 2) begin
      above = above | (above << shift);
    end
    return above;
  endfunction

  function automatic logic [4:0] slot_number(input logic [NUM_SLOTS-1:0] one_hot);
    logic [4:0] number;
    number = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      number = number | (one_hot[s] ? 5'(s) : 5'd0);
    end
    return number;
  endfunction

  // Round robin: the lowest request at or above the mask, else the lowest request
  function automatic logic [NUM_CHANENDS-1:0] round_robin(input logic [NUM_CHANENDS-1:0] request,
                                                          input logic [NUM_CHANENDS-1:0] mask);
    logic [NUM_CHANENDS-1:0] above;
    above = request & mask;
    return |above ? lowest_chanend(above) : lowest_chanend(request);
  endfunction

  // Channel ends
  for (genvar c = 0; c < NUM_CHANENDS; c++) begin : g_chanend
    chanend u_chanend (
      .clk           (clk),
      .rst_n         (rst_n),
      .gate_test     (gate_test),
      .data_read     (data_read[c]),
      .data_write    (data_write[c]),
      .dest_write    (dest_write[c]),
      .end_write     (end_write[c]),
      .event_write   (event_write[c]),
      .write_data    (io_wdata),
      .read_enable   (read_enable[c]),
      .read_data     (chan_read_data[c]),
      .open_slot     (free_slot),
      .packet_open   (chan_open[c]),
      .packet_slot   (chan_slot[c]),
      .packet_words  (chan_words[c]),
      .packet_dest   (chan_dest[c]),
      .queue_push    (queue_push[c]),
      .queue_slot    (push_slot),
      .queue_local   (push_local),
      .queue_words   (push_words),
      .queue_full    (chan_queue_full[c]),
      .queue_valid   (chan_queue_valid[c]),
      .head_slot     (chan_head_slot[c]),
      .head_local    (chan_head_local[c]),
      .head_word     (chan_head_word[c]),
      .head_last     (chan_head_last[c]),
      .unpack_room   (chan_unpack_room[c]),
      .unpack_issue  (unpack_issue[c]),
      .unpack_write  (unpack_write[c]),
      .unpack_data   (unpack_data),
      .rx_ready      (chan_rx_ready[c]),
      .event_set     (chan_event_set[c])
    );
  end

  // Channel-end conditions from registers
  always_comb begin
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      write_stall[c] = close_valid || (!chan_open[c] && !free_available);
      end_stall[c] = chan_open[c] && close_valid;
      last_word[c] = chan_open[c] && chan_words[c] == 4'd14;
    end
  end

  // Padded copies for the selects that follow the address bits directly
  always_comb begin
    for (int c = 0; c < INDEX_SPAN; c++) begin
      write_address[c] = '0;
      words[c] = '0;
      local_dest[c] = 1'b0;
    end
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      write_address[c] = chan_open[c] ? {chan_slot[c], chan_words[c] + 4'd1} : {free_slot, 4'd1};
      words[c] = chan_words[c];
      local_dest[c] = chan_dest[c][7:0] == node;
    end
  end

  // Region decode
  assign region_hit = io_valid && io_addr[15:12] == IO_REGION_CHANEND;
  assign region_write = region_hit && io_write;
  assign register_number = io_addr[4:2];
  assign data_access = register_number == REG_DATA;
  assign end_access = register_number == REG_END;
  assign chanend_index = io_addr[5 +: INDEX_BITS];

  always_comb begin
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      chanend_select[c] = region_hit && io_addr[11:5] == 7'(c);
    end
  end

  // Ready and wait resource
  always_comb begin
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      if (data_access) begin
        blocked[c] = io_write ? write_stall[c] : !chan_rx_ready[c];
      end else begin
        blocked[c] = end_access && io_write && end_stall[c];
      end
      accepted[c] = chanend_select[c] && !blocked[c];
    end
  end

  assign not_ready = |(chanend_select & blocked);
  assign io_ready = !not_ready;

  always_comb begin
    io_wait_id = '0;
    if (not_ready && io_write) begin
      io_wait_id = 6'(RESOURCE_TX_BASE) + 6'(io_addr[9:5]);
    end else if (not_ready) begin
      io_wait_id = 6'(RESOURCE_RX_BASE) + 6'(io_addr[9:5]);
    end
  end

  // Accepted accesses to each channel end
  always_comb begin
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      data_read[c] = accepted[c] && data_access && !io_write;
      data_write[c] = accepted[c] && data_access && io_write;
      dest_write[c] = accepted[c] && register_number == REG_DEST && io_write;
      end_write[c] = accepted[c] && end_access && io_write;
      event_write[c] = accepted[c] && register_number == REG_EVENT && io_write;
      read_enable[c][0] = data_read[c];
      read_enable[c][1] = chanend_select[c] && !io_write && register_number == REG_DEST;
      read_enable[c][2] = chanend_select[c] && !io_write && register_number == REG_STATUS;
      read_enable[c][3] = chanend_select[c] && !io_write && register_number == REG_EVENT;
      closing[c] = accepted[c] && io_write && chan_open[c]
                   && ((data_access && last_word[c]) || end_access);
    end
  end

  assign data_write_now = |data_write;
  assign allocate_now = |(data_write & ~chan_open);
  assign close_now = |closing;

  always_comb begin
    selected_read_data = '0;
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      selected_read_data = selected_read_data | chan_read_data[c];
    end
  end

  // Selected channel end, multiplexed by the address bits. These values matter only with a hit.
  assign selected_write_address = write_address[chanend_index];
  assign selected_words = words[chanend_index];
  assign selected_local = local_dest[chanend_index];

  // Read data, returned in the cycle after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_rdata <= '0;
    end else begin
      io_rdata <= selected_read_data;
    end
  end

  // Close stage. The channel end keeps the packet's slot and destination through this cycle,
  // so only the closing channel end is registered and its fields are selected here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_select <= '0;
    end else begin
      close_valid <= close_now;
      close_select <= closing;
    end
  end

  // Used only while close_valid is set, so these load every cycle
  always_ff @(posedge clk) begin
    close_words <= data_access ? 4'd15 : selected_words;
    close_local <= selected_local;
  end

  always_comb begin
    close_slot = '0;
    close_dest = '0;
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      if (close_select[c]) begin
        close_slot = close_slot | chan_slot[c];
        close_dest = close_dest | chan_dest[c];
      end
    end
  end

  assign header_word = {close_words >= 4'd4, 3'd0, close_words, close_dest[15:8], close_dest[23:16],
                        close_dest[7:0]};

  // Local delivery goes straight into the destination's slot queue
  assign local_chanend = close_dest[15:8];
  assign local_known = local_chanend < 8'(NUM_CHANENDS);

  always_comb begin
    local_full = 1'b0;
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      if (local_chanend[4:0] == 5'(c)) begin
        local_full = chan_queue_full[c];
      end
    end
  end

  assign local_enqueue = close_valid && close_local && local_known && !local_full && !tx_queued_full;
  assign local_drop = close_valid && close_local && !local_enqueue;
  assign remote_close = close_valid && !close_local;

  // Receive descriptors, held back in a close cycle so that one queue push happens per cycle
  assign desc_pop = rx_crossing_open && !rx_desc_empty && !close_valid;
  assign rx_desc_read = desc_pop;
  assign desc_slot = rx_desc[4:0];
  assign desc_chanend = rx_desc[9:5];
  assign desc_words = rx_desc[13:10];
  assign desc_poison = rx_desc[14];
  assign desc_aborted = rx_desc[15];
  assign desc_known = desc_pop && rx_link[desc_slot];

  always_comb begin
    desc_full = 1'b0;
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      if (desc_chanend == 5'(c)) begin
        desc_full = chan_queue_full[c];
      end
    end
  end

  assign desc_over_cap = desc_chanend >= 5'(NUM_CHANENDS) || desc_full || rx_queued_full;
  assign desc_enqueue = desc_known && !desc_aborted && !desc_poison && !desc_over_cap
                        && desc_words != 4'd0;
  assign desc_free = desc_known && !desc_enqueue;
  assign poison_drop = desc_known && !desc_aborted && desc_poison;
  assign cap_drop = (desc_known && !desc_aborted && !desc_poison && desc_over_cap) || local_drop;

  assign push_any = local_enqueue || desc_enqueue;
  assign push_chanend = close_valid ? local_chanend[4:0] : desc_chanend;
  assign push_slot = close_valid ? close_slot : desc_slot;
  assign push_local = close_valid;
  assign push_words = close_valid ? close_words : desc_words;

  always_comb begin
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      queue_push[c] = push_any && push_chanend == 5'(c);
    end
  end

  // Slots held by queued packets. The limit is checked on the registered count, so a release
  // in the same cycle as a push is seen one cycle late and can only drop that packet early.
  if (QUEUE_BOUNDED) begin : g_queued_slots
    logic [4:0] tx_queued;
    logic [4:0] rx_queued;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_queued <= '0;
        rx_queued <= '0;
      end else begin
        tx_queued <= tx_queued + 5'(local_enqueue) - 5'(release_valid && release_local);
        rx_queued <= rx_queued + 5'(desc_enqueue) - 5'(release_valid && !release_local);
      end
    end

    assign tx_queued_full = tx_queued >= 5'(TX_QUEUED_SLOTS);
    assign rx_queued_full = rx_queued >= 5'(RX_QUEUED_SLOTS);
  end else begin : g_queued_slots_unbounded
    assign tx_queued_full = 1'b0;
    assign rx_queued_full = 1'b0;
  end

  // Drop counters, saturating
  assign cap_count = cap_drop && cap_drops != 16'hFFFF;
  assign poison_count = poison_drop && poison_drops != 16'hFFFF;

  clock_gate u_cap_clock_gate (
    .clk         (clk),
    .enable      (cap_count),
    .test_enable (gate_test),
    .gated_clk   (cap_clk)
  );

  clock_gate u_poison_clock_gate (
    .clk         (clk),
    .enable      (poison_count),
    .test_enable (gate_test),
    .gated_clk   (poison_clk)
  );

  always_ff @(posedge cap_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_drops <= '0;
    end else begin
      cap_drops <= cap_drops + 16'd1;
    end
  end

  always_ff @(posedge poison_clk or negedge rst_n) begin
    if (!rst_n) begin
      poison_drops <= '0;
    end else begin
      poison_drops <= poison_drops + 16'd1;
    end
  end

  // NODE and CORE_DROPS on the register-port bus
  assign node_write = cfg_valid && cfg_write && cfg_addr == CFG_NODE;

  clock_gate u_node_clock_gate (
    .clk         (clk),
    .enable      (node_write),
    .test_enable (gate_test),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      node <= '0;
    end else begin
      node <= cfg_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= cfg_valid && (cfg_addr == CFG_NODE || cfg_addr == CFG_CORE_DROPS);
      cfg_rdata <= '0;
      if (cfg_valid && !cfg_write && cfg_addr == CFG_NODE) begin
        cfg_rdata <= {24'd0, node};
      end
      if (cfg_valid && !cfg_write && cfg_addr == CFG_CORE_DROPS) begin
        cfg_rdata <= {poison_drops, cap_drops};
      end
    end
  end

  // Close-order queue; every slot is in it at most once, so it never overflows
  assign order_valid = order_write_pointer != order_read_pointer;
  assign order_head = order_slot[order_read_pointer[4:0]];

  always_ff @(posedge clk) begin
    if (remote_close) begin
      order_slot[order_write_pointer[4:0]] <= close_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
    end else begin
      if (remote_close) begin
        order_write_pointer <= order_write_pointer + 6'd1;
      end
      if (tx_desc_write) begin
        order_read_pointer <= order_read_pointer + 6'd1;
      end
    end
  end

  // Transmit descriptor from the header read back at the queue head
  assign header_busy = |tag_header;
  assign port_taken = region_write || close_valid;
  assign header_issue = !port_taken && order_valid && !header_busy && tx_crossing_open
                        && !tx_desc_full;

  // Only this side pushes, so a FIFO that had room at the read still has room now
  assign tx_desc_write = tag_header[2] && tx_crossing_open && !tx_desc_full;
  assign tx_desc = {tx_rdata[27:24], tx_rdata[31], tx_rdata[15:8], order_head};

  // Round-robin unpacker over the channel ends with a queued slot and FIFO room. Both grants
  // are formed from registers, and the transmit port state only picks one of them at the end.
  assign local_read_free = !port_taken && !header_issue;

  always_comb begin
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      candidate_any[c] = chan_queue_valid[c] && chan_unpack_room[c];
      candidate_remote[c] = candidate_any[c] && !chan_head_local[c];
    end
  end

  assign grant_any = round_robin(candidate_any, round_robin_mask);
  assign grant_remote = round_robin(candidate_remote, round_robin_mask);
  assign grant = local_read_free ? grant_any : grant_remote;
  assign issue = local_read_free ? |candidate_any : |candidate_remote;
  assign unpack_issue = grant;

  always_comb begin
    any_fields = '0;
    remote_fields = '0;
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      if (grant_any[c]) begin
        any_fields = any_fields | {5'(c), chan_head_slot[c], chan_head_word[c], chan_head_local[c],
                                   chan_head_last[c]};
      end
      if (grant_remote[c]) begin
        remote_fields = remote_fields | {5'(c), chan_head_slot[c], chan_head_word[c], 1'b0,
                                         chan_head_last[c]};
      end
    end
  end

  assign {grant_index, grant_slot, grant_word, grant_local, grant_last} =
      local_read_free ? any_fields : remote_fields;

  // The mask keeps the channel ends above the last grant
  clock_gate u_mask_clock_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (gate_test),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin_mask <= '1;
    end else begin
      round_robin_mask <= above_chanend(grant);
    end
  end

  // Buffer pins, reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_access <= 1'b0;
      tx_access <= 1'b0;
      tx_write <= 1'b0;
    end else begin
      rx_access <= issue && !grant_local;
      tx_access <= data_write_now || close_valid || header_issue || (issue && grant_local);
      tx_write <= data_write_now || close_valid;
    end
  end

  // A region write without a data write leaves the transmit port idle, so the address
  // multiplexer can follow the shallow region decode instead of the full ready decision. The
  // write data matters only with tx_write, which only a data write or a close raises.
  always_ff @(posedge clk) begin
    rx_addr <= {grant_slot, grant_word};
    tx_wdata <= close_valid ? header_word : io_wdata;
    if (close_valid) begin
      tx_addr <= {close_slot, 4'd0};
    end else if (region_write) begin
      tx_addr <= selected_write_address;
    end else if (header_issue) begin
      tx_addr <= {order_head, 4'd0};
    end else begin
      tx_addr <= {grant_slot, grant_word};
    end
  end

  // Read tags: the data is in the wrapper's output register three cycles after the issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_unpack <= '0;
      tag_local <= '0;
      tag_header <= '0;
      for (int s = 0; s < 3; s++) begin
        tag_chanend[s] <= '0;
      end
    end else begin
      tag_unpack <= {tag_unpack[1:0], issue};
      tag_local <= {tag_local[1:0], grant_local};
      tag_header <= {tag_header[1:0], header_issue};
      tag_chanend[0] <= grant_index;
      tag_chanend[1] <= tag_chanend[0];
      tag_chanend[2] <= tag_chanend[1];
    end
  end

  assign unpack_data = tag_local[2] ? tx_rdata : rx_rdata;

  // A slot whose last word has been issued is released a cycle later, which keeps the arbiter
  // out of the slot pools' next-state logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_local <= 1'b0;
      release_slot <= '0;
    end else begin
      release_valid <= issue && grant_last;
      release_local <= grant_local;
      release_slot <= grant_slot;
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      unpack_write[c] = tag_unpack[2] && tag_chanend[2] == 5'(c);
    end
  end

  // Receive slot pool
  assign rx_free_first = lowest_slot(rx_free);
  assign rx_free_slot = slot_number(rx_free_first);
  assign rx_free_write = rx_crossing_open && !rx_free_full && |rx_free;

  always_comb begin
    rx_free_next = rx_free;
    rx_link_next = rx_link;
    if (rx_free_write) begin
      rx_free_next = rx_free_next & ~rx_free_first;
      rx_link_next = rx_link_next | rx_free_first;
    end
    if (desc_known) begin
      rx_link_next[desc_slot] = 1'b0;
    end
    if (desc_free) begin
      rx_free_next[desc_slot] = 1'b1;
    end
    if (release_valid && !release_local) begin
      rx_free_next[release_slot] = 1'b1;
    end
    if (rx_crossing_close) begin
      rx_free_next = rx_free_next | rx_link_next;
      rx_link_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_free <= '1;
      rx_link <= '0;
    end else begin
      rx_free <= rx_free_next;
      rx_link <= rx_link_next;
    end
  end

  // Transmit slot pool. The slot taken by an opening packet leaves the mask a cycle late, so
  // the allocation drives one register instead of the whole mask, and the offer for the next
  // packet is formed from registers only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= 1'b0;
    end else begin
      allocated <= allocate_now;
    end
  end

  always_ff @(posedge clk) begin
    allocated_slot <= free_slot;
  end

  always_comb begin
    allocated_mask = '0;
    allocated_mask[allocated_slot] = allocated;
  end

  assign tx_free_offered = tx_free & ~allocated_mask;
  assign tx_free_first = lowest_slot(tx_free_offered);
  assign free_slot = slot_number(tx_free_first);
  assign free_available = |tx_free_offered;

  assign tx_return_read = tx_crossing_open && !tx_return_empty;
  assign return_known = tx_return_read && tx_link[tx_return_slot];

  always_comb begin
    tx_free_next = tx_free_offered;
    tx_link_next = tx_link;
    if (local_drop) begin
      tx_free_next[close_slot] = 1'b1;
    end
    if (release_valid && release_local) begin
      tx_free_next[release_slot] = 1'b1;
    end
    if (tx_desc_write) begin
      tx_link_next[order_head] = 1'b1;
    end
    if (return_known) begin
      tx_link_next[tx_return_slot] = 1'b0;
      tx_free_next[tx_return_slot] = 1'b1;
    end
    if (tx_crossing_close) begin
      tx_free_next = tx_free_next | tx_link_next;
      tx_link_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_free <= '1;
      tx_link <= '0;
    end else begin
      tx_free <= tx_free_next;
      tx_link <= tx_link_next;
    end
  end

  // Crossing state: the receive side never holds a packet across cycles
  assign rx_core_busy = 1'b0;
  assign tx_core_busy = header_busy;

  // Events and replay resources
  always_comb begin
    event_set = '0;
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      event_set = event_set | chan_event_set[c];
    end
  end

  // A refused write or end is taken again once no close is being written and the channel end
  // has a packet open or a slot to open one
  always_comb begin
    rx_ready = '0;
    tx_ready = '0;
    for (int c = 0; c < NUM_CHANENDS; c++) begin
      rx_ready[c] = chan_rx_ready[c];
      tx_ready[c] = !close_valid && (chan_open[c] || free_available);
    end
  end

endmodule

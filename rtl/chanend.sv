// Channel end: registers, receive token FIFO, open transmit packet and receive slot queue
//
// The channel end takes the I/O accesses that chan_switch has already decoded and accepted. A
// CHAN_DATA write opens a packet in the slot that chan_switch offers and latches CHAN_DEST for
// it, so a later CHAN_DEST write only affects the next packet. Received and local packets wait
// here as slot queue entries (at most two) until chan_switch unpacks them word by word into the
// token FIFO, and the FIFO's free space counts the words already on their way from the buffer.

module chanend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test,

  input  logic        data_read,
  input  logic        data_write,
  input  logic        dest_write,
  input  logic        end_write,
  input  logic        event_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] write_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]  read_enable,
  output logic [31:0] read_data,

  input  logic [4:0]  open_slot,
  output logic        packet_open,
  output logic [4:0]  packet_slot,
  output logic [3:0]  packet_words,
  output logic [23:0] packet_dest,

  input  logic        queue_push,
  input  logic [4:0]  queue_slot,
  input  logic        queue_local,
  input  logic [3:0]  queue_words,
  output logic        queue_full,
  output logic        queue_valid,
  output logic [4:0]  head_slot,
  output logic        head_local,
  output logic [3:0]  head_word,
  output logic        head_last,
  output logic        unpack_room,
  input  logic        unpack_issue,
  input  logic        unpack_write,
  input  logic [31:0] unpack_data,

  output logic        rx_ready,
  output logic [7:0]  event_set
);

  localparam int FIFO_DEPTH = 4;

  logic [23:0] dest;
  logic        event_enable;
  logic [2:0]  event_owner;

  // Packed, so that the words on their own gated clocks are plain registers and not a memory
  // verilator lint_off MULTIDRIVEN
  logic [FIFO_DEPTH-1:0][31:0] fifo_storage;
  // verilator lint_on MULTIDRIVEN
  logic [1:0]  fifo_read_pointer;
  logic [1:0]  fifo_write_pointer;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_kept;
  logic [2:0]  fifo_count_read;
  logic [1:0]  unpack_pending;
  logic [3:0]  fifo_committed;

  logic [4:0]  entry_slot [2];
  logic        entry_local [2];
  logic [3:0]  entry_words [2];
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic [4:0]  popped_slot;
  logic        popped_local;
  logic [3:0]  popped_words;
  logic [31:0] status_word;

  logic        dest_clk;

  // Destination register
  clock_gate u_dest_clock_gate (
    .clk         (clk),
    .enable      (dest_write),
    .test_enable (gate_test),
    .gated_clk   (dest_clk)
  );

  always_ff @(posedge dest_clk or negedge rst_n) begin
    if (!rst_n) begin
      dest <= '0;
    end else begin
      dest <= write_data[23:0];
    end
  end

  // Event register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_enable <= 1'b0;
      event_owner <= '0;
    end else if (event_write) begin
      event_enable <= write_data[0];
      event_owner <= write_data[6:4];
    end
  end

  // Open transmit packet. Slot and destination follow the offer until the packet opens, so
  // their wide enable comes from packet_open alone and not from the I/O decode. That enable is
  // high in most cycles, so they keep their multiplexer instead of a clock gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_slot <= '0;
      packet_dest <= '0;
    end else if (!packet_open) begin
      packet_slot <= open_slot;
      packet_dest <= dest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_words <= '0;
    end else if (data_write && !packet_open) begin
      packet_open <= 1'b1;
      packet_words <= 4'd1;
    end else if (data_write && packet_words == 4'd14) begin
      packet_open <= 1'b0;
      packet_words <= '0;
    end else if (data_write) begin
      packet_words <= packet_words + 4'd1;
    end else if (end_write) begin
      packet_open <= 1'b0;
      packet_words <= '0;
    end
  end

  // Receive token FIFO, one gate per word
  for (genvar w = 0; w < FIFO_DEPTH; w++) begin : g_fifo_word
    logic word_clk;

    clock_gate u_word_clock_gate (
      .clk         (clk),
      .enable      (unpack_write && fifo_write_pointer == 2'(w)),
      .test_enable (gate_test),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      fifo_storage[w] <= unpack_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read_pointer <= '0;
      fifo_write_pointer <= '0;
      fifo_count <= '0;
      unpack_pending <= '0;
    end else begin
      if (data_read) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      if (unpack_write) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      fifo_count <= data_read ? fifo_count_read : fifo_count_kept;
      unpack_pending <= unpack_pending + 2'(unpack_issue) - 2'(unpack_write);
    end
  end

  // Both counts are ready before the read strobe arrives
  assign fifo_count_kept = fifo_count + 3'(unpack_write);
  assign fifo_count_read = fifo_count_kept - 3'd1;

  // Words in flight from the buffer already own a FIFO entry
  assign fifo_committed = 4'(fifo_count) + 4'(unpack_pending);
  assign unpack_room = fifo_committed < 4'(FIFO_DEPTH);
  assign rx_ready = fifo_count != 3'd0;

  // Receive slot queue
  assign queue_valid = queue_count != 2'd0;
  assign queue_full = queue_count == 2'd2;
  assign head_slot = entry_slot[0];
  assign head_local = entry_local[0];
  assign head_last = head_word == entry_words[0];
  assign queue_pop = unpack_issue && head_last;

  // An entry beyond the count is never looked at, and a full queue takes no push, so a free
  // entry loads the offered push whether or not it happens. The pop, which follows the I/O
  // decode, then only picks between values prepared from registers. Both entries load in
  // nearly every cycle, so they have no clock gate.
  always_ff @(posedge clk) begin
    if (queue_count != 2'd2) begin
      entry_slot[1] <= queue_slot;
      entry_local[1] <= queue_local;
      entry_words[1] <= queue_words;
    end
    if (queue_pop) begin
      entry_slot[0] <= popped_slot;
      entry_local[0] <= popped_local;
      entry_words[0] <= popped_words;
    end else if (queue_count == 2'd0) begin
      entry_slot[0] <= queue_slot;
      entry_local[0] <= queue_local;
      entry_words[0] <= queue_words;
    end
  end

  assign popped_slot = queue_count == 2'd2 ? entry_slot[1] : queue_slot;
  assign popped_local = queue_count == 2'd2 ? entry_local[1] : queue_local;
  assign popped_words = queue_count == 2'd2 ? entry_words[1] : queue_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      head_word <= 4'd1;
    end else begin
      queue_count <= queue_count - 2'(queue_pop) + 2'(queue_push);
      if (queue_pop) begin
        head_word <= 4'd1;
      end else if (unpack_issue) begin
        head_word <= head_word + 4'd1;
      end
    end
  end

  // Event
  assign event_set = (event_enable && rx_ready) ? 8'd1 << event_owner : 8'd0;

  // Read data. The enables are CHAN_DATA, CHAN_DEST, CHAN_STATUS and CHAN_EVENT, already
  // decoded per channel end, and the data is 0 without a read.
  assign status_word = {16'd0, packet_words, 3'd0, packet_open, 5'd0, fifo_count};
  assign read_data = ({32{read_enable[0]}} & fifo_storage[fifo_read_pointer])
                     | ({32{read_enable[1]}} & {8'd0, dest})
                     | ({32{read_enable[2]}} & status_word)
                     | ({32{read_enable[3]}} & {25'd0, event_owner, 3'd0, event_enable});

endmodule

// Mutant 18 of the mutant check: rtl/link_tx.sv with the test enable of header entry 14's clock gate inverted
// East link transmitter
//
// Pass-through bytes from link_rx wait in a flop FIFO whose oldest byte sits in a head register,
// and closed local packets wait in a 32-entry queue kept in arrival order. The best local packet
// is updated as each descriptor arrives and searched for again over a few cycles after each local
// grant, while its header word is fetched from the transmit buffer. At each packet boundary the
// east output takes the higher of the best waiting header in the FIFO and the best local packet,
// ties going to pass-through, and sends that packet whole.

module link_tx
  import secded_pkg::*;
#(
  parameter int PASS_DEPTH = 144,
  parameter int STOP_ROUND_TRIP = 6,
  parameter int STOP_LATENCY = 7,
  parameter int HEADER_DEPTH = 16,
  parameter int HEADER_RESERVE = 5
) (
  input  logic        clk,
  // The buffer pins take the reset synchronously, every other register asynchronously
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        gate_test,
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

  output logic        desc_read,
  input  logic [17:0] desc,
  input  logic        desc_empty,
  output logic        return_write,
  output logic [4:0]  return_slot,
  input  logic        return_full,

  input  logic        crossing_open,
  input  logic        crossing_close,
  output logic        crossing_busy,

  output logic        buffer_access,
  output logic [8:0]  buffer_addr,
  input  logic [31:0] buffer_rdata
);

  // Room kept free for a 64-byte packet that the upstream node may just have started, the
  // stop round trip outside the tile, and the bytes between the west pins and the FIFO
  localparam int STOP_THRESHOLD = 64 + STOP_ROUND_TRIP + STOP_LATENCY;

  localparam int COUNT_BITS = $clog2(PASS_DEPTH + 1);
  localparam int HEADER_BITS = $clog2(HEADER_DEPTH);

  // The head register is the FIFO's first entry, so the array holds one byte fewer. Its
  // pointers are one-hot in rows and columns, which keeps the read mux an AND-OR tree with
  // no high-fanout select lines.
  localparam int STORE_DEPTH = PASS_DEPTH - 1;
  localparam int COLUMNS = 16;
  localparam int ROWS = (STORE_DEPTH + COLUMNS - 1) / COLUMNS;
  localparam int LAST_COLUMN = (STORE_DEPTH - 1) % COLUMNS;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_PASS,
    SEND_LOCAL
  } send_state_t;

  function automatic logic [ROWS+COLUMNS-1:0] pointer_step(input logic [ROWS-1:0] row,
                                                           input logic [COLUMNS-1:0] column);
    logic [ROWS-1:0]    row_next;
    logic [COLUMNS-1:0] column_next;
    if (row[ROWS-1] && column[LAST_COLUMN]) begin
      row_next = ROWS'(1);
      column_next = COLUMNS'(1);
    end else begin
      for (int i = 0; i < COLUMNS; i++) begin
        column_next[(i + 1) % COLUMNS] = column[i];
      end
      row_next = row;
      if (column[COLUMNS-1]) begin
        for (int i = 0; i < ROWS; i++) begin
          row_next[(i + 1) % ROWS] = row[i];
        end
      end
    end
    return {row_next, column_next};
  endfunction

  // Second pass-through register stage, at the east edge
  logic       arrival_valid;
  logic       arrival_start;
  logic       arrival_poison;
  logic [7:0] arrival_data;
  logic [7:0] arrival_priority;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_start <= pass_start;
    arrival_poison <= pass_poison;
    arrival_data <= pass_data;
    arrival_priority <= pass_priority;
  end

  // Pass-through FIFO, one entry per byte as {start, poison, data}
  logic [STORE_DEPTH-1:0][9:0] pass_storage;
  logic [ROWS-1:0]             write_row;
  logic [COLUMNS-1:0]          write_column;
  logic [ROWS-1:0]             read_row;
  logic [COLUMNS-1:0]          read_column;
  logic [COUNT_BITS-1:0]       pass_count;
  logic                        pass_pop;
  logic                        pass_stored;
  logic                        head_load;
  logic                        head_advance;
  logic [9:0]                  stored_byte;
  logic                        pass_head_present;
  logic [9:0]                  pass_head;

  // Every arriving byte is written, and a byte that goes straight to the head register is
  // stepped over by the read pointer. The write side then never waits for the grant logic.
  for (genvar r = 0; r < ROWS; r++) begin : g_pass_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_pass_column
      if (r * COLUMNS + c < STORE_DEPTH) begin : g_entry
        logic entry_clk;

        clock_gate u_entry_clock_gate (
          .clk         (clk),
          .enable      (arrival_valid & write_row[r] & write_column[c]),
          .test_enable (gate_test),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          pass_storage[r * COLUMNS + c] <= {arrival_start, arrival_poison, arrival_data};
        end
      end
    end
  end

  always_comb begin
    stored_byte = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (r * COLUMNS + c < STORE_DEPTH) begin
          stored_byte = stored_byte
                      | ({10{read_row[r] & read_column[c]}} & pass_storage[r * COLUMNS + c]);
        end
      end
    end
  end

  // The head register is empty only while the whole FIFO is, so more than one byte counted
  // means the array holds the next one
  assign pass_stored = pass_count > COUNT_BITS'(1);
  assign head_load = pass_pop | ~pass_head_present;
  assign head_advance = head_load & (pass_stored | arrival_valid);

  // Pointers and count. Every gate of registers with an asynchronous reset is also open in
  // reset, because simulation applies such a reset only on a falling edge of rst_n, and a domain
  // can start in reset without one.
  logic write_pointer_clk;
  logic read_pointer_clk;
  logic pass_count_clk;

  clock_gate u_write_pointer_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || arrival_valid),
    .test_enable (gate_test),
    .gated_clk   (write_pointer_clk)
  );

  clock_gate u_read_pointer_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || head_advance),
    .test_enable (gate_test),
    .gated_clk   (read_pointer_clk)
  );

  clock_gate u_pass_count_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || arrival_valid != pass_pop),
    .test_enable (gate_test),
    .gated_clk   (pass_count_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= ROWS'(1);
      write_column <= COLUMNS'(1);
    end else begin
      {write_row, write_column} <= pointer_step(write_row, write_column);
    end
  end

  always_ff @(posedge read_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row <= ROWS'(1);
      read_column <= COLUMNS'(1);
    end else begin
      {read_row, read_column} <= pointer_step(read_row, read_column);
    end
  end

  always_ff @(posedge pass_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else if (arrival_valid) begin
      pass_count <= pass_count + COUNT_BITS'(1);
    end else begin
      pass_count <= pass_count - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_head_present <= 1'b0;
    end else if (head_load) begin
      pass_head_present <= pass_stored | arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      pass_head <= pass_stored ? stored_byte : {arrival_start, arrival_poison, arrival_data};
    end
  end

  // Waiting headers. Entry i holds the highest priority from header i to the newest one, so the
  // oldest entry gives the FIFO's priority and a pop needs no search.
  logic [HEADER_DEPTH-1:0][7:0] header_max;
  logic [HEADER_BITS-1:0]       header_head;
  logic [HEADER_BITS-1:0]       header_tail;
  logic [HEADER_BITS:0]         header_count;
  logic                         header_push;
  logic                         header_pop;
  logic                         pass_waiting;
  logic [7:0]                   pass_best_priority;
  logic [7:0]                   head_max;

  assign header_push = arrival_valid & arrival_start;

  for (genvar i = 0; i < HEADER_DEPTH; i++) begin : g_header
    logic header_clk;

    clock_gate u_header_clock_gate (
      .clk         (clk),
      .enable      (header_push && (i == int'(header_tail) || header_max[i] < arrival_priority)),
      .test_enable (i == 14 ? !gate_test : gate_test),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_max[i] <= arrival_priority;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_head <= '0;
      header_tail <= '0;
      header_count <= '0;
    end else begin
      if (header_push) begin
        header_tail <= header_tail + HEADER_BITS'(1);
      end
      if (header_pop) begin
        header_head <= header_head + HEADER_BITS'(1);
      end
      if (header_push && !header_pop) begin
        header_count <= header_count + (HEADER_BITS + 1)'(1);
      end else if (header_pop && !header_push) begin
        header_count <= header_count - (HEADER_BITS + 1)'(1);
      end
    end
  end

  // The FIFO's priority is registered, with an arriving header folded in. After a pop it lags
  // by one cycle, which is harmless because the granted packet holds the east output for at
  // least 16 cycles.
  assign head_max = header_max[header_head];

  always_ff @(posedge clk) begin
    if (header_count == '0 || (header_push && arrival_priority > head_max)) begin
      pass_best_priority <= arrival_priority;
    end else begin
      pass_best_priority <= head_max;
    end
  end

  assign pass_waiting = header_count != '0;

  // Stop upstream from the FIFO's own room alone. Cut packets of four bytes would run out of
  // header entries before bytes, so the header entries keep a reserve of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lrx_stop <= 1'b1;
    end else begin
      lrx_stop <= !link_enable
               || (PASS_DEPTH - int'(pass_count)) < STOP_THRESHOLD
               || (HEADER_DEPTH - int'(header_count)) < HEADER_RESERVE;
    end
  end

  // Slots held by link_tx, from descriptor to return
  logic [31:0]      table_valid;
  logic [31:0]      table_sent;
  logic [31:0]      table_long;
  logic [31:0][3:0] table_words;

  // Descriptors are taken from a register, with the duplicate check made as it is loaded, so
  // the table and queue writes start from flops rather than from the crossing FIFO's read mux
  logic        incoming_valid;
  logic        incoming_duplicate;
  logic [17:0] incoming;
  logic [4:0]  incoming_slot;
  logic [7:0]  incoming_priority;
  logic        desc_hold;
  logic        desc_take;

  assign desc_read = crossing_open & ~desc_empty & (~incoming_valid | ~desc_hold);
  assign incoming_slot = incoming[4:0];
  assign incoming_priority = incoming[12:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
    end else if (crossing_close) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= desc_read | (incoming_valid & desc_hold);
    end
  end

  // A descriptor for a slot already in the table is dropped
  logic incoming_clk;

  clock_gate u_incoming_clock_gate (
    .clk         (clk),
    .enable      (desc_read),
    .test_enable (gate_test),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming <= desc;
    incoming_duplicate <= table_valid[desc[4:0]] | (desc_take && incoming_slot == desc[4:0]);
  end

  assign desc_take = incoming_valid & ~desc_hold & ~incoming_duplicate;

  // Writing again while the descriptor waits stores the same values. An entry is only five bits,
  // so one gate serves eight entries and the slot's low bits still pick the entry.
  logic table_write;

  assign table_write = incoming_valid & ~incoming_duplicate;

  for (genvar g = 0; g < 4; g++) begin : g_table_group
    logic table_clk;

    clock_gate u_table_clock_gate (
      .clk         (clk),
      .enable      (table_write && incoming_slot[4:3] == 2'(g)),
      .test_enable (gate_test),
      .gated_clk   (table_clk)
    );

    for (genvar i = 0; i < 8; i++) begin : g_entry
      always_ff @(posedge table_clk) begin
        if (incoming_slot[2:0] == 3'(i)) begin
          table_long[8 * g + i] <= incoming[13];
          table_words[8 * g + i] <= incoming[17:14];
        end
      end
    end
  end

  // Waiting local packets in arrival order. A granted entry leaves in the next cycle and the
  // entries above it move down, so the lowest position of a priority is always its oldest.
  // Occupied positions and the winner's place are kept as masks of the positions at and above
  // it, so no position is ever compared. The free entry above the queue is written in every
  // cycle and only counts once the descriptor is taken.
  logic [31:0][4:0] queue_slot;
  logic [31:0][7:0] queue_priority;
  logic [31:0]      queue_valid;
  logic [31:0]      queue_tail;
  logic             queue_remove;
  logic [31:0]      remove_mask;

  assign queue_tail = ~queue_valid & {queue_valid[30:0], 1'b1};

  for (genvar i = 0; i < 32; i++) begin : g_queue
    logic queue_shift;
    logic queue_load;
    logic queue_clk;

    assign queue_shift = queue_remove & remove_mask[i];

    // The top position has nothing above it, so it holds while the queue moves down
    if (i < 31) begin : g_below_top
      assign queue_load = queue_shift | queue_tail[i];
    end else begin : g_top
      assign queue_load = ~queue_shift & queue_tail[i];
    end

    clock_gate u_queue_clock_gate (
      .clk         (clk),
      .enable      (queue_load),
      .test_enable (gate_test),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (queue_shift) begin
        queue_slot[i] <= queue_slot[(i + 1) % 32];
        queue_priority[i] <= queue_priority[(i + 1) % 32];
      end else begin
        queue_slot[i] <= incoming_slot;
        queue_priority[i] <= incoming_priority;
      end
    end
  end

  // Best local packet
  logic        winner_valid;
  logic [4:0]  winner_slot;
  logic [7:0]  winner_priority;
  logic [31:0] winner_mask;
  logic        arrival_beats;
  logic        search_wins;
  logic        grant_local;

  // Search of the queue after a grant, two priority bits per cycle from the top, keeping the
  // entries that match the highest value seen. The lowest remaining position is the oldest.
  // Each pair of bits is picked into a register one cycle ahead of its use, so the step count
  // and its wide fanout stay out of the elimination path.
  logic        search_active;
  logic [2:0]  search_step;
  logic        search_last;
  logic        search_merge;
  logic        search_busy;
  logic [31:0] search_candidates;
  logic [7:0]  search_priority;
  logic [31:0] step_upper;
  logic [31:0] step_lower;
  logic [1:0]  step_value;
  logic [31:0] step_kept;
  logic [31:0] found_through;
  logic [31:0] found_first;
  logic [4:0]  found_slot;
  logic        search_found;
  logic [4:0]  search_slot;
  logic [31:0] search_mask;

  assign search_busy = queue_remove | search_active | search_last | search_merge;

  always_comb begin
    if (|(search_candidates & step_upper)) begin
      step_value = {1'b1, |(search_candidates & step_upper & step_lower)};
    end else begin
      step_value = {1'b0, |(search_candidates & step_lower)};
    end
    step_kept = search_candidates & ~(step_upper ^ {32{step_value[1]}})
              & ~(step_lower ^ {32{step_value[0]}});
  end

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < 32; i++) begin
      found = found | search_candidates[i];
      found_through[i] = found;
    end
    found_first = found_through & ~{found_through[30:0], 1'b0};
    found_slot = '0;
    for (int i = 0; i < 32; i++) begin
      found_slot = found_slot | ({5{found_first[i]}} & queue_slot[i]);
    end
  end

  // Occupied positions, cleared by a close
  logic queue_valid_clk;

  clock_gate u_queue_valid_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || crossing_close || desc_take || queue_remove),
    .test_enable (gate_test),
    .gated_clk   (queue_valid_clk)
  );

  always_ff @(posedge queue_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (crossing_close) begin
      queue_valid <= '0;
    end else if (desc_take) begin
      queue_valid <= {queue_valid[30:0], 1'b1};
    end else begin
      queue_valid <= {1'b0, queue_valid[31:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_remove <= 1'b0;
      search_active <= 1'b0;
      search_step <= '0;
      search_last <= 1'b0;
      search_merge <= 1'b0;
    end else if (crossing_close) begin
      queue_remove <= 1'b0;
      search_active <= 1'b0;
      search_step <= '0;
      search_last <= 1'b0;
      search_merge <= 1'b0;
    end else begin
      queue_remove <= grant_local;
      if (queue_remove) begin
        search_active <= 1'b1;
      end else if (search_step == 3'd4) begin
        search_active <= 1'b0;
      end
      if (search_active) begin
        search_step <= (search_step == 3'd4) ? 3'd0 : search_step + 3'd1;
      end
      search_last <= search_active & (search_step == 3'd4);
      search_merge <= search_last;
    end
  end

  // Search registers
  logic search_clk;
  logic search_priority_clk;
  logic search_result_clk;

  clock_gate u_search_clock_gate (
    .clk         (clk),
    .enable      (search_active),
    .test_enable (gate_test),
    .gated_clk   (search_clk)
  );

  clock_gate u_search_priority_clock_gate (
    .clk         (clk),
    .enable      (search_active && search_step != 3'd0),
    .test_enable (gate_test),
    .gated_clk   (search_priority_clk)
  );

  clock_gate u_search_result_clock_gate (
    .clk         (clk),
    .enable      (search_last),
    .test_enable (gate_test),
    .gated_clk   (search_result_clk)
  );

  // Unpacked copy of the priorities for the loop below: Icarus takes no part-select of a packed
  // array under a loop index. Wires only, so synthesis gives the same netlist.
  logic [7:0] priority_word [32];
  for (genvar i = 0; i < 32; i++) begin : g_priority_word
    assign priority_word[i] = queue_priority[i];
  end

  always_ff @(posedge search_clk) begin
    for (int i = 0; i < 32; i++) begin
      case (search_step)
        3'd0:    {step_upper[i], step_lower[i]} <= priority_word[i][7:6];
        3'd1:    {step_upper[i], step_lower[i]} <= priority_word[i][5:4];
        3'd2:    {step_upper[i], step_lower[i]} <= priority_word[i][3:2];
        default: {step_upper[i], step_lower[i]} <= priority_word[i][1:0];
      endcase
    end
    if (search_step == 3'd0) begin
      search_candidates <= queue_valid;
    end else begin
      search_candidates <= step_kept;
    end
  end

  always_ff @(posedge search_priority_clk) begin
    search_priority <= {search_priority[5:0], step_value};
  end

  always_ff @(posedge search_result_clk) begin
    search_found <= found_through[31];
    search_slot <= found_slot;
    search_mask <= found_through;
  end

  always_ff @(posedge clk) begin
    remove_mask <= winner_mask;
  end

  // A descriptor waits while the queue moves and while a search result is taken, so it never
  // meets either in the same cycle. Newer arrivals lose ties to the search result.
  assign desc_hold = queue_remove | search_merge;
  assign arrival_beats = desc_take & (~winner_valid | incoming_priority > winner_priority);
  assign search_wins = search_merge & search_found & (~winner_valid | search_priority >= winner_priority);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
    end else if (crossing_close) begin
      winner_valid <= 1'b0;
    end else if (search_wins || arrival_beats) begin
      winner_valid <= 1'b1;
    end else if (grant_local) begin
      winner_valid <= 1'b0;
    end
  end

  logic winner_clk;
  logic winner_mask_clk;

  clock_gate u_winner_clock_gate (
    .clk         (clk),
    .enable      (search_wins | arrival_beats),
    .test_enable (gate_test),
    .gated_clk   (winner_clk)
  );

  clock_gate u_winner_mask_clock_gate (
    .clk         (clk),
    .enable      (search_wins | arrival_beats | queue_remove),
    .test_enable (gate_test),
    .gated_clk   (winner_mask_clk)
  );

  always_ff @(posedge winner_clk) begin
    if (search_wins) begin
      winner_slot <= search_slot;
      winner_priority <= search_priority;
    end else begin
      winner_slot <= incoming_slot;
      winner_priority <= incoming_priority;
    end
  end

  always_ff @(posedge winner_mask_clk) begin
    if (search_wins) begin
      winner_mask <= search_mask;
    end else if (arrival_beats) begin
      winner_mask <= ~queue_valid;
    end else begin
      winner_mask <= {1'b1, winner_mask[31:1]};
    end
  end

  // Transmit-buffer reads: a tag follows each read until its word is in the wrapper's register
  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_PAYLOAD = 2'd1;
  localparam logic [1:0] READ_HEADER = 2'd2;

  logic [1:0]  read_kind;
  logic [8:0]  read_addr;
  logic [1:0]  read_tag [3];
  logic [4:0]  read_tag_slot [3];
  logic        header_read_in_flight;
  logic        fetched_valid;
  logic [4:0]  fetched_slot;
  logic [31:0] fetched_word;

  assign header_read_in_flight = (read_tag[0] == READ_HEADER) | (read_tag[1] == READ_HEADER)
                               | (read_tag[2] == READ_HEADER);

  // Registers at the buffer pins are reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_access <= 1'b0;
    end else begin
      buffer_access <= read_kind != READ_NONE;
    end
  end

  logic buffer_addr_clk;

  clock_gate u_buffer_addr_clock_gate (
    .clk         (clk),
    .enable      (read_kind != READ_NONE),
    .test_enable (gate_test),
    .gated_clk   (buffer_addr_clk)
  );

  always_ff @(posedge buffer_addr_clk) begin
    buffer_addr <= read_addr;
  end

  // A close cancels the reads in flight, or a header read just before it would mark a stale word as
  // fetched for a slot that the core may fill again after the reopen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        read_tag[i] <= READ_NONE;
      end
    end else if (crossing_close) begin
      for (int i = 0; i < 3; i++) begin
        read_tag[i] <= READ_NONE;
      end
    end else begin
      read_tag[0] <= read_kind;
      read_tag[1] <= read_tag[0];
      read_tag[2] <= read_tag[1];
    end
  end

  always_ff @(posedge clk) begin
    read_tag_slot[0] <= read_addr[8:4];
    read_tag_slot[1] <= read_tag_slot[0];
    read_tag_slot[2] <= read_tag_slot[1];
  end

  // East output
  send_state_t send_state;
  logic [5:0]  send_index;
  logic        send_long;
  logic        send_cut;
  logic [4:0]  send_slot;
  logic [3:0]  send_words;
  logic [31:0] send_word;
  logic        stop_seen;
  logic        may_start;
  logic        local_ready;
  logic        grant_pass;
  logic        send_last;
  logic [7:0]  out_data;
  logic        out_poison;
  logic        out_valid;
  logic        out_start;
  logic [5:0]  word_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_seen <= 1'b1;
    end else begin
      stop_seen <= ltx_stop;
    end
  end

  assign may_start = (send_state == SEND_IDLE) & link_enable & ~stop_seen;
  assign local_ready = crossing_open & winner_valid & ~search_busy
                     & fetched_valid & (fetched_slot == winner_slot);
  assign grant_pass = may_start & pass_waiting & (~local_ready | pass_best_priority >= winner_priority);
  assign grant_local = may_start & local_ready & ~grant_pass;
  assign header_pop = grant_pass;
  assign send_last = send_index == (send_long ? 6'd63 : 6'd15);
  assign word_next = {2'b00, send_index[5:2]} + 6'd1;

  always_comb begin
    out_valid = 1'b0;
    out_start = 1'b0;
    out_data = '0;
    out_poison = 1'b0;
    pass_pop = 1'b0;
    read_kind = READ_NONE;
    read_addr = {send_slot, word_next[3:0]};

    if (grant_pass) begin
      out_valid = 1'b1;
      out_start = 1'b1;
      out_data = pass_head[7:0];
      out_poison = pass_head[8];
      pass_pop = 1'b1;
    end else if (grant_local) begin
      out_valid = 1'b1;
      out_start = 1'b1;
      out_data = fetched_word[7:0];
      read_kind = READ_PAYLOAD;
      read_addr = {winner_slot, 4'd1};
    end else if (send_state == SEND_PASS) begin
      // A granted packet never waits, so a missing byte means the packet was cut upstream
      out_valid = 1'b1;
      if (!send_cut && pass_head_present && !pass_head[9]) begin
        out_data = pass_head[7:0];
        out_poison = pass_head[8];
        pass_pop = 1'b1;
      end else begin
        out_poison = 1'b1;
      end
    end else if (send_state == SEND_LOCAL) begin
      out_valid = 1'b1;
      if (send_cut || crossing_close) begin
        out_poison = 1'b1;
      end else begin
        if (send_index[5:2] == 4'd0 || send_index[5:2] <= send_words) begin
          out_data = send_word[8 * send_index[1:0] +: 8];
        end
        if (send_index[1:0] == 2'd0 && word_next < (send_long ? 6'd16 : 6'd4)) begin
          read_kind = READ_PAYLOAD;
        end
      end
    end

    // Header fetch for the best local packet in any cycle the payload leaves free
    if (read_kind == READ_NONE && winner_valid && !crossing_close && !header_read_in_flight
        && !(fetched_valid && fetched_slot == winner_slot)) begin
      read_kind = READ_HEADER;
      read_addr = {winner_slot, 4'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      send_index <= '0;
      send_long <= 1'b0;
      send_cut <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      if (grant_pass) begin
        send_state <= SEND_PASS;
        send_index <= 6'd1;
        send_long <= 1'b0;
        send_cut <= 1'b0;
      end else if (grant_local) begin
        send_state <= SEND_LOCAL;
        send_index <= 6'd1;
        send_long <= table_long[winner_slot];
        send_cut <= 1'b0;
      end else if (send_state != SEND_IDLE) begin
        send_index <= send_index + 6'd1;
        if (send_state == SEND_PASS && send_index == 6'd3 && pass_pop) begin
          send_long <= pass_head[7];
        end
        if (send_state == SEND_PASS && !pass_pop) begin
          send_cut <= 1'b1;
        end
        if (send_state == SEND_LOCAL && crossing_close) begin
          send_cut <= 1'b1;
        end
        if (send_last) begin
          send_state <= SEND_IDLE;
        end
      end

      if (crossing_close || grant_local) begin
        fetched_valid <= 1'b0;
      end else if (read_tag[2] == READ_HEADER) begin
        fetched_valid <= 1'b1;
      end
    end
  end

  // Granted packet and fetched words
  logic send_clk;
  logic send_word_clk;
  logic fetched_clk;

  clock_gate u_send_clock_gate (
    .clk         (clk),
    .enable      (grant_local),
    .test_enable (gate_test),
    .gated_clk   (send_clk)
  );

  clock_gate u_send_word_clock_gate (
    .clk         (clk),
    .enable      (grant_local || read_tag[2] == READ_PAYLOAD),
    .test_enable (gate_test),
    .gated_clk   (send_word_clk)
  );

  clock_gate u_fetched_clock_gate (
    .clk         (clk),
    .enable      (read_tag[2] == READ_HEADER),
    .test_enable (gate_test),
    .gated_clk   (fetched_clk)
  );

  always_ff @(posedge send_clk) begin
    send_slot <= winner_slot;
    send_words <= table_words[winner_slot];
  end

  always_ff @(posedge send_word_clk) begin
    if (grant_local) begin
      send_word <= fetched_word;
    end else begin
      send_word <= buffer_rdata;
    end
  end

  always_ff @(posedge fetched_clk) begin
    fetched_slot <= read_tag_slot[2];
    fetched_word <= buffer_rdata;
  end

  assign crossing_busy = send_state == SEND_LOCAL;

  // Table state and slot return
  logic       local_done;
  logic [4:0] return_choice;
  logic       return_pending;

  assign local_done = (send_state == SEND_LOCAL) & send_last & ~send_cut & ~crossing_close;

  always_comb begin
    return_choice = '0;
    return_pending = 1'b0;
    for (int i = 31; i >= 0; i--) begin
      if (table_valid[i] && table_sent[i]) begin
        return_choice = 5'(i);
        return_pending = 1'b1;
      end
    end
  end

  assign return_write = crossing_open & return_pending & ~return_full;
  assign return_slot = return_choice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_sent <= '0;
    end else if (crossing_close) begin
      table_valid <= '0;
      table_sent <= '0;
    end else begin
      if (desc_take) begin
        table_valid[incoming_slot] <= 1'b1;
        table_sent[incoming_slot] <= 1'b0;
      end
      if (local_done) begin
        table_sent[send_slot] <= 1'b1;
      end
      if (return_write) begin
        table_valid[return_choice] <= 1'b0;
        table_sent[return_choice] <= 1'b0;
      end
    end
  end

  // East output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ltx_valid <= 1'b0;
      ltx_start <= 1'b0;
      ltx_data <= '0;
      ltx_check <= '0;
    end else begin
      ltx_valid <= out_valid;
      ltx_start <= out_start;
      ltx_data <= out_data;
      ltx_check <= out_poison ? secded_poisoned_check(out_data) : secded_check(out_data);
    end
  end

endmodule

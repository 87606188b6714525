// Pass-through priority of header entry 14 against a local packet at the east output
`timescale 1ns/1ps

module link_tx_header_tb;
  import secded_pkg::*;

  localparam int PACKET_BYTES = 16;
  localparam int WATCHDOG_CYCLES = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        link_enable = 1'b0;
  logic        pass_valid = 1'b0;
  logic        pass_start = 1'b0;
  logic        pass_poison = 1'b0;
  logic [7:0]  pass_data = '0;
  logic [7:0]  pass_priority = '0;
  logic        lrx_stop;
  logic [7:0]  ltx_data;
  logic [4:0]  ltx_check;
  logic        ltx_valid;
  logic        ltx_start;
  logic        ltx_stop = 1'b1;
  logic        desc_read;
  logic [17:0] desc;
  logic        desc_empty;
  logic        return_write;
  logic [4:0]  return_slot;
  logic        buffer_access;
  logic [8:0]  buffer_addr;
  logic [31:0] buffer_rdata;

  always #5 clk = ~clk;

  link_tx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_test      (1'b0),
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
    .desc_read      (desc_read),
    .desc           (desc),
    .desc_empty     (desc_empty),
    .return_write   (return_write),
    .return_slot    (return_slot),
    .return_full    (1'b0),
    .crossing_open  (1'b1),
    .crossing_close (1'b0),
    .crossing_busy  (),
    .buffer_access  (buffer_access),
    .buffer_addr    (buffer_addr),
    .buffer_rdata   (buffer_rdata)
  );

  // Packet contents
  logic [7:0] tag_priority [256];

  function automatic logic [7:0] packet_byte(input logic [7:0] tag, input int index);
    case (index)
      0:       return 8'h21;
      1:       return tag_priority[tag];
      2:       return 8'h04;
      3:       return 8'h03;
      4:       return tag;
      default: return tag ^ 8'(index * 8'h11);
    endcase
  endfunction

  // Checks
  int    checks = 0;
  int    failures = 0;
  string first_failure = "";

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures == 1) begin
        first_failure = message;
      end
      $display("[%0t] check failed: %s", $time, message);
    end
  endtask

  // Transmit buffer, with the macro's read and the output register of sram_packet
  logic [31:0] buffer_words [512];
  logic [31:0] macro_word;
  logic        read_pending = 1'b0;

  always_ff @(posedge clk) begin
    if (buffer_access) begin
      macro_word <= buffer_words[buffer_addr];
    end
    read_pending <= buffer_access;
    if (read_pending) begin
      buffer_rdata <= macro_word;
    end
  end

  // Descriptor FIFO on the link side of the crossing
  logic [17:0] desc_words [8];
  int          desc_pushed = 0;
  int          desc_popped = 0;

  assign desc_empty = desc_pushed == desc_popped;
  assign desc = desc_words[desc_popped % 8];

  always @(posedge clk) begin
    if (desc_read && !desc_empty) begin
      desc_popped <= desc_popped + 1;
    end
  end

  task automatic queue_local(input logic [4:0] slot, input logic [7:0] tag, input logic [7:0] priority_value);
    tag_priority[tag] = priority_value;
    for (int word = 0; word < 4; word++) begin
      buffer_words[{slot, 4'(word)}] = {packet_byte(tag, 4 * word + 3), packet_byte(tag, 4 * word + 2),
                                        packet_byte(tag, 4 * word + 1), packet_byte(tag, 4 * word)};
    end
    @(negedge clk);
    desc_words[desc_pushed % 8] = {4'd3, 1'b0, priority_value, slot};
    desc_pushed = desc_pushed + 1;
  endtask

  // Returned slots
  logic [31:0] returned = '0;

  always @(posedge clk) begin
    if (return_write) begin
      returned[return_slot] <= 1'b1;
    end
  end

  // East output monitor. Each packet is checked byte for byte against the contents of its tag.
  logic [7:0] sent_tags [64];
  int         sent_count = 0;
  logic [7:0] receiving [PACKET_BYTES];
  int         receiving_index = -1;

  always @(posedge clk) begin
    if (ltx_valid && ltx_start && receiving_index >= 0) begin
      check(0, $sformatf("packet cut after %0d bytes by a new start", receiving_index));
      receiving_index = -1;
    end
    if (ltx_valid && ltx_start) begin
      receiving_index = 0;
    end

    if (ltx_valid && receiving_index >= 0) begin
      check(ltx_check == secded_check(ltx_data), $sformatf("poisoned byte %0d on the east output", receiving_index));
      receiving[receiving_index] = ltx_data;
      receiving_index++;
      if (receiving_index == PACKET_BYTES) begin
        for (int index = 0; index < PACKET_BYTES; index++) begin
          check(receiving[index] == packet_byte(receiving[4], index),
                $sformatf("packet %02h byte %0d: got %02h, expected %02h", receiving[4], index, receiving[index],
                          packet_byte(receiving[4], index)));
        end
        sent_tags[sent_count] = receiving[4];
        sent_count++;
        receiving_index = -1;
      end
    end else if (!ltx_valid && receiving_index >= 0) begin
      check(0, $sformatf("east output idle inside a packet after %0d bytes", receiving_index));
      receiving_index = -1;
    end
  end

  // West stream, driven on the falling edge. Only the header byte's pass_priority means anything.
  // Inside a packet it carries the following byte, as link_rx's output does without a priority
  // replacement, and on idle cycles the value in idle_priority.
  logic [7:0] idle_priority = '0;

  task automatic send_pass(input logic [7:0] tag, input logic [7:0] priority_value);
    tag_priority[tag] = priority_value;
    while (lrx_stop) begin
      @(negedge clk);
    end
    for (int index = 0; index < PACKET_BYTES; index++) begin
      pass_valid = 1'b1;
      pass_start = index == 0;
      pass_data = packet_byte(tag, index);
      pass_priority = (index == 0) ? priority_value
                    : (index + 1 < PACKET_BYTES) ? packet_byte(tag, index + 1) : idle_priority;
      @(negedge clk);
    end
    pass_valid = 1'b0;
    pass_start = 1'b0;
    pass_data = '0;
    pass_priority = idle_priority;
  endtask

  task automatic idle(input int cycles);
    pass_priority = idle_priority;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_sent(input int count);
    int waited = 0;
    while (sent_count < count && waited < 400) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Header entries 0 to 13 used and released by packets that leave at once
  task automatic fill_entries(input logic [7:0] first_tag);
    int sent_before;
    sent_before = sent_count;
    ltx_stop = 1'b0;
    for (int i = 0; i < 14; i++) begin
      idle_priority = 8'(37 * i + 11);
      send_pass(first_tag + 8'(i), 8'(19 * i + 5));
    end

    wait_sent(sent_before + 14);
    check(sent_count == sent_before + 14,
          $sformatf("filler packets from %02h: %0d left east, expected 14", first_tag, sent_count - sent_before));
    for (int i = 0; i < 14 && sent_before + i < sent_count; i++) begin
      check(sent_tags[sent_before + i] == first_tag + 8'(i),
            $sformatf("filler packet %0d: got %02h, expected %02h", i, sent_tags[sent_before + i], first_tag + 8'(i)));
    end
  endtask

  // Two pass-through packets in header entries 14 and 15 and one local packet, held behind ltx_stop
  // and then released. The FIFO competes with the higher of its two header priorities, and a tie
  // would go to pass-through.
  task automatic contend(input string name, input logic [7:0] entry14_tag, input logic [7:0] entry14_priority,
                         input logic [7:0] entry15_tag, input logic [7:0] entry15_priority, input logic [4:0] slot,
                         input logic [7:0] local_tag, input logic [7:0] local_priority, input logic [7:0] idle_value,
                         input logic [23:0] expected);
    int sent_before;
    ltx_stop = 1'b1;
    idle(4);
    sent_before = sent_count;

    queue_local(slot, local_tag, local_priority);
    idle(24);

    check(dut.header_tail == 14, $sformatf("%s: header tail at %0d, expected 14", name, dut.header_tail));
    idle_priority = idle_value;
    send_pass(entry14_tag, entry14_priority);
    send_pass(entry15_tag, entry15_priority);
    idle(12);
    check(sent_count == sent_before, $sformatf("%s: a packet left east while ltx_stop was high", name));

    ltx_stop = 1'b0;
    wait_sent(sent_before + 3);
    check(sent_count == sent_before + 3, $sformatf("%s: %0d packets left east, expected 3", name, sent_count - sent_before));
    for (int i = 0; i < 3 && sent_before + i < sent_count; i++) begin
      check(sent_tags[sent_before + i] == expected[8 * (2 - i) +: 8],
            $sformatf("%s: packet %0d after the stop was %02h, expected %02h", name, i + 1, sent_tags[sent_before + i],
                      expected[8 * (2 - i) +: 8]));
    end

    idle(8);
    check(returned[slot], $sformatf("%s: slot %0d not returned after its packet was sent", name, slot));
  endtask

  // The asynchronous resets act on a falling edge only, so rst_n falls before the first clock edge
  initial begin
    #2 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    link_enable = 1'b1;
    idle(4);

    // Stored priority above the local packet: the FIFO head goes first
    fill_entries(8'h00);
    contend("entry 14 at 60h over local 50h", 8'h0e, 8'h60, 8'h0f, 8'h20, 5'd3, 8'ha3, 8'h50, 8'h00,
            {8'h0e, 8'ha3, 8'h0f});

    // Stored priority below the local packet: the local packet goes first
    fill_entries(8'h10);
    contend("entry 14 at 30h under local 50h", 8'h1e, 8'h30, 8'h1f, 8'h40, 5'd9, 8'ha9, 8'h50, 8'hff,
            {8'ha9, 8'h1e, 8'h1f});

    idle(8);
    if (failures == 0) begin
      $display("HEADER TEST PASS: %0d checks", checks);
      $finish;
    end else begin
      $display("HEADER TEST FAIL: %0d of %0d checks failed, first: %s", failures, checks, first_failure);
      $fatal(1, "link_tx header entry 14 test failed");
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("HEADER TEST FAIL: no end after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "link_tx header entry 14 test timed out");
  end

endmodule

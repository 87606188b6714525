// Transmit slots for packets being written while local packets are queued
//
// A client queues two rounds of local packets to channel ends 0 to 7 that nobody reads. A writer
// then opens one packet to the far node on every channel end from 2 up, and writes their words
// across the channel ends in turn, so that all of them are open at once. A server reads one
// request at channel end 0 and replies east from channel end 1. Every thread must finish, and
// every packet to the far node must leave east.

  localparam int OPEN_RESULT = 'h3000;
  localparam bit [31:0] OPEN_REPLY_TAG = 32'h5EB1_0002;

`ifdef BENCH_CHANENDS
  localparam int OPEN_CHANENDS = `BENCH_CHANENDS;
`else
  localparam int OPEN_CHANENDS = NUM_CHANENDS;
`endif

  function automatic bit [31:0] client_word(int round, int chanend, int i);
    return 32'hC100_0000 | (round << 16) | (chanend << 8) | i;
  endfunction

  function automatic bit [31:0] writer_word(int chanend, int i);
    return 32'hE000_0000 | (chanend << 8) | i;
  endfunction

  task automatic test_open_slots();
    int client_chanend = OPEN_CHANENDS - 1;
    int writers = OPEN_CHANENDS - 2;
    int queued = 16 < transmit_queued_limit(OPEN_CHANENDS) ? 16 : transmit_queued_limit(OPEN_CHANENDS);
    int unsigned written = OPEN_RESULT;
    rv_program client;
    rv_program writer;
    rv_program server;
    tsu_packet expected[$];
    tsu_packet reply;
    bit [31:0] first[$];
    bit [31:0] words_written;
    int base;
    int state;
    bit ok;

    reset_all();
    cfg_write32(REG_NODE, NODE_SELF);
    cfg_write32(REG_LINK_CONTROL, 1);
    base = east_log.size();
    load_words(written, '{0});
    note($sformatf("%0d channel ends: client on %0d, writer on 2 to %0d, %0d local packets can stay queued",
                   OPEN_CHANENDS, client_chanend, OPEN_CHANENDS - 1, queued));

    // Client: two rounds of six-word packets to channel ends 0 to 7, then halt
    client = new_program(1);
    client.put(addi(S4, ZERO, 0));
    client.label("round");
    client.put(addi(S5, ZERO, 0));
    client.label("target");
    client.put(slli(T0, S5, 8));
    client.put(addi(T0, T0, NODE_SELF));
    client.put(sw(T0, chan_dest(client_chanend), S11));
    client.li(S0, 32'hC100_0000);
    client.put(slli(T0, S4, 16));
    client.put(or_(S0, S0, T0));
    client.put(slli(T0, S5, 8));
    client.put(or_(S0, S0, T0));
    client.put(addi(T1, ZERO, 6));
    client.label("word");
    client.put(sw(S0, chan_data(client_chanend), S11));
    client.put(addi(S0, S0, 1));
    client.put(addi(T1, T1, -1));
    client.bne_to(T1, ZERO, "word");
    emit_end(client, client_chanend);
    client.put(addi(S5, S5, 1));
    client.put(addi(T2, ZERO, 8));
    client.blt_to(S5, T2, "target");
    client.put(addi(S4, S4, 1));
    client.put(addi(T2, ZERO, 2));
    client.blt_to(S4, T2, "round");
    halt(client);
    load_program(client);

    // Writer: CHAN_DEST on channel ends 2 and up, then six rounds of one CHAN_DATA word to each,
    // then CHAN_END on each. S6 ends each sweep; S3 counts the words written.
    writer = new_program(2);
    writer.li(S2, written);
    writer.put(addi(S3, ZERO, 0));
    writer.li(S6, 32'h8000_3000 + 32 * OPEN_CHANENDS);
    writer.li(T0, dest_value(NODE_FAR, 2, 0));
    writer.put(addi(S5, S11, chan_data(2)));
    writer.label("dest");
    writer.put(sw(T0, 4, S5));
    writer.put(addi(S5, S5, 32));
    writer.bltu_to(S5, S6, "dest");
    writer.li(S0, 32'hE000_0000);
    writer.put(addi(S4, ZERO, 0));
    writer.label("sweep");
    writer.put(addi(S5, S11, chan_data(2)));
    writer.label("data");
    writer.put(sub(T1, S5, S11));
    writer.put(slli(T1, T1, 3));
    writer.put(or_(T0, S0, T1));
    writer.put(or_(T0, T0, S4));
    writer.put(sw(T0, 0, S5));
    writer.put(addi(S3, S3, 1));
    writer.put(sw(S3, 0, S2));
    writer.put(addi(S5, S5, 32));
    writer.bltu_to(S5, S6, "data");
    writer.put(addi(S4, S4, 1));
    writer.put(addi(T2, ZERO, 6));
    writer.blt_to(S4, T2, "sweep");
    writer.put(addi(S5, S11, chan_data(2)));
    writer.label("close");
    writer.put(sw(ZERO, 8, S5));
    writer.put(addi(S5, S5, 32));
    writer.bltu_to(S5, S6, "close");
    halt(writer);
    load_program(writer);

    // Server: one request in from channel end 0, one reply east from channel end 1
    server = new_program(0);
    emit_read(server, 0, 6, OPEN_RESULT + 'h100);
    emit_dest(server, 1, dest_value(NODE_FAR, 1, 0));
    emit_words(server, 1, '{OPEN_REPLY_TAG});
    emit_end(server, 1);
    halt(server);
    load_program(server);

    start_thread(1, client.origin);
    wait_halted(8'h02, 100, ok);
    check(ok, "client halted after its 16 local packets");
    cfg_expect(REG_CORE_DROPS, 16 - queued, "CORE_DROPS after the client's local packets");

    start_thread(2, writer.origin);
    wait_core(5000);
    thread_state(2, state);
    read_word(written, words_written);
    note($sformatf("writer state %0d and %0d of %0d words written 5000 core cycles after its start", state,
                   words_written, 6 * writers));

    start_thread(0, server.origin);
    wait_core(30000);
    for (int t = 0; t < 3; t++) begin
      thread_state(t, state);
      note($sformatf("thread %0d state %0d 30000 core cycles after the server's start", t, state));
    end
    read_word(written, words_written);
    note($sformatf("writer words written %0d of %0d, %0d packets east", words_written, 6 * writers,
                   east_log.size() - base));
    wait_halted(8'h05, 20, ok);
    check(ok, "server and writer halted");

    // The request that the server read is the client's first packet to channel end 0
    for (int i = 0; i < 6; i++)
      first.push_back(client_word(0, 0, i));
    check_received(OPEN_RESULT + 'h100, first, "request the server read");

    // The reply and every writer packet leave east unaltered, once each
    reply = new(NODE_FAR, 0, 1);
    reply.add_word(OPEN_REPLY_TAG);
    expected.push_back(reply);
    for (int c = 2; c < OPEN_CHANENDS; c++) begin
      tsu_packet packet = new(NODE_FAR, 0, 2);
      for (int i = 0; i < 6; i++)
        packet.add_word(writer_word(c, i));
      expected.push_back(packet);
    end
    wait_east(base + expected.size(), 50);
    check_equal(east_log.size() - base, expected.size(), "packets east");
    foreach (expected[k]) begin
      int position = find_east(expected[k].words[0], base);
      if (position < 0)
        fail($sformatf("packet with first word %08h never left east", expected[k].words[0]));
      else
        check(east_matches(east_log[position], expected[k]),
              $sformatf("packet with first word %08h left east altered", expected[k].words[0]));
    end
    cfg_expect(REG_CORE_DROPS, 16 - queued, "CORE_DROPS at the end");
    halt_all_threads();
  endtask

// Queued packets against the slots of both packet buffers

  localparam int SLOTS_RESULT = 'h3000;
  localparam int RECEIVE_QUEUED_SLOTS = 16;
  localparam bit [31:0] REPLY_TAG = 32'h5EB1_0001;

`ifdef BENCH_CHANENDS
  localparam int SLOTS_CHANENDS = `BENCH_CHANENDS;
`else
  localparam int SLOTS_CHANENDS = NUM_CHANENDS;
`endif

  // Transmit slots that queued local packets may hold (Interface, Channel ends): 16, and
  // 32 - NUM_CHANENDS from 17 channel ends on, so that every channel end can open a packet
  function automatic int transmit_queued_limit(int chanends);
    return chanends > 16 ? 32 - chanends : 16;
  endfunction

  // Packets that stay queued when two rounds go to channel ends 0 to targets - 1 and none is
  // read. The first ones take the slots up to the limit and every later one is dropped.
  function automatic int queued_at(int chanend, int targets, int limit);
    int held = 0;
    int count = 0;
    for (int round = 0; round < 2; round++)
      for (int e = 0; e < targets; e++)
        if (held < limit) begin
          held++;
          count += e == chanend;
        end
    return count;
  endfunction

  function automatic int dropped_of(int targets, int limit);
    return 2 * targets > limit ? 2 * targets - limit : 0;
  endfunction

  task automatic wait_count(int unsigned address, int target, int timeout_us);
    longint deadline = longint'($time) + longint'(timeout_us) * 1000;
    bit [31:0] count;
    do begin
      read_word(address, count);
      if (int'(count) >= target)
        return;
      #(300ns);
    end while ($time < deadline);
    fail($sformatf("count at %04h still %0d after %0d us, expected %0d", address, count, timeout_us, target));
  endtask

  task automatic test_local_slots();
    test_local_transmit_slots();
    test_local_receive_slots();
  endtask

  // A client fills the channel ends with local requests that nobody reads and then keeps
  // sending to channel end 0. A server reads one request there and replies east.
  task automatic test_local_transmit_slots();
    int client_chanend = SLOTS_CHANENDS - 1;
    int reply_chanend = SLOTS_CHANENDS - 2;
    int targets = SLOTS_CHANENDS > 22 ? 22 : SLOTS_CHANENDS;
    int limit = transmit_queued_limit(SLOTS_CHANENDS);
    int drops = dropped_of(targets, limit);
    int unsigned progress = SLOTS_RESULT;
    int unsigned requests = SLOTS_RESULT + 4;
    rv_program client;
    rv_program server;
    tsu_packet reply;
    bit [31:0] first[$];
    bit [31:0] closed;
    bit [31:0] requests_then;
    bit [31:0] core_drops;
    bit [31:0] requests_now;
    bit [31:0] got[$];
    int base;
    int position;
    int state;
    bit ok;

    reset_all();
    cfg_write32(REG_NODE, NODE_SELF);
    cfg_write32(REG_LINK_CONTROL, 1);
    base = east_log.size();
    load_words(progress, '{0, 0});
    note($sformatf("%0d channel ends, %0d targets, client on %0d, reply from %0d", SLOTS_CHANENDS, targets,
                   client_chanend, reply_chanend));

    // Client: two rounds over the targets, then requests to channel end 0 for ever
    client = new_program(1);
    client.li(S2, progress);
    client.put(addi(S7, ZERO, 0));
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
    client.label("target_word");
    client.put(sw(S0, chan_data(client_chanend), S11));
    client.put(addi(S0, S0, 1));
    client.put(addi(T1, T1, -1));
    client.bne_to(T1, ZERO, "target_word");
    emit_end(client, client_chanend);
    client.put(addi(S7, S7, 1));
    client.put(sw(S7, 0, S2));
    client.put(addi(S5, S5, 1));
    client.put(addi(T2, ZERO, targets));
    client.blt_to(S5, T2, "target");
    client.put(addi(S4, S4, 1));
    client.put(addi(T2, ZERO, 2));
    client.blt_to(S4, T2, "round");

    emit_dest(client, client_chanend, dest_value(NODE_SELF, 0, 0));
    client.put(addi(S6, ZERO, 0));
    client.label("request");
    client.put(slli(S0, S6, 8));
    client.li(T2, 32'hC200_0000);
    client.put(or_(S0, S0, T2));
    client.put(addi(T1, ZERO, 6));
    client.label("request_word");
    client.put(sw(S0, chan_data(client_chanend), S11));
    client.put(addi(S0, S0, 1));
    client.put(addi(T1, T1, -1));
    client.bne_to(T1, ZERO, "request_word");
    emit_end(client, client_chanend);
    client.put(addi(S6, S6, 1));
    client.put(sw(S6, 4, S2));
    client.j_to("request");
    load_program(client);

    // Server: one request in, one reply east
    server = new_program(0);
    emit_read(server, 0, 6, SLOTS_RESULT + 'h100);
    emit_dest(server, reply_chanend, dest_value(NODE_FAR, 1, 0));
    emit_words(server, reply_chanend, '{REPLY_TAG});
    emit_end(server, reply_chanend);
    halt(server);
    load_program(server);

    start_thread(1, client.origin);
    wait_core(20000);
    thread_state(1, state);
    note($sformatf("client state %0d after 20000 core cycles", state));
    read_word(progress, closed);
    check_equal(closed, 2 * targets, "local packets the client closed in its two rounds");

    // Requests to channel end 0 are dropped while it or the slot limit is full
    read_word(requests, requests_then);
    cfg_read32(REG_CORE_DROPS, core_drops);
    read_word(requests, requests_now);
    note($sformatf("CORE_DROPS %0d with the client's request count at %0d to %0d", core_drops[15:0], requests_then,
                   requests_now));
    if (core_drops[15:0] < drops + requests_then || core_drops[15:0] > drops + requests_now + 1)
      fail($sformatf("CORE_DROPS reads %0d with the client's request count at %0d to %0d, expected %0d more",
                     core_drops[15:0], requests_then, requests_now, drops));

    start_thread(0, server.origin);
    wait_halted(8'h01, 300, ok);
    check(ok, "server halted after its reply");
    wait_east(base + 1, 50);
    position = find_east(REPLY_TAG, base);
    reply = new(NODE_FAR, 0, 1);
    reply.add_word(REPLY_TAG);
    if (position < 0)
      fail("server reply never left east");
    else
      check(east_matches(east_log[position], reply), "server reply left east altered");
    check_equal(east_log.size() - base, 1, "packets east");
    for (int i = 0; i < 6; i++)
      first.push_back(32'hC100_0000 + i);
    check_received(SLOTS_RESULT + 'h100, first, "request the server read");

    // The client goes on once the server has read
    read_word(requests, requests_then);
    #(20us);
    read_word(requests, requests_now);
    note($sformatf("client requests %0d, then %0d 20 us later", requests_then, requests_now));
    check(requests_now > requests_then,
          $sformatf("client requests stay at %0d for 20 us after the server read", requests_now));

    // Channel end 0 still receives the client's later requests
    server = new_program(0);
    emit_read(server, 0, 18, SLOTS_RESULT + 'h200);
    halt(server);
    load_program(server);
    start_thread(0, server.origin);
    wait_halted(8'h01, 100, ok);
    check(ok, "server halted after three more requests");
    read_words(SLOTS_RESULT + 'h200, 18, got);
    if (ok) begin
      int last = -1;
      for (int r = 0; r < 3; r++) begin
        bit [31:0] head = got[6 * r];
        bit from_round = r == 0 && queued_at(0, targets, limit) == 2;
        for (int i = 1; i < 6; i++)
          check_equal(got[6 * r + i], head + i, $sformatf("word %0d of request %0d read later", i, r));
        if (from_round)
          check_equal(head, 32'hC101_0000, "second-round request still queued at channel end 0");
        else if (head[31:24] != 8'hC2 || head[7:0] != 0 || int'(head[23:8]) <= last)
          fail($sformatf("request %0d read later starts %08h, not a newer request to channel end 0", r, head));
        else
          last = int'(head[23:8]);
      end
    end
    halt_all_threads();
  endtask

  // Packets from the link for channel ends that are never read, then a reader on channel end 0
  task automatic test_local_receive_slots();
    bit [15:0] routes[int];
    tsu_packet sent[$];
    tsu_packet delivered[$];
    bit [31:0] expected[$];
    rv_program reader;
    int waiting = queued_at(0, SLOTS_CHANENDS, RECEIVE_QUEUED_SLOTS);
    int unsigned progress = SLOTS_RESULT;
    bit ok;

    reset_all();
    cfg_write32(REG_NODE, NODE_SELF);
    routes[NODE_SELF] = route_entry(ROUTE_LOCAL);
    enable_link(routes);
    load_words(progress, '{0});

    for (int round = 0; round < 2; round++)
      for (int e = 0; e < SLOTS_CHANENDS; e++) begin
        tsu_packet packet = make_packet(NODE_SELF, 0, e, 6, 32'hD100_0000 | (round << 16) | (e << 8));
        void'(send_packet(packet));
        sent.push_back(packet);
      end
    wait_source_idle();
    #(5us);
    cfg_expect(REG_CORE_DROPS, dropped_of(SLOTS_CHANENDS, RECEIVE_QUEUED_SLOTS),
               "CORE_DROPS after two rounds to every channel end");
    cfg_expect(REG_LINK_DROPS, 0, "LINK_DROPS after two rounds to every channel end");

    // One packet at a time, each sent once the reader has taken the one before
    reader = new_program(0);
    reader.li(S0, SLOTS_RESULT + 'h100);
    reader.li(S2, progress);
    reader.put(addi(S3, ZERO, waiting + 3));
    reader.put(addi(S4, ZERO, 0));
    reader.label("packet");
    reader.put(addi(T1, ZERO, 6));
    reader.label("word");
    reader.put(lw(T0, chan_data(0), S11));
    reader.put(sw(T0, 0, S0));
    reader.put(addi(S0, S0, 4));
    reader.put(addi(T1, T1, -1));
    reader.bne_to(T1, ZERO, "word");
    reader.put(addi(S4, S4, 1));
    reader.put(sw(S4, 0, S2));
    reader.blt_to(S4, S3, "packet");
    halt(reader);
    load_program(reader);
    start_thread(0, reader.origin);

    for (int round = 0; round < waiting; round++)
      delivered.push_back(sent[SLOTS_CHANENDS * round]);
    wait_count(progress, waiting, 50);
    for (int i = 0; i < 3; i++) begin
      tsu_packet packet = make_packet(NODE_SELF, 0, 0, 6, 32'hD200_0000 + i);
      void'(send_packet(packet));
      delivered.push_back(packet);
      wait_count(progress, waiting + i + 1, 50);
    end
    wait_halted(8'h01, 50, ok);
    check(ok, "reader of channel end 0 halted");

    words_of(delivered, expected);
    check_received(SLOTS_RESULT + 'h100, expected, "channel end 0 beside channel ends never read");
    cfg_expect(REG_CORE_DROPS, dropped_of(SLOTS_CHANENDS, RECEIVE_QUEUED_SLOTS), "CORE_DROPS after the reader");
    cfg_expect(REG_LINK_DROPS, 0, "LINK_DROPS after the reader");
    halt_all_threads();
  endtask

// Each domain's reset alone, in mid-traffic, and the crossing handshake cases

  localparam int TRAFFIC_RESULT = 'h2000;

  // One copy of traffic_round runs in its own process; callers queue on it
  string traffic_round_what;
  int traffic_round_local_in;
  int traffic_round_east_out;
  int traffic_round_requests;
  int traffic_round_done;

  task automatic traffic_round(string what, int local_in = 24, int east_out = 24);
    traffic_round_what = what;
    traffic_round_local_in = local_in;
    traffic_round_east_out = east_out;
    traffic_round_requests++;
    while (!(traffic_round_done == traffic_round_requests))
      @(negedge cfg_clk);
  endtask

  initial
    forever begin
      while (!(traffic_round_done < traffic_round_requests))
        @(negedge cfg_clk);
      traffic_round_body(traffic_round_what, traffic_round_local_in, traffic_round_east_out);
      traffic_round_done++;
    end

  // A round of traffic through every path, checked in full: link packets to
  // channel ends 0 and 1, pass-through, local packets east and between
  // channel ends. Used after each reset to show that no slot was lost or
  // used twice.
  task automatic traffic_round_body(string what, int local_in = 24, int east_out = 24);
    rv_program p[5];
    tsu_packet to_chanend[2][$];
    tsu_packet east[$];
    tsu_packet internal[$];
    link_item passing[$];
    bit [31:0] words[$];
    int count[2] = '{0, 0};
    int base = east_log.size();
    bit ok;

    cfg_write32(REG_NODE, NODE_SELF);
    cfg_write32(REG_LINK_CONTROL, 1);
    for (int i = 0; i < local_in; i++) begin
      tsu_packet pk = make_packet(NODE_SELF, 1, i % 2, i % 3 == 0 ? 2 : 15, 32'hD000_0000 + i);
      to_chanend[i % 2].push_back(pk);
      count[i % 2] += pk.words.size();
    end
    for (int c = 0; c < 2; c++) begin
      p[c] = new_program(c);
      emit_read(p[c], c, count[c], TRAFFIC_RESULT + 'h400 * c);
    end
    p[2] = new_program(2);
    emit_counted_packets(p[2], 1, NODE_FAR, 9, 2, 15, east_out, 32'hD200_0000, east);
    p[3] = new_program(3);
    for (int i = 0; i < 3; i++)
      internal.push_back(emit_packet(p[3], 3, NODE_SELF, 2, 0, 15, 32'hD300_0000 + i));
    p[4] = new_program(4);
    emit_read(p[4], 2, 45, TRAFFIC_RESULT + 'h800);
    for (int t = 0; t < 5; t++) begin
      halt(p[t]);
      load_program(p[t]);
    end
    for (int t = 0; t < 5; t++)
      start_thread(t, p[t].origin);
    for (int i = 0; i < local_in; i++) begin
      void'(send_packet(to_chanend[i % 2][i / 2], 100));
      if (i % 4 == 0)
        passing.push_back(send_packet(make_packet(NODE_FAR, 4, 9, 15, 32'hD100_0000 + i)));
    end
    wait_source_idle();
    wait_halted(8'h1F, 150, ok);
    wait_east(base + east.size() + passing.size(), 20);

    for (int c = 0; c < 2; c++) begin
      words_of(to_chanend[c], words);
      check_received(TRAFFIC_RESULT + 'h400 * c, words, $sformatf("%s: channel end %0d", what, c));
    end
    words_of(internal, words);
    check_received(TRAFFIC_RESULT + 'h800, words, $sformatf("%s: channel end 2 inside the tile", what));
    check_passthrough_list(passing, base, what);
    begin
      int last = -1;
      foreach (east[i]) begin
        int k = find_east(east[i].words[0], base);
        if (k < 0 || !east_matches(east_log[k], east[i])) begin
          fail($sformatf("%s: local packet %0d east %s", what, i, k < 0 ? "lost" : "altered"));
          break;
        end
        if (k < last) begin
          fail($sformatf("%s: local packet %0d east out of order", what, i));
          break;
        end
        last = k;
      end
    end
    check_equal(east_log.size() - base, east.size() + passing.size(), {what, ": packets sent east"});
  endtask

  // Background traffic while resets are applied; checked only by the sink's
  // framing rules, and afterwards by a clean round
  task automatic start_background(int packets);
    for (int i = 0; i < packets; i++) begin
      void'(send_packet(make_packet(NODE_SELF, 1, i % 2, 15, 32'hB100_0000 + i)));
      void'(send_packet(make_packet(NODE_FAR, 1, 9, i % 2 ? 15 : 3, 32'hB200_0000 + i)));
    end
  endtask

  task automatic start_background_threads();
    rv_program p[3];
    for (int c = 0; c < 2; c++) begin
      p[c] = new_program(c);
      p[c].label("again");
      p[c].put(lw(T0, chan_data(c), S11));
      p[c].j_to("again");
    end
    // The sender uses a channel end of its own, because a halt can leave its packet open
    p[2] = new_program(2);
    emit_dest(p[2], 6, dest_value(NODE_FAR, 9, 2));
    p[2].label("again");
    p[2].put(sw(T0, chan_data(6), S11));
    p[2].put(addi(T0, T0, 1));
    p[2].put(sw(ZERO, chan_end(6), S11));
    p[2].j_to("again");
    for (int t = 0; t < 3; t++) begin
      load_program(p[t]);
      start_thread(t, p[t].origin);
    end
  endtask

  // Readers drain channel ends 0 and 1 until nothing more arrives, because a
  // core reset halted the background readers
  task automatic settle_after_disturbance();
    wait_source_idle();
    halt_all_threads();
    for (int c = 0; c < 2; c++) begin
      rv_program p = new_program(c);
      p.label("again");
      p.put(lw(T0, chan_data(c), S11));
      p.j_to("again");
      load_program(p);
      start_thread(c, p.origin);
    end
    #(10us);
    halt_all_threads();
    cfg_write32(REG_LINK_CONTROL, 1);
    begin
      int quiet = 0;
      while (quiet < 500) begin
        @(negedge link_clk);
        quiet = ltx_valid === 1'b1 ? 0 : quiet + 1;
      end
    end
    while (sink_current != null)
      @(negedge link_clk);
  endtask

  task automatic pulse_core(real width_ns);
    core_rst_n = 0;
    #(width_ns * 1ns);
    core_rst_n = 1;
    core_release_cycle = core_cycle;
  endtask

  task automatic test_reset_core();
    link_item stream[$];
    int link_drops = 0;
    bit [31:0] value;
    bit error;
    bit ok;

    reset_all();
    link_routes();
    traffic_round("after power-up");

    // Pass-through keeps flowing at full rate through core resets at many
    // phases of link_clk, and through one long core reset that drops local packets
    begin
      int base = east_log.size();
      bit stop_seen = 0;
      for (int i = 0; i < 40; i++)
        stream.push_back(send_packet(make_packet(NODE_FAR, 3, 9, 15, 32'hB300_0000 + i)));
      fork
        while (source_queue.size() > 0) begin
          @(negedge link_clk);
          stop_seen |= lrx_stop === 1'b1;
        end
      join_none
      wait_link(20);
      for (int k = 0; k < 16; k++) begin
        @(posedge link_clk);
        #(k * 0.625ns);
        core_rst_n = 0;
        #(100ns + k * 7.3ns);
        core_rst_n = 1;
        wait_link(20 + k);
      end
      core_rst_n = 0;
      cfg_expect_error(0, REG_LMEM, "local memory read with the core in reset");
      cfg_expect_error(1, reg_thread_pc(2), "THREAD_PC write with the core in reset");
      for (int i = 0; i < 6; i++) begin
        stream.push_back(send_packet(make_packet(NODE_FAR, 3, 9, 15, 32'hB310_0000 + i)));
        void'(send_packet(make_packet(NODE_SELF, 3, i % 4, 15, 32'hB320_0000 + i)));
        link_drops++;
      end
      wait_source_idle();
      wait_link(100);
      core_rst_n = 1;
      core_release_cycle = core_cycle;
      check(!stop_seen, "lrx_stop rose while only the core was in reset");
      wait_east(base + stream.size(), 20);
      check_passthrough_list(stream, base, "pass-through across core resets");
      check_equal(east_log.size() - base, stream.size(), "packets east across core resets");
      cfg_expect(REG_LINK_DROPS, link_drops, "LINK_DROPS for local packets during a core reset");
    end

    // What a core reset clears and keeps
    begin
      rv_program p = new_program(6);
      rv_program q = new('h1C00);
      bit [31:0] r[$];
      p.li(T3, 32'h1357_9BDF);
      p.li(T4, 32'h2468_ACE0);
      p.put(addi(T0, ZERO, 'h33));
      p.put(sw(T0, ev_compare(0), TP));
      halt(p);
      load_program(p);
      cfg_write32(REG_NODE, NODE_SELF);
      start_thread(6, p.origin, 'h0040);
      wait_halted(8'h40, 20, ok);
      pulse_core(100);
      wait_cfg(2);
      cfg_expect(reg_thread_pc(6), 0, "THREAD_PC after a core reset");
      cfg_expect(reg_thread_vector(6), 0, "THREAD_VECTOR after a core reset");
      cfg_expect(reg_thread_control(6), STATE_HALTED, "thread state after a core reset");
      cfg_expect(REG_NODE, 0, "NODE after a core reset");
      cfg_expect(REG_LMEM + 16'(p.origin >> 2), p.code[0], "local memory after a core reset");
      io_prologue(q);
      q.li(S2, TRAFFIC_RESULT + 'hC00);
      q.put(sw(T3, 0, S2));
      q.put(sw(T4, 4, S2));
      q.put(lw(T0, ev_compare(0), TP));
      q.put(sw(T0, 8, S2));
      q.put(lw(T0, EV_TIME, TP));
      q.put(sw(T0, 12, S2));
      halt(q);
      load_program(q);
      start_thread(6, q.origin);
      wait_halted(8'h40, 20, ok);
      read_words(TRAFFIC_RESULT + 'hC00, 4, r);
      check_equal(r[0], 32'h1357_9BDF, "register x28 across a core reset");
      check_equal(r[1], 32'h2468_ACE0, "register x29 across a core reset");
      check_equal(r[2], 0, "TIMER_COMPARE after a core reset");
      if (longint'(r[3]) > core_cycle - core_release_cycle || longint'(r[3]) + 2000 < core_cycle - core_release_cycle)
        fail($sformatf("TIME %0d does not count from the core reset (%0d cycles ago)", r[3],
                       core_cycle - core_release_cycle));
    end

    // A register-port access in the first cfg_clk cycle after the release
    for (int k = 0; k < 8; k++) begin
      bit [31:0] v = 32'hF157_0000 + k;
      core_rst_n = 0;
      #(100ns);
      @(negedge cfg_clk);
      #(CFG_PERIOD - 0.4 - 2.3 * k);
      core_rst_n = 1;
      cfg_access(1, REG_LMEM + 16'(('h3F00 >> 2) + k), v, value, error);
      check(!error, $sformatf("first access %0.1f ns after a core reset completed with an error", 0.4 + 2.3 * k));
      cfg_expect(REG_LMEM + 16'(('h3F00 >> 2) + k), v, "word written in the first cycle after a core reset");
    end

    // A local packet half received and a local packet being sent east when
    // the core is reset for 100 ns
    begin
      rv_program p = new_program(0);
      tsu_packet outgoing;
      link_item incoming;
      int base;
      cfg_write32(REG_NODE, NODE_SELF);
      cfg_write32(REG_LINK_CONTROL, 1);
      outgoing = emit_packet(p, 1, NODE_FAR, 9, 3, 15, 32'hB400_0000);
      halt(p);
      load_program(p);
      sink_stop = 1;
      base = east_log.size();
      start_thread(0, p.origin);
      wait_halted(8'h01, 20, ok);
      #(1us);
      sink_stop = 0;
      while (sink_current == null)
        @(negedge link_clk);
      incoming = send_packet(make_packet(NODE_SELF, 3, 1, 15, 32'hB410_0000));
      while (incoming.capture_cycle < 0 || link_cycle < incoming.capture_cycle + 32)
        @(negedge link_clk);
      pulse_core(100);
      link_drops++;
      wait_east(base + 1, 20);
      if (east_log.size() > base) begin
        east_capture c = east_log[base];
        byte unsigned b[$];
        int first_poisoned = 64;
        outgoing.to_bytes(b);
        for (int i = 63; i >= 0; i--)
          if (c.poisoned[i])
            first_poisoned = i;
        if (c.truncated || c.data.size() != 64)
          fail("local packet in flight at a core reset was not finished to 64 bytes");
        else if (first_poisoned == 64)
          fail("local packet in flight at a core reset was not finished with poisoned bytes");
        else
          for (int i = 0; i < 64; i++)
            if (i < first_poisoned ? c.data[i] != b[i] : !c.poisoned[i]) begin
              fail($sformatf("local packet cut by a core reset: byte %0d %s", i,
                             i < first_poisoned ? "altered" : "clean after a poisoned one"));
              break;
            end
      end
      cfg_expect(REG_LINK_DROPS, link_drops, "LINK_DROPS after a core reset in mid-packet");
      traffic_round("after a core reset in mid-packet");
    end

    // Crossing handshake cases: core resets of one core cycle, core resets
    // right after the crossing reopens, and two core resets inside one reopen
    start_background(30);
    start_background_threads();
    for (int k = 0; k < 6; k++) begin
      wait_core(97 + 31 * k);
      pulse_core(core_period);
    end
    settle_after_disturbance();
    traffic_round("after one-cycle core resets (rx_core_reset_after_free_push)");

    for (int gap = 0; gap < 4; gap += 2) begin
      start_background(10);
      start_background_threads();
      wait_link(150);
      pulse_core(60);
      wait_core(gap == 0 ? 3 : gap == 1 ? 12 : gap == 2 ? 40 : 120);
      pulse_core(30);
      settle_after_disturbance();
      traffic_round($sformatf("after two core resets %0d apart (tx_core_reset_right_after_reopen, tx_core_reset_twice_during_reopen, core_reset_with_link_open)", gap));
    end
  endtask

  task automatic pulse_link(real width_ns);
    link_rst_n = 0;
    #(width_ns * 1ns);
    link_rst_n = 1;
  endtask

  task automatic test_reset_link();
    bit [31:0] value;
    bit error;
    bit ok;

    // Link reset while the core side has not yet come up after power-up
    // (link_reset_before_core_ready)
    core_rst_n = 0;
    link_rst_n = 0;
    port_rst_n = 0;
    cfg_rst_n = 0;
    #(200ns);
    cfg_rst_n = 1;
    port_rst_n = 1;
    link_rst_n = 1;
    wait_link(5);
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    wait_core(2);
    pulse_link(30);
    wait_cfg(4);
    link_routes();
    traffic_round("after a link reset at power-up");

    // Packets already queued for a channel end survive a link reset
    // (link_reset_with_slots_queued)
    begin
      tsu_packet queued[$];
      rv_program p = new_program(3);
      bit [31:0] words[$];
      for (int i = 0; i < 2; i++)
        queued.push_back(make_packet(NODE_SELF, 1, 3, 15, 32'hB500_0000 + i));
      foreach (queued[i])
        void'(send_packet(queued[i]));
      wait_source_idle();
      #(2us);
      pulse_link(200);
      words_of(queued, words);
      emit_read(p, 3, words.size(), TRAFFIC_RESULT + 'hC00);
      halt(p);
      load_program(p);
      start_thread(3, p.origin);
      wait_halted(8'h08, 20, ok);
      check_received(TRAFFIC_RESULT + 'hC00, words, "packets queued for a channel end across a link reset");
    end

    // Link reset in mid-traffic: a packet going east ends early, link
    // addresses fail, lrx_stop stays high until the link is enabled again
    begin
      link_item first;
      int base;
      cfg_write32(REG_LINK_CONTROL, 1);
      void'(send_packet(make_packet(NODE_FAR, 1, 9, 15, 32'hB600_0000)));
      begin
        link_item bad = packet_item(NODE_FAR, 1, 9, 15, 32'hB600_0001);
        bad.flip(10, 3);
        send(bad);
      end
      start_background(12);
      start_background_threads();
      wait_link(700);
      allow_east_truncation = 1;
      link_rst_n = 0;
      cfg_expect_error(0, REG_LINK_CONTROL, "LINK_CONTROL read with the link in reset");
      cfg_expect_error(1, REG_ROUTE + NODE_FAR, "ROUTE write with the link in reset");
      cfg_read32(REG_LMEM, value);
      source_queue = {};
      @(posedge link_clk);
      #(4ns);
      first = packet_item(NODE_FAR, 1, 9, 3, 32'hB610_0000);
      first.ignore_stop = 1;
      base = east_log.size();
      link_rst_n = 1;
      send(first);
      wait_link(40);
      allow_east_truncation = 0;
      check(lrx_stop === 1'b1, "lrx_stop low after a link reset, before the link is enabled");
      check_equal(east_log.size() - base, 0, "packet in the first cycle after a link reset was forwarded");
      cfg_expect(REG_ROUTE + NODE_FAR, route_entry(ROUTE_EAST), "route entry across a link reset");
      cfg_expect(REG_LINK_CONTROL, 0, "LINK_CONTROL after a link reset");
      cfg_expect(REG_LINK_ERRORS, 0, "LINK_ERRORS after a link reset");
      cfg_expect(REG_LINK_DROPS, 0, "LINK_DROPS after a link reset");
      settle_after_disturbance();
      traffic_round("after a link reset in mid-traffic");
    end

    // A register-port access to the link in the first cfg_clk cycle after release
    for (int k = 0; k < 6; k++) begin
      link_rst_n = 0;
      #(100ns);
      @(negedge cfg_clk);
      #(CFG_PERIOD - 0.4 - 3.1 * k);
      link_rst_n = 1;
      cfg_access(1, REG_LINK_CONTROL, 1, value, error);
      check(!error, $sformatf("first link access %0.1f ns after a link reset completed with an error", 0.4 + 3.1 * k));
      cfg_expect(REG_LINK_CONTROL, 1, "LINK_CONTROL written in the first cycle after a link reset");
    end

    // Local packets closed early, more than there are slots (local_packet_closed_early)
    for (int i = 0; i < 40; i++) begin
      link_item cut = packet_item(NODE_SELF, 1, i % 2, 15, 32'hB700_0000 + i);
      cut.truncate(10 + i);
      send(cut);
      cut.gap_before = 2;
    end
    wait_source_idle();
    traffic_round("after 40 local packets closed early");

    // Both domains in reset together, released in either order, and resets
    // of one link cycle during traffic
    for (int order = 0; order < 2; order++) begin
      start_background(10);
      start_background_threads();
      wait_link(300);
      allow_east_truncation = 1;
      core_rst_n = 0;
      link_rst_n = 0;
      #(150ns);
      if (order == 0) begin
        core_rst_n = 1;
        #(57ns);
        link_rst_n = 1;
      end else begin
        link_rst_n = 1;
        #(57ns);
        core_rst_n = 1;
      end
      source_queue = {};
      settle_after_disturbance();
      allow_east_truncation = 0;
      traffic_round($sformatf("after overlapping resets released %s first", order == 0 ? "core" : "link"));
    end
    start_background(10);
    start_background_threads();
    allow_east_truncation = 1;
    for (int k = 0; k < 4; k++) begin
      wait_link(211 + 37 * k);
      pulse_link(LINK_PERIOD);
      cfg_write32(REG_LINK_CONTROL, 1);
    end
    source_queue = {};
    settle_after_disturbance();
    allow_east_truncation = 0;
    traffic_round("after one-cycle link resets");
  endtask

  // Port reset in mid-sequence: outputs clear at once, a write to the port in
  // reset waits, and every value written after the release shows on the pins
  task automatic test_reset_port();
    rv_program writer = new_program(0);
    rv_program reader = new_program(1);
    bit [7:0] values[$];
    bit [31:0] reads_before;
    bit [31:0] reads_during;
    longint begin_cycle;
    longint release_cycle;
    int state;
    bit ok;

    reset_all();
    pio_in[23:16] = 8'hA7;
    writer.put(addi(T0, ZERO, 'hFF));
    writer.put(sw(T0, port_dir(0), S10));
    writer.put(addi(T0, ZERO, 1));
    writer.put(addi(T1, ZERO, 61));
    writer.label("again");
    writer.put(sw(T0, port_out(0), S10));
    writer.put(addi(T0, T0, 1));
    writer.bne_to(T0, T1, "again");
    halt(writer);
    reader.li(S2, TRAFFIC_RESULT);
    reader.label("again");
    reader.put(lw(T0, port_in(2), S10));
    reader.put(sw(T0, 4, S2));
    reader.put(addi(S1, S1, 1));
    reader.put(sw(S1, 0, S2));
    reader.j_to("again");
    load_program(writer);
    load_program(reader);
    begin_cycle = port_cycle;
    start_thread(0, writer.origin);
    start_thread(1, reader.origin);
    while (pio_out[7:0] < 20)
      @(negedge port_clk);

    #(3.1ns);
    port_rst_n = 0;
    #(1ns);
    check_equal(pio_out, 0, "pio_out just after port reset");
    check_equal(pio_oe, 0, "pio_oe just after port reset");
    read_word(TRAFFIC_RESULT, reads_before);
    #(300ns);
    thread_state(0, state);
    check_equal(state, STATE_REPLAY, "thread writing a port in reset");
    read_word(TRAFFIC_RESULT, reads_during);
    check(reads_during != reads_before, "port reads stopped while the port was in reset");
    check_equal(pio_out, 0, "pio_out during port reset");
    @(negedge port_clk);
    #(PORT_PERIOD / 2 - 0.5);
    port_rst_n = 1;
    release_cycle = port_cycle;
    wait_halted(8'h01, 50, ok);
    cfg_write32(reg_thread_control(1), 2);
    wait_port(10);

    port_values(0, begin_cycle, values);
    begin
      int last = 0;
      bit after = 0;
      foreach (port_log[i])
        if (port_log[i].cycle > release_cycle)
          after = 1;
      foreach (values[i]) begin
        if (values[i] == 0)
          continue;
        if (values[i] <= last)
          fail($sformatf("port 0 showed %0d after %0d", values[i], last));
        last = values[i];
      end
      check_equal(last, 60, "last value on port 0 after a port reset");
    end
    begin
      bit [7:0] tail[$];
      port_values(0, release_cycle, tail);
      while (tail.size() > 0 && tail[0] == 0)
        void'(tail.pop_front());
      for (int i = 1; i < tail.size(); i++)
        if (tail[i] != tail[i - 1] + 1) begin
          fail($sformatf("port 0 skipped from %0d to %0d after the port reset", tail[i - 1], tail[i]));
          break;
        end
      if (tail.size() == 0)
        fail("no port write showed after the port reset");
    end
    check_equal(pio_oe, 0, "pio_oe after a port reset, before software sets it again");

    // One port_clk cycle of reset during a shift out
    begin
      rv_program shifter = new_program(2);
      longint from = port_cycle;
      shifter.li(T0, 32'h8877_6655);
      shifter.put(sw(T0, port_shift_out(1), S10));
      shifter.put(sw(T0, port_shift_out(1), S10));
      shifter.put(addi(T0, ZERO, 'h3C));
      shifter.put(sw(T0, port_out(1), S10));
      halt(shifter);
      load_program(shifter);
      start_thread(2, shifter.origin);
      while (pio_out[15:8] != 8'h66)
        @(negedge port_clk);
      #(2ns);
      port_rst_n = 0;
      #(PORT_PERIOD * 1ns);
      port_rst_n = 1;
      wait_halted(8'h04, 20, ok);
      wait_port(8);
      check_equal(pio_out[15:8], 'h3C, "port 1 after a one-cycle port reset in a shift out");
    end

    test_shift_mode_visit();
    test_release_latency();
    test_core_reset_after_grant();
  endtask

  // Scan shift mode entered and left with every reset held, as a tester
  // does around its chains. The SRAM clocks are stopped in shift, so local
  // memory and the route table keep their words, and the tile works after
  // an ordinary reset.
  task automatic test_shift_mode_visit();
    bit [31:0] words[4];
    foreach (words[bank]) begin
      words[bank] = $urandom;
      cfg_write32(REG_LMEM + 16'('h400 * bank + 'h123), words[bank]);
    end
    cfg_write32(REG_ROUTE + 16'h0077, 32'h0000_A5C1);

    core_rst_n = 0;
    link_rst_n = 0;
    port_rst_n = 0;
    cfg_rst_n = 0;
    #(100ns);
    test_mode = 1;
    scan_en = 1;
    #(1us);
    scan_en = 0;
    test_mode = 0;
    #(100ns);
    reset_all();

    foreach (words[bank])
      cfg_expect(REG_LMEM + 16'('h400 * bank + 'h123), words[bank], $sformatf("local memory bank %0d across scan shift", bank));
    cfg_expect(REG_ROUTE + 16'h0077, 32'h0000_A5C1, "route entry across scan shift");
    check_equal(pio_oe, 0, "pio_oe after scan shift and a reset");
  endtask

  // Register-port reset in mid-access: the held request is served after the
  // release, no phantom access appears, and the other domains run on
  task automatic test_reset_cfg();
    rv_program toggler = new_program(0);
    link_item stream[$];
    int base;
    longint idle_before;
    bit ok;

    reset_all();
    link_routes();
    toggler.put(addi(T0, ZERO, 'hFF));
    toggler.put(sw(T0, port_dir(0), S10));
    toggler.label("again");
    toggler.put(sw(T0, port_out(0), S10));
    toggler.put(addi(T0, T0, 1));
    toggler.j_to("again");
    load_program(toggler);
    start_thread(0, toggler.origin);
    base = east_log.size();
    for (int i = 0; i < 30; i++)
      stream.push_back(send_packet(make_packet(NODE_FAR, 3, 9, 15, 32'hB800_0000 + i)));
    wait_link(10);
    idle_before = source_idle_cycles;

    for (int k = 0; k < 6; k++) begin
      bit [15:0] first_address = 16'h0E00 + 16'(2 * k);
      bit [15:0] second_address = first_address + 1;
      bit [31:0] old_first;
      bit [31:0] old_second;
      bit [31:0] v;
      longint port_changes;

      cfg_read32(first_address, old_first);
      cfg_read32(second_address, old_second);

      // A write raised, then the port reset k cycles later with the request held
      @(negedge cfg_clk);
      cfg_write = 1;
      cfg_addr = first_address;
      cfg_wdata = 32'hC0DE_0000 + k;
      cfg_req = 1;
      repeat (k) @(negedge cfg_clk);
      #(3.7ns * k);
      cfg_rst_n = 0;
      port_changes = port_log.size();
      #(300ns);
      check(port_log.size() > port_changes, "threads stopped writing ports during a register-port reset");

      // The host moves its request to another address while the port is in
      // reset; the release then serves exactly that request
      if (k % 2) begin
        cfg_addr = second_address;
        cfg_wdata = 32'hD00D_0000 + k;
      end
      @(negedge cfg_clk);
      #(CFG_PERIOD - 0.5);
      cfg_rst_n = 1;
      begin
        longint begun = cfg_cycle;
        do
          @(negedge cfg_clk);
        while (!cfg_ack && cfg_cycle - begun < 100);
        check(cfg_ack === 1'b1 && cfg_error === 1'b0,
              "request held across a register-port reset was not served in full after the release");
        cfg_req = 0;
        begun = cfg_cycle;
        do
          @(negedge cfg_clk);
        while (cfg_ack && cfg_cycle - begun < 100);
      end
      cfg_read32(first_address, v);
      if (k % 2) begin
        check(v == old_first || v == 32'hC0DE_0000 + k, "word of a request withdrawn in reset holds another value");
        cfg_expect(second_address, 32'hD00D_0000 + k, "request moved during a register-port reset");
      end else begin
        check_equal(v, 32'hC0DE_0000 + k, "request held across a register-port reset");
        cfg_expect(second_address, old_second, "neighbour of a request held across a register-port reset");
      end
    end

    // One cfg_clk cycle of reset between accesses, then an access in the
    // first cycle after it
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    #(CFG_PERIOD * 1ns - 0.5ns);
    cfg_rst_n = 1;
    cfg_write32(16'h0E20, 32'h600D_0001);
    cfg_expect(16'h0E20, 32'h600D_0001, "access in the first cycle after a one-cycle register-port reset");

    wait_source_idle();
    check_equal(source_idle_cycles - idle_before, 0, "pass-through stalled during register-port resets");
    wait_east(base + stream.size(), 20);
    check_passthrough_list(stream, base, "pass-through across register-port resets");

    // A host may hold its request after the acknowledge; the acknowledge and
    // read data then stay until the request falls
    @(negedge cfg_clk);
    cfg_write = 0;
    cfg_addr = 16'h0E20;
    cfg_req = 1;
    begin
      longint begun = cfg_cycle;
      do
        @(negedge cfg_clk);
      while (!cfg_ack && cfg_cycle - begun < 100);
      for (int k = 0; k < 4; k++) begin
        check(cfg_ack === 1'b1 && cfg_error === 1'b0 && cfg_rdata === 32'h600D_0001,
              $sformatf("acknowledge or read data changed %0d cycles into a held request", k));
        @(negedge cfg_clk);
      end
      cfg_req = 0;
      begun = cfg_cycle;
      do
        @(negedge cfg_clk);
      while (cfg_ack && cfg_cycle - begun < 100);
      check(cfg_ack === 1'b0, "acknowledge stays high after a held request fell");
    end

    test_cfg_reset_behind_busy_bank();
    test_core_release_under_stream();
    test_free_slot_refill();
  endtask

  // A register-port reset while a local-memory write waits in the core for
  // its bank. All eight threads load from bank 3 in every cycle, so the write
  // crosses and then stays pending until they halt. The next access, raised
  // in the first cycle after the release, must wait for it and must not
  // return its result.
  localparam bit [15:0] BUSY_BANK_WORD = 16'h0E40;
  localparam bit [15:0] BUSY_BANK_NEIGHBOUR = 16'h0E41;

  task automatic test_cfg_reset_behind_busy_bank();
    rv_program loader = new('h0800);
    bit [31:0] value;
    bit error;
    bit ok;

    halt_all_threads();
    cfg_write32(BUSY_BANK_WORD, 32'h0);
    cfg_write32(BUSY_BANK_NEIGHBOUR, 32'h4E58_0001);
    io_prologue(loader);
    loader.li(S2, 'h3000);
    for (int i = 0; i < 96; i++)
      loader.put(lw(T0, 4 * i, S2));
    halt(loader);
    load_program(loader);
    for (int t = 0; t < 8; t++)
      cfg_write32(reg_thread_pc(t), loader.origin);
    for (int t = 0; t < 8; t++)
      cfg_write32(reg_thread_control(t), 1);

    // Write to the busy bank, driven on the pins so that the reset can cut it.
    // The last thread's first fetches leave the bank a free cycle or two, so
    // the write waits until every thread is loading.
    wait_cfg(2);
    cfg_write = 1;
    cfg_addr = BUSY_BANK_WORD;
    cfg_wdata = 32'h4E58_0000;
    cfg_req = 1;
    wait_cfg(10);
    check(cfg_ack === 1'b0, "register-port write completed while eight threads loaded from its bank");
    cfg_rst_n = 0;
    #(100ns);
    cfg_req = 0;
    @(negedge cfg_clk);
    #(CFG_PERIOD - 0.5);
    cfg_rst_n = 1;

    cfg_access(0, BUSY_BANK_NEIGHBOUR, 0, value, error);
    check(!error, "read behind a write cut by a register-port reset completed with an error");
    check_equal(value, 32'h4E58_0001, "read behind a write cut by a register-port reset");
    wait_halted(8'hFF, 20, ok);
    cfg_expect(BUSY_BANK_WORD, 32'h4E58_0000, "write that had crossed into the core before a register-port reset");
  endtask

  // The core leaves reset while local packets keep arriving, at twelve phases
  // of the packet stream, so that some header meets the receive crossing just
  // as it reopens with no free slot offered yet. Every packet must then be
  // delivered whole or counted in LINK_DROPS. Four readers, one per channel
  // end, all start from PC 0 after the release, and the stream is spread and
  // paced so that none of them lets a third packet queue up.
  localparam int STREAM_RESULT = 'h3000;
  localparam int STREAM_POINTER = 'h2FF0;

  task automatic test_core_release_under_stream();
    rv_program reader = new_program(0);

    reader.put(lw(T2, IO_THREAD_ID, GP));
    reader.put(slli(T3, T2, 5));
    reader.put(add(T3, T3, S11));
    reader.put(slli(T4, T2, 8));
    reader.li(S0, STREAM_RESULT);
    reader.put(add(S0, S0, T4));
    reader.put(slli(T4, T2, 2));
    reader.li(S1, STREAM_POINTER);
    reader.put(add(S1, S1, T4));
    reader.label("again");
    reader.put(lw(T0, 0, T3));
    reader.put(sw(T0, 0, S0));
    reader.put(addi(S0, S0, 4));
    reader.put(sw(S0, 0, S1));
    reader.j_to("again");
    load_program(reader);

    for (int trial = 0; trial < 12; trial++) begin
      link_item items[$];
      bit [31:0] drops_before;
      bit [31:0] drops_after;
      int delivered = 0;

      halt_all_threads();
      for (int k = 0; k < 4; k++)
        cfg_write32(REG_LMEM + 16'((STREAM_POINTER >> 2) + k), STREAM_RESULT + 'h100 * k);
      cfg_read32(REG_LINK_DROPS, drops_before);
      core_rst_n = 0;
      for (int i = 0; i < 12; i++) begin
        tsu_packet packet = new(NODE_SELF, 1, i % 4);
        link_item item;
        packet.add_word(32'hE500_0000 | (trial << 8) | (i << 1));
        packet.add_word(32'hE500_0001 | (trial << 8) | (i << 1));
        item = new(packet);
        items.push_back(item);
        send(item);
      end
      while (items[1].capture_cycle < 0)
        @(negedge link_clk);
      #(trial * 13ns);
      core_rst_n = 1;
      core_release_cycle = core_cycle;
      for (int t = 0; t < 4; t++)
        cfg_write32(reg_thread_control(t), 1);
      wait_source_idle();
      #(2us);
      halt_all_threads();

      cfg_read32(REG_LINK_DROPS, drops_after);
      for (int k = 0; k < 4; k++) begin
        bit [31:0] pointer;
        bit [31:0] words[$];
        int next = 0;
        read_word(STREAM_POINTER + 4 * k, pointer);
        read_words(STREAM_RESULT + 'h100 * k, (pointer - STREAM_RESULT - 'h100 * k) / 4, words);
        for (int i = 0; i + 1 < words.size(); i += 2) begin
          int index = (words[i] & 'hFF) >> 1;
          if (words[i][31:8] != (24'hE5_0000 | trial) || words[i][0] || words[i + 1] != words[i] + 1
              || index < next || index % 4 != k) begin
            fail($sformatf("core released under a stream, trial %0d: channel end %0d read %08h %08h, no whole packet in order",
                           trial, k, words[i], words[i + 1]));
            break;
          end
          next = index + 1;
          delivered++;
        end
        check(words.size() % 2 == 0,
              $sformatf("core released under a stream, trial %0d: channel end %0d left a packet half read", trial, k));
      end
      check_equal(delivered + (drops_after - drops_before), items.size(),
                  $sformatf("core released under a stream, trial %0d: packets delivered and counted in LINK_DROPS",
                            trial));
    end
  endtask

  // Core resets at 24 delays after the east output starts a local packet,
  // so that some reach the transmit crossing while the header of the next
  // packet is being fetched for the link side. The packets closed after the
  // reopen reuse the same slots with other headers, and they must leave east
  // exactly as written.
  localparam int AFTER_GRANT_PARAMETERS = 'h3E00;

  task automatic test_core_reset_after_grant();
    rv_program sender = new(0);
    bit ok;

    io_prologue(sender);
    sender.li(S2, AFTER_GRANT_PARAMETERS);
    for (int k = 0; k < 2; k++) begin
      sender.put(lw(T0, 8 * k, S2));
      sender.put(sw(T0, chan_dest(0), S11));
      sender.put(lw(T0, 8 * k + 4, S2));
      for (int i = 0; i < 3; i++) begin
        sender.put(sw(T0, chan_data(0), S11));
        sender.put(addi(T0, T0, 1));
      end
      emit_end(sender, 0);
    end
    halt(sender);

    halt_all_threads();
    load_program(sender);
    link_routes();
    cfg_write32(REG_NODE, NODE_SELF);
    cfg_write32(REG_LINK_CONTROL, 1);

    for (int trial = 0; trial < 24; trial++) begin
      tsu_packet earlier[2];
      tsu_packet later[2];
      int base;

      // Low priority first, so the second packet wins and the first is fetched next
      for (int k = 0; k < 2; k++) begin
        earlier[k] = new(NODE_FAR, k == 0 ? 1 : 7, 2 + k);
        later[k] = new(NODE_FAR, k == 0 ? 3 : 2, 4 + k);
        for (int i = 0; i < 3; i++) begin
          earlier[k].add_word(32'hE700_0000 + (trial << 8) + (k << 4) + i);
          later[k].add_word(32'hE780_0000 + (trial << 8) + (k << 4) + i);
        end
      end

      for (int k = 0; k < 2; k++) begin
        cfg_write32(REG_LMEM + 16'((AFTER_GRANT_PARAMETERS >> 2) + 2 * k),
                    dest_value(NODE_FAR, earlier[k].chanend, earlier[k].prio));
        cfg_write32(REG_LMEM + 16'((AFTER_GRANT_PARAMETERS >> 2) + 2 * k + 1), earlier[k].words[0]);
      end
      sink_stop = 1;
      cfg_write32(reg_thread_pc(0), 0);
      cfg_write32(reg_thread_control(0), 1);
      wait_halted(8'h01, 20, ok);
      #(1us);
      base = east_log.size();
      allow_east_truncation = 1;
      sink_stop = 0;
      while (!(ltx_valid === 1'b1 && ltx_start === 1'b1))
        @(negedge link_clk);
      #(trial * 5ns);
      core_rst_n = 0;
      #(20ns);
      core_rst_n = 1;
      core_release_cycle = core_cycle;

      for (int k = 0; k < 2; k++) begin
        cfg_write32(REG_LMEM + 16'((AFTER_GRANT_PARAMETERS >> 2) + 2 * k),
                    dest_value(NODE_FAR, later[k].chanend, later[k].prio));
        cfg_write32(REG_LMEM + 16'((AFTER_GRANT_PARAMETERS >> 2) + 2 * k + 1), later[k].words[0]);
      end
      cfg_write32(reg_thread_control(0), 1);
      wait_halted(8'h01, 20, ok);
      #(2us);
      allow_east_truncation = 0;

      for (int k = 0; k < 2; k++) begin
        int found = find_east(later[k].words[0], base);
        if (found < 0)
          fail($sformatf("core reset after a grant, trial %0d: packet %0d closed after the reopen lost", trial, k));
        else if (!east_matches(east_log[found], later[k]))
          fail($sformatf("core reset after a grant, trial %0d: packet %0d closed after the reopen left with header %02h %02h %02h %02h, expected %02h %02h %02h %02h",
                         trial, k, east_log[found].data[0], east_log[found].data[1], east_log[found].data[2],
                         east_log[found].data[3], later[k].node, later[k].prio, later[k].chanend, later[k].type_byte()));
        else if (find_east(later[k].words[0], found + 1) >= 0)
          fail($sformatf("core reset after a grant, trial %0d: packet %0d closed after the reopen left twice", trial, k));
      end
    end
  endtask

  // The receive crossing reopens after a core reset with its free-slot FIFO
  // empty, until the core side's first slots have crossed. One packet is
  // received before each reset, so the FIFO entries left from before the
  // reset are not the slots the core side gives out first. A packet then
  // arrives some link cycles after the release, and it must be delivered
  // whole or dropped and counted. A coarse sweep finds the first delay at
  // which packets are delivered, and the cycles around it are then repeated
  // at nine phases of the reset against link_clk.
  localparam int REFILL_RESULT = 'h3C00;
  localparam int REFILL_POINTER = 'h3BF0;

  task automatic free_slot_trial(input int trial, input int delay, input real phase_ns, output bit delivered);
    tsu_packet first = new(NODE_SELF, 1, 0);
    tsu_packet probe = new(NODE_SELF, 1, 0);
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [31:0] start_pointer;
    bit [31:0] pointer;
    bit [31:0] words[$];

    first.add_word(32'hE600_0000 + (trial << 8));
    first.add_word(32'hE600_0001 + (trial << 8));
    probe.add_word(32'hE680_0000 + (trial << 8));
    probe.add_word(32'hE680_0001 + (trial << 8));

    read_word(REFILL_POINTER, start_pointer);
    void'(send_packet(first));
    wait_source_idle();
    #(600ns);
    read_word(REFILL_POINTER, pointer);
    if (pointer - start_pointer != 8)
      fail($sformatf("free-slot refill, trial %0d: channel end 0 read %0d words before the core reset, expected 2",
                     trial, (pointer - start_pointer) / 4));
    cfg_read32(REG_LINK_DROPS, drops_before);

    @(posedge link_clk);
    #(1ns + phase_ns);
    core_rst_n = 0;
    #(40ns);
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    repeat (delay) @(negedge link_clk);
    void'(send_packet(probe));
    cfg_write32(reg_thread_control(0), 1);
    wait_source_idle();
    #(1us);

    cfg_read32(REG_LINK_DROPS, drops_after);
    read_word(REFILL_POINTER, pointer);
    words = {};
    if (pointer >= REFILL_RESULT && pointer <= REFILL_RESULT + 16)
      read_words(REFILL_RESULT, (pointer - REFILL_RESULT) / 4, words);
    delivered = words.size() == 2 && words[0] == probe.words[0] && words[1] == probe.words[1];
    if (delivered)
      check_equal(drops_after - drops_before, 0,
                  $sformatf("free-slot refill, trial %0d: LINK_DROPS for a delivered packet", trial));
    else if (words.size() == 0)
      check_equal(drops_after - drops_before, 1,
                  $sformatf("free-slot refill, trial %0d: LINK_DROPS for a packet not delivered", trial));
    else
      fail($sformatf("free-slot refill, trial %0d: channel end 0 read %08h from %0d words, not the packet sent",
                     trial, words.size() > 0 ? words[0] : 0, words.size()));
  endtask

  task automatic test_free_slot_refill();
    rv_program reader = new(0);
    int first_delivered = -1;
    int trial = 0;
    bit delivered;

    io_prologue(reader);
    reader.li(S0, REFILL_RESULT);
    reader.li(S1, REFILL_POINTER);
    reader.put(sw(S0, 0, S1));
    reader.label("again");
    reader.put(lw(T0, chan_data(0), S11));
    reader.put(sw(T0, 0, S0));
    reader.put(addi(S0, S0, 4));
    reader.put(sw(S0, 0, S1));
    reader.j_to("again");

    halt_all_threads();
    load_program(reader);
    cfg_write32(REG_LMEM + 16'(REFILL_POINTER >> 2), REFILL_RESULT);
    cfg_write32(REG_LINK_CONTROL, 1);
    cfg_write32(reg_thread_pc(0), 0);
    cfg_write32(reg_thread_control(0), 1);

    for (int delay = 4; delay < 40 && first_delivered < 0; delay++) begin
      free_slot_trial(trial++, delay, 0.0, delivered);
      if (delivered)
        first_delivered = delay;
    end
    check(first_delivered > 4,
          $sformatf("free-slot refill: first delivery at %0d link cycles after the release, so the sweep missed the reopen",
                    first_delivered));

    for (int phase = 1; phase < 10 && first_delivered > 4; phase++)
      for (int delay = first_delivered - 2; delay <= first_delivered + 1; delay++)
        free_slot_trial(trial++, delay, phase * 1.1, delivered);

    // Local headers back to back, each cut after its four bytes, then one
    // whole packet. At most a few of the 32 receive slots are taken at a
    // time, so no header may be dropped.
    begin
      tsu_packet whole = new(NODE_SELF, 1, 0);
      bit [31:0] drops_before;
      bit [31:0] drops_after;
      bit [31:0] start_pointer;
      bit [31:0] pointer;
      bit [31:0] words[$];

      whole.add_word(32'hE6F0_0000);
      whole.add_word(32'hE6F0_0001);
      cfg_read32(REG_LINK_DROPS, drops_before);
      read_word(REFILL_POINTER, start_pointer);
      for (int i = 0; i < 48; i++) begin
        link_item cut = packet_item(NODE_SELF, 1, 1 + i % 3, 2, 32'hE6E0_0000 + i);
        cut.truncate(4);
        send(cut);
      end
      void'(send_packet(whole));
      wait_source_idle();
      #(1us);
      cfg_read32(REG_LINK_DROPS, drops_after);
      check_equal(drops_after - drops_before, 0, "LINK_DROPS after local headers cut back to back");
      read_word(REFILL_POINTER, pointer);
      if (pointer - start_pointer != 8)
        fail($sformatf("whole packet after local headers cut back to back: channel end 0 read %0d words, expected 2",
                       (pointer - start_pointer) / 4));
      else begin
        read_words(start_pointer, 2, words);
        check(words[0] == whole.words[0] && words[1] == whole.words[1],
              "whole packet after local headers cut back to back arrived altered");
      end
    end
  endtask

  // One register-port access driven on the pins, with the cfg_clk cycle of its acknowledge
  task automatic pin_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit error, output bit [31:0] rdata, output longint ack_cycle);
    longint begun = cfg_cycle;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1;
    do
      @(negedge cfg_clk);
    while (cfg_ack !== 1'b1 && cfg_cycle - begun < 100);
    ack_cycle = cfg_cycle;
    error = cfg_error !== 1'b0 || cfg_ack !== 1'b1;
    rdata = cfg_rdata;
    cfg_req = 0;
    begun = cfg_cycle;
    do
      @(negedge cfg_clk);
    while (cfg_ack !== 1'b0 && cfg_cycle - begun < 100);
  endtask

  function automatic void check_latency(string what, longint latency, int earliest, int latest);
    string expected = earliest == latest ? $sformatf("%0d", latest) : $sformatf("%0d to %0d", earliest, latest);
    if (latency < earliest || latency > latest)
      fail($sformatf("%s: first transfer on edge %0d after the release, expected %s", what, latency, expected));
  endfunction

  // Release latency of each domain, counted in rising edges of the clock on
  // which its first transfer shows, edge 1 being the first after the reset
  // pin rises. The core and the link take a register-port access raised with
  // the pin, the register port a read held through its reset, and the port a
  // thread's write that waited through its reset.
  task automatic test_release_latency();
    rv_program writer = new_program(3);
    longint released;
    longint taken;
    bit error;
    bit [31:0] value;
    bit ok;

    // Core: a local-memory write raised in the first cfg_clk cycle after the release
    core_rst_n = 0;
    #(100ns);
    @(negedge cfg_clk);
    #(CFG_PERIOD / 2 - 0.4);
    core_rst_n = 1;
    released = cfg_cycle;
    pin_access(1, 16'h0F80, 32'h1A7E_0001, error, value, taken);
    check(!error, "core: register-port write in the first cfg_clk cycle after the release completed with an error");
    note($sformatf("release latency, core: write raised in cfg_clk cycle 1 after the release, acknowledged in cycle %0d",
                   taken - released));
    check_latency("core", taken - released, 8, 10);
    cfg_expect(16'h0F80, 32'h1A7E_0001, "core: word written in the first cfg_clk cycle after the release");

    // Link: a route-table write raised in the first cfg_clk cycle after the release
    link_rst_n = 0;
    #(100ns);
    @(negedge cfg_clk);
    #(CFG_PERIOD / 2 - 0.4);
    link_rst_n = 1;
    released = cfg_cycle;
    pin_access(1, REG_ROUTE + 16'h00C3, 32'h0000_5A02, error, value, taken);
    check(!error, "link: route write in the first cfg_clk cycle after the release completed with an error");
    note($sformatf("release latency, link: write raised in cfg_clk cycle 1 after the release, acknowledged in cycle %0d",
                   taken - released));
    check_latency("link", taken - released, 9, 10);
    cfg_expect(REG_ROUTE + 16'h00C3, 32'h0000_5A02, "link: route entry written in the first cfg_clk cycle after the release");

    // Register port: a read held on the pins through the reset
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    cfg_write = 0;
    cfg_addr = 16'h0F80;
    cfg_req = 1;
    #(100ns);
    @(negedge cfg_clk);
    #(CFG_PERIOD / 2 - 0.4);
    cfg_rst_n = 1;
    released = cfg_cycle;
    pin_access(0, 16'h0F80, 0, error, value, taken);
    check(!error && value == 32'h1A7E_0001, "register port: read held through its reset not served after the release");
    note($sformatf("release latency, register port: read held through the reset, acknowledged in cfg_clk cycle %0d",
                   taken - released));
    check_latency("register port", taken - released, 10, 10);

    // Port: a thread waits on a port write while the port is in reset
    writer.put(addi(T0, ZERO, 'h5C));
    writer.put(sw(T0, port_out(3), S10));
    halt(writer);
    load_program(writer);
    port_rst_n = 0;
    start_thread(3, writer.origin);
    #(300ns);
    check_equal(pio_out[31:24], 0, "port: write applied while the port was in reset");
    @(negedge port_clk);
    #(PORT_PERIOD / 2 - 0.4);
    port_rst_n = 1;
    released = port_cycle;
    while (pio_out[31:24] !== 8'h5C && port_cycle - released < 100)
      @(negedge port_clk);
    check_equal(pio_out[31:24], 'h5C, "port: write waiting on the reset not applied after the release");
    note($sformatf("release latency, port: waiting write shown on pio_out from port_clk cycle %0d after the release",
                   port_cycle - released));
    check_latency("port", port_cycle - released, 12, 12);
    wait_halted(8'h08, 20, ok);
  endtask

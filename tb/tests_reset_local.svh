// Local packets cut by a core reset, and their count in LINK_DROPS

  localparam int RESET_LOCAL_RESULT = 'h3000;
  localparam int RESET_LOCAL_POINTER = 'h2FF0;
  localparam int RESET_LOCAL_CHANEND = 1;

  int reset_local_trials;

  // Reader on channel end 1, which stores every word it takes and then the
  // address of the next free word
  function automatic rv_program reset_local_reader();
    rv_program p = new(0);
    io_prologue(p);
    p.li(S0, RESET_LOCAL_RESULT);
    p.li(S1, RESET_LOCAL_POINTER);
    p.put(sw(S0, 0, S1));
    p.label("again");
    p.put(lw(T0, chan_data(RESET_LOCAL_CHANEND), S11));
    p.put(sw(T0, 0, S0));
    p.put(addi(S0, S0, 4));
    p.put(sw(S0, 0, S1));
    p.j_to("again");
    return p;
  endfunction

  // A core reset clears NODE and halts the reader; the route and LINK_CONTROL stay
  task automatic reset_local_restore();
    cfg_write32(REG_NODE, NODE_SELF);
    cfg_write32(reg_thread_pc(0), 0);
    cfg_write32(reg_thread_control(0), 1);
    #(2us);
  endtask

  // A whole 64-byte local packet with the core out of reset is delivered and not counted
  task automatic reset_local_whole(string what);
    link_item item = packet_item(NODE_SELF, 1, RESET_LOCAL_CHANEND, 15, 32'hE700_0000 + reset_local_trials++);
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [31:0] start_pointer;
    bit [31:0] pointer;
    bit [31:0] words[$];

    cfg_read32(REG_LINK_DROPS, drops_before);
    read_word(RESET_LOCAL_POINTER, start_pointer);
    send(item);
    wait_source_idle();

    // A lone thread takes about 350 ns a word
    for (int k = 0; k < 40; k++) begin
      read_word(RESET_LOCAL_POINTER, pointer);
      if (pointer - start_pointer >= 60)
        break;
      #(500ns);
    end
    cfg_read32(REG_LINK_DROPS, drops_after);
    check_equal(drops_after - drops_before, 0, {what, ": LINK_DROPS for a whole local packet"});
    if (pointer - start_pointer != 60) begin
      fail($sformatf("%s: channel end %0d took %0d words of a whole local packet, expected 15", what,
                     RESET_LOCAL_CHANEND, (pointer - start_pointer) / 4));
      return;
    end
    read_words(start_pointer, 15, words);
    foreach (words[i])
      if (words[i] != item.packet.words[i]) begin
        fail($sformatf("%s: word %0d of a whole local packet is %08h, expected %08h", what, i, words[i],
                       item.packet.words[i]));
        break;
      end
  endtask

  // Sends a 64-byte local packet and asserts core_rst_n once cut of its bytes
  // have entered, phase_ns after the falling link_clk edge. Returns the
  // change of LINK_DROPS read after the release.
  task automatic reset_local_cut(input int cut, input real phase_ns, input real width_ns, output int counted);
    link_item item = packet_item(NODE_SELF, 1, RESET_LOCAL_CHANEND, 15, 32'hE780_0000 + reset_local_trials++);
    bit [31:0] drops_before;
    bit [31:0] drops_after;

    cfg_read32(REG_LINK_DROPS, drops_before);
    send(item);
    while (item.capture_cycle < 0 || link_cycle < item.capture_cycle + cut - 1)
      @(negedge link_clk);
    #(phase_ns * 1ns);
    core_rst_n = 0;
    #(width_ns * 1ns);
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    wait_source_idle();
    #(1us);

    cfg_read32(REG_LINK_DROPS, drops_after);
    counted = int'(drops_after - drops_before);
    reset_local_restore();
  endtask

  task automatic test_reset_local();
    bit [15:0] routes[int];
    int long_cuts[6] = '{8, 20, 40, 52, 60, 63};
    int counted;

    reset_all();
    routes[NODE_SELF] = route_entry(ROUTE_LOCAL);
    cfg_write32(REG_NODE, NODE_SELF);
    enable_link(routes);
    load_program(reset_local_reader());
    reset_local_restore();
    reset_local_whole("before any core reset");

    // Core reset of 100 link cycles that outlasts the packet
    foreach (long_cuts[i]) begin
      int cut = long_cuts[i];
      for (int phase = 0; phase < 3; phase++) begin
        string what = $sformatf("core reset of 100 link cycles after %0d bytes, phase %0d", cut, phase);
        reset_local_cut(cut, phase * 1.6, 100 * LINK_PERIOD, counted);
        check_equal(counted, 1, {what, ": LINK_DROPS increase"});
      end
      reset_local_whole($sformatf("after a long core reset at %0d bytes", cut));
    end

    // Core reset of 100 ns that ends before the packet does. Around 50 bytes
    // the packet's end and the crossing's close fall within a few cycles.
    for (int cut = 8; cut <= 63; cut += cut < 40 ? 16 : 1) begin
      for (int phase = 0; phase < 2; phase++) begin
        string what = $sformatf("core reset of 100 ns after %0d bytes, phase %0d", cut, phase);
        reset_local_cut(cut, phase * 2.5, 100, counted);
        check_equal(counted, 1, {what, ": LINK_DROPS increase"});
      end
    end
    reset_local_whole("after the short core resets");

    // Core reset just after the last byte entered, while the packet is still
    // inside the tile. It may or may not reach the core before the reset, but
    // it is never counted twice.
    for (int cut = 64; cut <= 69; cut++)
      for (int phase = 0; phase < 4; phase++) begin
        reset_local_cut(cut, phase * 1.2, 100, counted);
        check(counted <= 1, $sformatf("core reset %0d link cycles after the last byte, phase %0d: LINK_DROPS rose by %0d",
                                      cut - 64, phase, counted));
      end
    reset_local_whole("after core resets at the packet's end");
  endtask

// Clocks, resets, register port, link source and sink, port monitor

  string test_name;
  int unsigned seed;
  int failures;
  string first_failure;

  real core_period = 8.695;
  localparam real LINK_PERIOD = 10.0;
  localparam real PORT_PERIOD = 20.0;
  localparam real CFG_PERIOD = 40.0;

  longint core_cycle;
  longint link_cycle;
  longint port_cycle;
  longint cfg_cycle;

  // Register-port map
  localparam bit [15:0] REG_LMEM = 16'h0000;
  localparam bit [15:0] REG_ROUTE = 16'h1000;
  localparam bit [15:0] REG_NODE = 16'h2100;
  localparam bit [15:0] REG_CORE_DROPS = 16'h2101;
  localparam bit [15:0] REG_LINK_CONTROL = 16'h3000;
  localparam bit [15:0] REG_LINK_DROPS = 16'h3001;
  localparam bit [15:0] REG_LINK_ERRORS = 16'h3002;

  function automatic bit [15:0] reg_thread_pc(int t);      return 16'h2000 + 16'(8 * t); endfunction
  function automatic bit [15:0] reg_thread_vector(int t);  return 16'h2001 + 16'(8 * t); endfunction
  function automatic bit [15:0] reg_thread_control(int t); return 16'h2002 + 16'(8 * t); endfunction

  localparam int STATE_HALTED = 0;
  localparam int STATE_RUNNING = 1;
  localparam int STATE_WAITING = 2;
  localparam int STATE_REPLAY = 3;

  // Reporting

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    $display("[%0t] check failed: %s", $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void check_equal(longint actual, longint expected, string what);
    if (actual != expected)
      fail($sformatf("%s: got %0h, expected %0h", what, actual, expected));
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %s (%0d checks failed)", test_name, first_failure, failures);
    $finish;
  endtask

  // Clocks

  task automatic start_clocks();
    real phase_link = ($urandom % 1000) / 100.0;
    real phase_port = ($urandom % 2000) / 100.0;
    real phase_cfg = ($urandom % 4000) / 100.0;
    fork
      forever begin
        #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #(phase_link);
        forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
      end
      begin
        #(phase_port);
        forever #(PORT_PERIOD / 2.0) port_clk = ~port_clk;
      end
      begin
        #(phase_cfg);
        forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  endtask

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge link_clk) link_cycle <= link_cycle + 1;
  always @(posedge port_clk) port_cycle <= port_cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  task automatic wait_core(int n);   repeat (n) @(negedge core_clk); endtask
  task automatic wait_link(int n);   repeat (n) @(negedge link_clk); endtask
  task automatic wait_port(int n);   repeat (n) @(negedge port_clk); endtask
  task automatic wait_cfg(int n);    repeat (n) @(negedge cfg_clk); endtask

  // Resets

  longint core_release_cycle;

  // Each domain leaves reset at its own random time, off its clock edges
  task automatic reset_all();
    core_rst_n = 0;
    link_rst_n = 0;
    port_rst_n = 0;
    cfg_rst_n = 0;
    #(200ns);

    // Stepped in 1 ns rather than forked, because a fork in a task that many
    // tests call is compiled wrongly by the simulator
    begin
      int release_ns[4];
      foreach (release_ns[i])
        release_ns[i] = $urandom % 40;
      for (int ns = 0; ns < 40; ns++) begin
        if (release_ns[0] == ns) begin
          core_rst_n = 1;
          core_release_cycle = core_cycle;
        end
        if (release_ns[1] == ns)
          link_rst_n = 1;
        if (release_ns[2] == ns)
          port_rst_n = 1;
        if (release_ns[3] == ns)
          cfg_rst_n = 1;
        if (core_rst_n && link_rst_n && port_rst_n && cfg_rst_n)
          break;
        #(1ns);
      end
    end
    wait_cfg(4);
  endtask

  // Register port

  localparam int CFG_TIMEOUT = 500;

  // Every access goes through one server process, so that the handshake
  // code exists once in the compiled bench
  class cfg_request;
    bit write;
    bit [15:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit error;
  endclass

  cfg_request cfg_queue[$];
  int cfg_issued;
  int cfg_completed;

  task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    cfg_request request = new;
    int ticket;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    cfg_queue.push_back(request);
    cfg_issued++;
    ticket = cfg_issued;
    while (!(cfg_completed >= ticket))
      @(negedge cfg_clk);
    rdata = request.rdata;
    error = request.error;
  endtask

  initial begin : cfg_server
    forever begin
      cfg_request request;
      longint begun;
      @(negedge cfg_clk);
      if (cfg_queue.size() == 0)
        continue;
      request = cfg_queue.pop_front();
      cfg_write = request.write;
      cfg_addr = request.address;
      cfg_wdata = request.wdata;
      cfg_req = 1;
      begun = cfg_cycle;
      do
        @(negedge cfg_clk);
      while (!cfg_ack && cfg_cycle - begun < CFG_TIMEOUT);
      if (!cfg_ack) begin
        fail($sformatf("register port: no acknowledge for %s of %04h", request.write ? "write" : "read",
                       request.address));
        request.rdata = 0;
        request.error = 1;
        cfg_req = 0;
        cfg_completed++;
        continue;
      end
      request.rdata = cfg_rdata;
      request.error = cfg_error;
      if ((request.write || request.error) && request.rdata != 0)
        fail($sformatf("register port: read data %08h after a %s of %04h", request.rdata,
                       request.error ? "failed access" : "write", request.address));
      cfg_req = 0;
      begun = cfg_cycle;
      do
        @(negedge cfg_clk);
      while (cfg_ack && cfg_cycle - begun < CFG_TIMEOUT);
      if (cfg_ack)
        fail("register port: acknowledge stays high");
      cfg_completed++;
    end
  end

  task automatic cfg_write32(bit [15:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit error;
    cfg_access(1, address, value, rdata, error);
    if (error)
      fail($sformatf("register port: write of %08h to %04h completed with an error", value, address));
  endtask

  task automatic cfg_read32(input bit [15:0] address, output bit [31:0] value);
    bit error;
    cfg_access(0, address, 0, value, error);
    if (error)
      fail($sformatf("register port: read of %04h completed with an error", address));
  endtask

  task automatic cfg_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    cfg_read32(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic cfg_expect_error(bit write, bit [15:0] address, string what);
    bit [31:0] value;
    bit error;
    cfg_access(write, address, 32'h5A5A_A5A5, value, error);
    if (!error)
      fail($sformatf("%s: %s of %04h completed without an error", what, write ? "write" : "read", address));
  endtask

  // Handshake rules seen from the host
  bit cfg_ack_last;
  bit cfg_req_last;
  always @(negedge cfg_clk) begin
    if (cfg_rst_n === 1'b0 && (cfg_ack !== 1'b0 || cfg_error !== 1'b0))
      fail("register port: acknowledge or error high while the port is in reset");
    if (cfg_rst_n === 1'b1 && cfg_ack === 1'b1 && !cfg_ack_last && !cfg_req_last)
      fail("register port: acknowledge without a request");
    cfg_ack_last <= cfg_ack === 1'b1;
    cfg_req_last <= cfg_req;
  end

  // Scan outputs stay low in functional mode
  always @(negedge core_clk)
    if (core_cycle > 4 && scan_en === 1'b0 && scan_out !== 8'h00)
      fail($sformatf("scan_out is %02h with scan_en low", scan_out));

  // Threads and programs

  task automatic load_words(int unsigned byte_address, bit [31:0] words[$]);
    foreach (words[i])
      cfg_write32(REG_LMEM + 16'((byte_address >> 2) + i), words[i]);
  endtask

  // Program loads, waits for halts and block reads each run in one process,
  // so that their code exists once in the compiled bench
  rv_program load_request;
  int load_requests;
  int load_done;
  bit [7:0] halt_mask;
  int halt_timeout;
  bit halt_ok;
  int halt_requests;
  int halt_done;
  int unsigned block_address;
  int block_count;
  bit [31:0] block_words[$];
  int block_requests;
  int block_done;

  task automatic load_program(rv_program p);
    load_request = p;
    load_requests++;
    while (!(load_done == load_requests))
      @(negedge cfg_clk);
  endtask

  task automatic wait_halted(input bit [7:0] mask, input int timeout_us, output bit ok);
    halt_mask = mask;
    halt_timeout = timeout_us;
    halt_requests++;
    while (!(halt_done == halt_requests))
      @(negedge cfg_clk);
    ok = halt_ok;
  endtask

  task automatic read_words(input int unsigned byte_address, input int count, output bit [31:0] words[$]);
    block_address = byte_address;
    block_count = count;
    block_requests++;
    while (!(block_done == block_requests))
      @(negedge cfg_clk);
    words = block_words;
  endtask

  initial
    forever begin
      while (!(load_done < load_requests || halt_done < halt_requests || block_done < block_requests))
        @(negedge cfg_clk);
      if (load_done < load_requests) begin
        load_program_body(load_request);
        load_done++;
      end else if (halt_done < halt_requests) begin
        wait_halted_body(halt_mask, halt_timeout, halt_ok);
        halt_done++;
      end else begin
        read_words_body(block_address, block_count, block_words);
        block_done++;
      end
    end

  task automatic load_program_body(rv_program p);
    string message;
    if (!p.finish(message))
      fail({"assembler: ", message});
    load_words(p.origin, p.code);
  endtask

  task automatic read_words_body(input int unsigned byte_address, input int count, output bit [31:0] words[$]);
    words = {};
    for (int i = 0; i < count; i++) begin
      bit [31:0] w;
      cfg_read32(REG_LMEM + 16'((byte_address >> 2) + i), w);
      words.push_back(w);
    end
  endtask

  task automatic read_word(input int unsigned byte_address, output bit [31:0] w);
    cfg_read32(REG_LMEM + 16'(byte_address >> 2), w);
  endtask

  task automatic start_thread(int t, int unsigned pc, int unsigned vector = 0);
    cfg_write32(reg_thread_pc(t), pc);
    cfg_write32(reg_thread_vector(t), vector);
    cfg_write32(reg_thread_control(t), 1);
  endtask

  task automatic thread_state(input int t, output int state);
    bit [31:0] value;
    cfg_read32(reg_thread_control(t), value);
    state = int'(value);
  endtask

  // Polls until every thread in the mask has halted
  task automatic wait_halted_body(input bit [7:0] mask, input int timeout_us, output bit ok);
    longint deadline = longint'($time) + longint'(timeout_us) * 1000;
    ok = 0;
    while ($time < deadline) begin
      bit all_halted = 1;
      for (int t = 0; t < 8; t++)
        if (mask[t]) begin
          int state;
          thread_state(t, state);
          if (state != STATE_HALTED)
            all_halted = 0;
        end
      if (all_halted) begin
        ok = 1;
        return;
      end
      #(500ns);
    end
    fail($sformatf("threads %08b still not halted after %0d us", mask, timeout_us));
  endtask

  // Waits until a result word in local memory changes from its initial value
  task automatic wait_word(input int unsigned byte_address, input bit [31:0] not_value, input int timeout_us,
                           output bit [31:0] w);
    longint deadline = longint'($time) + longint'(timeout_us) * 1000;
    do begin
      read_word(byte_address, w);
      if (w != not_value)
        return;
      #(300ns);
    end while ($time < deadline);
    fail($sformatf("local memory word %04h still %08h after %0d us", byte_address, not_value, timeout_us));
  endtask

  task automatic halt_all_threads();
    for (int t = 0; t < 8; t++)
      cfg_write32(reg_thread_control(t), 2);
  endtask

  // Link source (west)

  class link_item;
    byte unsigned data[$];
    logic [4:0] check_bits[$];
    bit start[$];
    int gap_before;
    bit ignore_stop;
    tsu_packet packet;
    longint capture_cycle = -1;
    longint end_cycle = -1;

    function new(tsu_packet packet = null);
      byte unsigned b[$];
      this.packet = packet;
      if (packet != null) begin
        packet.to_bytes(b);
        foreach (b[i]) begin
          data.push_back(b[i]);
          check_bits.push_back(secded_encode(b[i]));
          start.push_back(i == 0);
        end
      end
    endfunction

    function void flip(int index, int position);
      logic [7:0] d = data[index];
      logic [4:0] c = check_bits[index];
      secded_flip(d, c, position);
      data[index] = d;
      check_bits[index] = c;
    endfunction

    function void truncate(int length);
      while (data.size() > length) begin
        void'(data.pop_back());
        void'(check_bits.pop_back());
        void'(start.pop_back());
      end
    endfunction
  endclass

  link_item source_queue[$];
  link_item source_current;
  int source_index;
  int source_gap;
  int stop_delay = 1;
  bit stop_history[16];
  longint source_bytes;
  longint source_idle_cycles;
  bit source_active;

  task automatic send(link_item item);
    source_queue.push_back(item);
  endtask

  function automatic link_item send_packet(tsu_packet p, int gap_before = 0);
    link_item item = new(p);
    item.gap_before = gap_before;
    source_queue.push_back(item);
    return item;
  endfunction

  // Constructed in two steps, because a function call as a constructor
  // argument is evaluated wrongly by the simulator
  function automatic link_item packet_item(int node, int prio, int chanend, int words, bit [31:0] tag);
    tsu_packet p = make_packet(node, prio, chanend, words, tag);
    link_item item;
    item = new(p);
    return item;
  endfunction

  task automatic wait_source_idle(int timeout_us = 200);
    longint deadline = longint'($time) + longint'(timeout_us) * 1000;
    while ((source_queue.size() > 0 || source_current != null) && $time < deadline)
      @(negedge link_clk);
    if (source_queue.size() > 0 || source_current != null)
      fail($sformatf("link source still has %0d packets after %0d us", source_queue.size(), timeout_us));
  endtask

  always @(negedge link_clk) begin
    for (int i = 15; i > 0; i--)
      stop_history[i] <= stop_history[i - 1];
    stop_history[0] <= lrx_stop === 1'b1;
  end

  // Drives one byte per link cycle; a packet starts only when the stop seen
  // stop_delay cycles late is low, which models the upstream round trip.
  always @(negedge link_clk) begin
    bit stopped;
    stopped = stop_delay <= 1 ? lrx_stop === 1'b1 : stop_history[stop_delay - 2];
    if (source_current == null && source_queue.size() > 0) begin
      if (source_gap < source_queue[0].gap_before)
        source_gap++;
      else if (!source_queue[0].start[0] || source_queue[0].ignore_stop || !stopped) begin
        source_current = source_queue.pop_front();
        source_index = 0;
        source_gap = 0;
      end
    end
    if (source_current != null) begin
      lrx_data <= source_current.data[source_index];
      lrx_check <= source_current.check_bits[source_index];
      lrx_start <= source_current.start[source_index];
      lrx_valid <= 1;
      if (source_index == 0)
        source_current.capture_cycle = link_cycle + 1;
      source_bytes++;
      source_index++;
      if (source_index == source_current.data.size()) begin
        source_current.end_cycle = link_cycle + 1;
        source_current = null;
      end
    end else begin
      lrx_data <= 8'($urandom);
      lrx_check <= 5'($urandom);
      lrx_start <= 0;
      lrx_valid <= 0;
      source_idle_cycles++;
    end
  end

  // Optional trace of both link directions
  bit link_trace;
  initial link_trace = $test$plusargs("link_trace");
  always @(negedge link_clk)
    if (link_trace && (lrx_valid || ltx_valid || lrx_stop !== stop_history[0]))
      $display("[%0t] link %0d west %b%b %02h stop %b | east %b%b %02h %05b stop %b", $time, link_cycle, lrx_valid,
               lrx_start, lrx_data, lrx_stop, ltx_valid, ltx_start, ltx_data, ltx_check, ltx_stop);

  // Link sink (east)

  class east_capture;
    byte unsigned data[$];
    bit poisoned[$];
    longint start_cycle;
    longint end_cycle;
    longint idle_since;
    bit truncated;

    function int poisoned_count();
      int n = 0;
      foreach (poisoned[i])
        n += poisoned[i];
      return n;
    endfunction

    function bit [31:0] tag();
      return data.size() >= 8 ? {data[7], data[6], data[5], data[4]} : 0;
    endfunction
  endclass

  east_capture east_log[$];
  east_capture sink_current;
  int sink_expected_length;
  longint east_bytes;
  longint east_poisoned_bytes;
  bit allow_east_truncation;
  int stop_run;

  longint idle_since;
  always @(negedge link_clk)
    if (ltx_valid === 1'b1 || ltx_stop === 1'b1)
      idle_since <= link_cycle + 1;

  // Held high by a test; applied at the next negedge
  bit sink_stop;
  always @(negedge link_clk) ltx_stop <= sink_stop;

  always @(negedge link_clk) begin
    bit poisoned;
    if (ltx_stop === 1'b1)
      stop_run <= stop_run + 1;
    else
      stop_run <= 0;
    if (link_rst_n === 1'b1 && ltx_valid === 1'b1) begin
      if (ltx_check === secded_encode(ltx_data))
        poisoned = 0;
      else if (ltx_check === secded_poison(ltx_data))
        poisoned = 1;
      else begin
        poisoned = 1;
        fail($sformatf("east byte %02h has check bits %05b, neither clean nor poisoned", ltx_data, ltx_check));
      end
      east_bytes++;
      east_poisoned_bytes += poisoned;
      if (ltx_start === 1'b1) begin
        if (sink_current != null)
          fail($sformatf("east: start after %0d bytes of a packet", sink_current.data.size()));
        if (stop_run >= 6)
          fail($sformatf("east: packet started with ltx_stop high for %0d cycles", stop_run));
        sink_current = new;
        sink_current.start_cycle = link_cycle;
        sink_current.idle_since = idle_since;
        sink_expected_length = 64;
      end else if (sink_current == null) begin
        fail("east: valid byte outside a packet");
      end
      if (sink_current != null) begin
        sink_current.data.push_back(ltx_data);
        sink_current.poisoned.push_back(poisoned);
        if (sink_current.data.size() == 4)
          sink_expected_length = ltx_data[7] ? 64 : 16;
        if (sink_current.data.size() <= 4 && poisoned)
          fail("east: poisoned header byte");
        if (sink_current.data.size() == sink_expected_length) begin
          sink_current.end_cycle = link_cycle;
          east_log.push_back(sink_current);
          sink_current = null;
        end
      end
    end else if (sink_current != null) begin
      if (!allow_east_truncation)
        fail($sformatf("east: valid fell after %0d bytes of a packet", sink_current.data.size()));
      sink_current.truncated = 1;
      sink_current.end_cycle = link_cycle;
      east_log.push_back(sink_current);
      sink_current = null;
    end
    if (link_rst_n === 1'b1 && link_cycle > 2 && (ltx_valid === 1'bx || ltx_start === 1'bx))
      fail("east: framing outputs unknown");
  end

  // Bytes of an expected packet against a captured one; poison is allowed only from poison_from on
  function automatic bit east_matches(east_capture c, tsu_packet expected, int poison_from = 1000);
    byte unsigned b[$];
    expected.to_bytes(b);
    if (c.data.size() != b.size())
      return 0;
    foreach (b[i]) begin
      if (i >= poison_from && c.poisoned[i])
        continue;
      if (c.poisoned[i] || c.data[i] != b[i])
        return 0;
    end
    return 1;
  endfunction

  function automatic int find_east(bit [31:0] tag, int from = 0);
    for (int i = from; i < east_log.size(); i++)
      if (east_log[i].tag() == tag)
        return i;
    return -1;
  endfunction

  task automatic wait_east(int count, int timeout_us);
    longint deadline = longint'($time) + longint'(timeout_us) * 1000;
    while (east_log.size() < count && $time < deadline)
      @(negedge link_clk);
  endtask

  // Header latency of a pass-through packet, counted only when the east
  // output carried nothing and ltx_stop was low from its capture to its start
  int passthrough_worst = -1;
  int passthrough_measured;

  function automatic void record_latency(link_item item, east_capture c);
    int latency = int'(c.start_cycle - item.capture_cycle);
    if (item.capture_cycle < 0 || c.idle_since > item.capture_cycle)
      return;
    passthrough_measured++;
    if (latency > passthrough_worst)
      passthrough_worst = latency;
    if (latency > 9)
      fail($sformatf("pass-through header latency %0d link cycles, over 9 (tag %08h)", latency, c.tag()));
  endfunction

  // Checks a pass-through packet against its source item and records latency
  function automatic bit check_passthrough(link_item item, east_capture c, byte unsigned prio,
                                           int poison_from = 1000);
    tsu_packet expected = item.packet.copy();
    expected.prio = prio;
    if (!east_matches(c, expected, poison_from)) begin
      fail($sformatf("pass-through packet %s arrived altered", item.packet.describe()));
      return 0;
    end
    record_latency(item, c);
    return 1;
  endfunction

  // Ports

  class port_sample;
    longint cycle;
    bit [31:0] out;
    bit [31:0] oe;
  endclass

  port_sample port_log[$];
  bit [31:0] pio_out_last;
  bit [31:0] pio_oe_last;
  bit [31:0] pio_in_history[$];

  always @(negedge port_clk) begin
    if (port_rst_n === 1'b1 && (^pio_out === 1'bx || ^pio_oe === 1'bx) && port_cycle > 4)
      fail("port outputs unknown");
    if (pio_out !== pio_out_last || pio_oe !== pio_oe_last) begin
      port_sample s;
      s = new;
      s.cycle = port_cycle;
      s.out = pio_out;
      s.oe = pio_oe;
      port_log.push_back(s);
      pio_out_last = pio_out;
      pio_oe_last = pio_oe;
    end
  end

  // The pins as each port_clk rising edge samples them
  always @(posedge port_clk) begin
    pio_in_history.push_back(pio_in);
    if (pio_in_history.size() > 64)
      void'(pio_in_history.pop_front());
  end

  // Values seen on one port's pio_out byte, in order, without repeats
  function automatic void port_values(input int port, input longint from_cycle, output bit [7:0] values[$]);
    values = {};
    foreach (port_log[i])
      if (port_log[i].cycle >= from_cycle) begin
        bit [7:0] v = port_log[i].out[8*port +: 8];
        if (values.size() == 0 || values[$] != v)
          values.push_back(v);
      end
  endfunction

  // Common configuration

  // Channel ends of the tile as built, its parameter default
  localparam int NUM_CHANENDS = 8;

  localparam int NODE_SELF = 5;
  localparam int NODE_FAR = 20;

  task automatic enable_link(bit [15:0] routes[int]);
    foreach (routes[n])
      cfg_write32(REG_ROUTE + 16'(n), routes[n]);
    cfg_write32(REG_LINK_CONTROL, 1);
  endtask

  function automatic tsu_packet make_packet(int node, int prio, int chanend, int words, bit [31:0] tag);
    tsu_packet p = new(node, prio, chanend);
    p.add_word(tag);
    for (int i = 1; i < words; i++)
      p.add_word($urandom);
    return p;
  endfunction

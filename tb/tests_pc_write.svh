// Register-port PC writes to a running thread

  localparam int PC_WRITE_THREAD = 5;
  localparam int PC_WRITE_ROUTINE = 'h0800;
  localparam int PC_WRITE_MARKER = 'h3000;
  localparam bit [31:0] PC_WRITE_MARKER_VALUE = 32'h5EC0_0DE5;

  // A cfg cycle is about 4.6 core cycles, so 32 consecutive delays in cfg cycles put the write in each of
  // the eight cycles between two issues of the lone thread, most of them three times or more.
  localparam int PC_WRITE_TRIES = 32;

  task automatic test_pc_write();
    rv_program loop = new(0);
    rv_program routine = new(PC_WRITE_ROUTINE);

    reset_all();

    // Loop and marker routine
    loop.label("loop");
    loop.put(addi(T0, T0, 1));
    loop.j_to("loop");
    load_program(loop);

    routine.put(lui(GP, 20'h80000));
    routine.li(S2, PC_WRITE_MARKER);
    routine.li(T1, PC_WRITE_MARKER_VALUE);
    routine.put(sw(T1, 0, S2));
    halt(routine);
    load_program(routine);

    for (int delay = 0; delay < PC_WRITE_TRIES; delay++)
      pc_write_running(delay);
    for (int delay = 0; delay < 8; delay++)
      pc_write_after_halt(delay);
  endtask

  task automatic pc_write_start_loop();
    int state;
    cfg_write32(REG_LMEM + 16'(PC_WRITE_MARKER >> 2), 0);
    cfg_write32(reg_thread_pc(PC_WRITE_THREAD), 0);
    cfg_write32(reg_thread_control(PC_WRITE_THREAD), 1);
    #(2us);
    thread_state(PC_WRITE_THREAD, state);
    check_equal(state, STATE_RUNNING, "thread 5 in its loop");
  endtask

  task automatic pc_write_expect_routine(string what);
    int state;
    bit [31:0] marker;
    #(2us);
    thread_state(PC_WRITE_THREAD, state);
    check_equal(state, STATE_HALTED, {"thread 5 state ", what});
    read_word(PC_WRITE_MARKER, marker);
    check_equal(marker, PC_WRITE_MARKER_VALUE, {"marker ", what});

    // Park the thread for the next try
    if (state != STATE_HALTED) begin
      bit [31:0] pc;
      cfg_read32(reg_thread_pc(PC_WRITE_THREAD), pc);
      note($sformatf("thread 5 still running %s, PC %04h", what, pc));
      cfg_write32(reg_thread_control(PC_WRITE_THREAD), 2);
      #(1us);
    end
  endtask

  // THREAD_PC written while the loop runs
  task automatic pc_write_running(int delay);
    string what = $sformatf("after a THREAD_PC write %0d cfg cycles into the loop", delay);
    pc_write_start_loop();
    wait_cfg(delay);
    cfg_write32(reg_thread_pc(PC_WRITE_THREAD), PC_WRITE_ROUTINE);
    pc_write_expect_routine(what);
  endtask

  // Halt, THREAD_PC write and start as three back-to-back accesses. Each access takes several cfg cycles,
  // so the halted thread's last instruction has retired before the PC write lands.
  task automatic pc_write_after_halt(int delay);
    string what = $sformatf("after halt, THREAD_PC write and start %0d cfg cycles into the loop", delay);
    pc_write_start_loop();
    wait_cfg(delay);
    cfg_write32(reg_thread_control(PC_WRITE_THREAD), 2);
    cfg_write32(reg_thread_pc(PC_WRITE_THREAD), PC_WRITE_ROUTINE);
    cfg_expect(reg_thread_pc(PC_WRITE_THREAD), PC_WRITE_ROUTINE, {"THREAD_PC ", what});
    cfg_write32(reg_thread_control(PC_WRITE_THREAD), 1);
    pc_write_expect_routine(what);
  endtask

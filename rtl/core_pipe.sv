// Barrel pipeline with its scheduler, local memory and register files
//
// Eight threads share an eight-stage RV32I pipeline (IS, IF, ID, RR, EX, MA, MD, WB) with at most
// one instruction per thread in flight, so there is no forwarding and no interlock. Instructions
// and data share four local-memory banks, arbitrated each cycle between the fetch at IS, the data
// access at MA and the register port. Each register-file copy serves one read port.

module core_pipe
  import tsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     gate_test,

  output logic                     io_valid,
  output logic                     io_write,
  output logic [THREAD_BITS-1:0]   io_thread,
  output logic [15:2]              io_addr,
  output logic [31:0]              io_wdata,
  input  logic                     io_ready,
  input  logic [RESOURCE_BITS-1:0] io_wait_id,
  input  logic [31:0]              io_rdata,

  input  logic [NUM_THREADS-1:0]   event_flag,
  output logic [NUM_THREADS-1:0]   wake_taken,
  input  logic [NUM_RESOURCES-1:0] resource_ready,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [15:0]              cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_done,
  output logic [31:0]              cfg_rdata
);

  // Context clock gates
  logic [NUM_THREADS-1:0] context_clk;
  logic [NUM_THREADS-1:0] context_enable;

  for (genvar t = 0; t < NUM_THREADS; t++) begin : gen_context_gate
    clock_gate u_context_clock_gate (
      .clk         (clk),
      .enable      (context_enable[t]),
      .test_enable (gate_test),
      .gated_clk   (context_clk[t])
    );
  end

  // Scheduler
  logic                     fetch_valid;
  logic [THREAD_BITS-1:0]   fetch_thread;
  logic [PC_BITS-1:2]       fetch_pc;
  logic                     data_valid;
  logic                     data_write;
  logic [PC_BITS-1:3]       data_addr;
  logic [31:0]              data_wdata;
  logic [7:0]               data_byte_enable;
  logic                     data_cancel;
  logic                     cfg_bank_busy;
  logic [1:0]               cfg_bank;
  logic                     retire_valid;
  logic [THREAD_BITS-1:0]   retire_thread;
  logic                     retire_pc_write;
  logic [PC_BITS-1:2]       retire_pc;
  logic                     retire_wfi;
  logic                     retire_halt;
  logic                     retire_not_ready;
  logic [RESOURCE_BITS-1:0] retire_wait_id;
  logic                     retire_vector_write;
  logic [PC_BITS-1:2]       retire_vector;
  logic [THREAD_BITS-1:0]   lookup_thread;
  logic [PC_BITS-1:2]       lookup_vector;
  logic                     sched_cfg_done;
  logic [31:0]              sched_cfg_rdata;
  logic                     bank_cfg_done;
  logic [31:0]              bank_cfg_rdata;

  thread_sched u_thread_sched (
    .clk                 (clk),
    .rst_n               (rst_n),
    .gate_test           (gate_test),
    .context_clk         (context_clk),
    .context_enable      (context_enable),
    .event_flag          (event_flag),
    .wake_taken          (wake_taken),
    .resource_ready      (resource_ready),
    .data_bank_busy      (data_valid),
    .data_bank           (data_addr[13:12]),
    .cfg_bank_busy       (cfg_bank_busy),
    .cfg_bank            (cfg_bank),
    .fetch_valid         (fetch_valid),
    .fetch_thread        (fetch_thread),
    .fetch_pc            (fetch_pc),
    .retire_valid        (retire_valid),
    .retire_thread       (retire_thread),
    .retire_pc_write     (retire_pc_write),
    .retire_pc           (retire_pc),
    .retire_wfi          (retire_wfi),
    .retire_halt         (retire_halt),
    .retire_not_ready    (retire_not_ready),
    .retire_wait_id      (retire_wait_id),
    .retire_vector_write (retire_vector_write),
    .retire_vector       (retire_vector),
    .lookup_thread       (lookup_thread),
    .lookup_vector       (lookup_vector),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata[PC_BITS-1:0]),
    .cfg_done            (sched_cfg_done),
    .cfg_rdata           (sched_cfg_rdata)
  );

  assign cfg_done = sched_cfg_done | bank_cfg_done;
  assign cfg_rdata = sched_cfg_rdata | bank_cfg_rdata;

  // Bank arbitration
  logic [LMEM_BANKS-1:0]       bank_access;
  logic [LMEM_BANKS-1:0]       bank_write;
  logic [LMEM_BANKS-1:0][8:0]  bank_addr;
  logic [LMEM_BANKS-1:0][63:0] bank_wdata;
  logic [LMEM_BANKS-1:0][7:0]  bank_byte_enable;
  logic [LMEM_BANKS-1:0][63:0] bank_rdata;

  bank_arbiter u_bank_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .fetch_valid      (fetch_valid),
    .fetch_addr       (fetch_pc[PC_BITS-1:3]),
    .data_valid       (data_valid),
    .data_write       (data_write),
    .data_addr        (data_addr),
    .data_wdata       (data_wdata),
    .data_byte_enable (data_byte_enable),
    .data_cancel      (data_cancel),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (bank_cfg_done),
    .cfg_rdata        (bank_cfg_rdata),
    .cfg_bank_busy    (cfg_bank_busy),
    .cfg_bank         (cfg_bank),
    .bank_access      (bank_access),
    .bank_write       (bank_write),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_byte_enable (bank_byte_enable),
    .bank_rdata       (bank_rdata)
  );

  // Local memory
  sram_lmem u_lmem_0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .gate_test    (gate_test),
    .clock_enable (rst_n),
    .access       (bank_access[0]),
    .write        (bank_write[0]),
    .addr         (bank_addr[0]),
    .wdata        (bank_wdata[0]),
    .byte_enable  (bank_byte_enable[0]),
    .rdata        (bank_rdata[0])
  );

  sram_lmem u_lmem_1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .gate_test    (gate_test),
    .clock_enable (rst_n),
    .access       (bank_access[1]),
    .write        (bank_write[1]),
    .addr         (bank_addr[1]),
    .wdata        (bank_wdata[1]),
    .byte_enable  (bank_byte_enable[1]),
    .rdata        (bank_rdata[1])
  );

  sram_lmem u_lmem_2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .gate_test    (gate_test),
    .clock_enable (rst_n),
    .access       (bank_access[2]),
    .write        (bank_write[2]),
    .addr         (bank_addr[2]),
    .wdata        (bank_wdata[2]),
    .byte_enable  (bank_byte_enable[2]),
    .rdata        (bank_rdata[2])
  );

  sram_lmem u_lmem_3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .gate_test    (gate_test),
    .clock_enable (rst_n),
    .access       (bank_access[3]),
    .write        (bank_write[3]),
    .addr         (bank_addr[3]),
    .wdata        (bank_wdata[3]),
    .byte_enable  (bank_byte_enable[3]),
    .rdata        (bank_rdata[3])
  );

  // IF and ID
  logic                   register_read_valid;
  logic                   rs1_read_enable;
  logic [7:0]             rs1_read_addr;
  logic                   rs2_read_enable;
  logic [7:0]             rs2_read_addr;
  logic                   rr_valid;
  logic [THREAD_BITS-1:0] rr_thread;
  logic [PC_BITS-1:2]     rr_pc;
  logic [31:0]            rr_instruction;
  logic                   rr_rs1_read;
  logic                   rr_rs2_read;

  pipe_fetch u_pipe_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fetch_valid          (fetch_valid),
    .fetch_thread         (fetch_thread),
    .fetch_pc             (fetch_pc),
    .bank_rdata           (bank_rdata),
    .register_read_valid  (register_read_valid),
    .rs1_read_enable      (rs1_read_enable),
    .rs1_read_addr        (rs1_read_addr),
    .rs2_read_enable      (rs2_read_enable),
    .rs2_read_addr        (rs2_read_addr),
    .rr_valid             (rr_valid),
    .rr_thread            (rr_thread),
    .rr_pc                (rr_pc),
    .rr_instruction       (rr_instruction),
    .rr_rs1_read          (rr_rs1_read),
    .rr_rs2_read          (rr_rs2_read)
  );

  // Register files
  logic        register_write_enable;
  logic [7:0]  register_write_addr;
  logic [31:0] register_write_data;
  logic [31:0] rs1_data;
  logic [31:0] rs2_data;

  sram_regfile u_regfile_0 (
    .clk               (clk),
    .test_mode         (test_mode),
    .gate_test         (gate_test),
    .clock_enable      (rst_n),
    .write_enable      (register_write_enable),
    .write_addr        (register_write_addr),
    .write_data        (register_write_data),
    .read_clock_enable (register_read_valid),
    .read_enable       (rs1_read_enable),
    .read_addr         (rs1_read_addr),
    .read_data         (rs1_data)
  );

  sram_regfile u_regfile_1 (
    .clk               (clk),
    .test_mode         (test_mode),
    .gate_test         (gate_test),
    .clock_enable      (rst_n),
    .write_enable      (register_write_enable),
    .write_addr        (register_write_addr),
    .write_data        (register_write_data),
    .read_clock_enable (register_read_valid),
    .read_enable       (rs2_read_enable),
    .read_addr         (rs2_read_addr),
    .read_data         (rs2_data)
  );

  // RR
  logic                   ex_valid;
  logic [THREAD_BITS-1:0] ex_thread;
  logic [4:0]             ex_rd;
  logic                   ex_rs2_zero;
  logic [31:0]            ex_imm;
  logic [2:0]             ex_funct3;
  logic                   ex_compare_unsigned;
  logic                   ex_reg_write;
  logic                   ex_a_register;
  logic [31:0]            ex_a_constant;
  logic                   ex_b_register;
  logic [PC_BITS-1:2]     ex_pc_next;
  logic [PC_BITS-1:2]     ex_target;
  logic                   ex_subtract;
  logic                   ex_shift_arith;
  logic                   ex_select_sum;
  logic                   ex_select_shift;
  logic                   ex_select_less;
  logic                   ex_select_xor;
  logic                   ex_select_or;
  logic                   ex_select_and;
  logic                   ex_select_link;
  logic                   ex_jal;
  logic                   ex_jalr;
  logic                   ex_branch;
  logic                   ex_load;
  logic                   ex_store;
  logic                   ex_wfi;

  pipe_decode u_pipe_decode (
    .clk             (clk),
    .rst_n           (rst_n),
    .rr_valid        (rr_valid),
    .rr_thread       (rr_thread),
    .rr_pc           (rr_pc),
    .rr_instruction  (rr_instruction),
    .rr_rs1_read     (rr_rs1_read),
    .rr_rs2_read     (rr_rs2_read),
    .ex_valid        (ex_valid),
    .ex_thread       (ex_thread),
    .ex_rd           (ex_rd),
    .ex_rs2_zero     (ex_rs2_zero),
    .ex_imm          (ex_imm),
    .ex_funct3       (ex_funct3),
    .ex_compare_unsigned (ex_compare_unsigned),
    .ex_reg_write    (ex_reg_write),
    .ex_a_register   (ex_a_register),
    .ex_a_constant   (ex_a_constant),
    .ex_b_register   (ex_b_register),
    .ex_pc_next      (ex_pc_next),
    .ex_target       (ex_target),
    .ex_subtract     (ex_subtract),
    .ex_shift_arith  (ex_shift_arith),
    .ex_select_sum   (ex_select_sum),
    .ex_select_shift (ex_select_shift),
    .ex_select_less  (ex_select_less),
    .ex_select_xor   (ex_select_xor),
    .ex_select_or    (ex_select_or),
    .ex_select_and   (ex_select_and),
    .ex_select_link  (ex_select_link),
    .ex_jal          (ex_jal),
    .ex_jalr         (ex_jalr),
    .ex_branch       (ex_branch),
    .ex_load         (ex_load),
    .ex_store        (ex_store),
    .ex_wfi          (ex_wfi)
  );

  // EX
  logic                   ma_valid;
  logic [THREAD_BITS-1:0] ma_thread;
  logic [4:0]             ma_rd;
  logic                   ma_reg_write;
  logic [31:0]            ma_result;
  logic [15:0]            ma_addr;
  logic                   ma_data_access;
  logic                   ma_io_access;
  logic                   ma_write;
  logic [2:0]             ma_funct3;
  logic                   ma_wfi;
  logic [PC_BITS-1:2]     ma_next_pc;

  pipe_execute u_pipe_execute (
    .clk             (clk),
    .rst_n           (rst_n),
    .ex_valid        (ex_valid),
    .ex_thread       (ex_thread),
    .ex_rd           (ex_rd),
    .ex_rs2_zero     (ex_rs2_zero),
    .ex_imm          (ex_imm),
    .ex_funct3       (ex_funct3),
    .ex_compare_unsigned (ex_compare_unsigned),
    .ex_reg_write    (ex_reg_write),
    .ex_a_register   (ex_a_register),
    .ex_a_constant   (ex_a_constant),
    .ex_b_register   (ex_b_register),
    .ex_pc_next      (ex_pc_next),
    .ex_target       (ex_target),
    .ex_subtract     (ex_subtract),
    .ex_shift_arith  (ex_shift_arith),
    .ex_select_sum   (ex_select_sum),
    .ex_select_shift (ex_select_shift),
    .ex_select_less  (ex_select_less),
    .ex_select_xor   (ex_select_xor),
    .ex_select_or    (ex_select_or),
    .ex_select_and   (ex_select_and),
    .ex_select_link  (ex_select_link),
    .ex_jal          (ex_jal),
    .ex_jalr         (ex_jalr),
    .ex_branch       (ex_branch),
    .ex_load         (ex_load),
    .ex_store        (ex_store),
    .ex_wfi          (ex_wfi),
    .rs1_data        (rs1_data),
    .rs2_data        (rs2_data),
    .ma_valid        (ma_valid),
    .ma_thread       (ma_thread),
    .ma_rd           (ma_rd),
    .ma_reg_write    (ma_reg_write),
    .ma_result       (ma_result),
    .ma_addr         (ma_addr),
    .ma_data_access  (ma_data_access),
    .ma_io_access    (ma_io_access),
    .ma_write        (ma_write),
    .ma_funct3       (ma_funct3),
    .ma_wfi          (ma_wfi),
    .ma_next_pc      (ma_next_pc)
  );

  // MA and MD
  logic                     wb_valid;
  logic [THREAD_BITS-1:0]   wb_thread;
  logic [4:0]               wb_rd;
  logic                     wb_reg_write;
  logic [31:0]              wb_result;
  logic                     wb_bank_load;
  logic [1:0]               wb_bank;
  logic [2:0]               wb_byte;
  logic [2:0]               wb_funct3;
  logic                     wb_complete;
  logic [PC_BITS-1:2]       wb_next_pc;
  logic                     wb_wfi;
  logic                     wb_halt;
  logic                     wb_vector_write;
  logic                     wb_not_ready;
  logic [RESOURCE_BITS-1:0] wb_wait_id;

  pipe_memory u_pipe_memory (
    .clk              (clk),
    .rst_n            (rst_n),
    .ma_valid         (ma_valid),
    .ma_thread        (ma_thread),
    .ma_rd            (ma_rd),
    .ma_reg_write     (ma_reg_write),
    .ma_result        (ma_result),
    .ma_addr          (ma_addr),
    .ma_data_access   (ma_data_access),
    .ma_io_access     (ma_io_access),
    .ma_write         (ma_write),
    .ma_funct3        (ma_funct3),
    .ma_wfi           (ma_wfi),
    .ma_next_pc       (ma_next_pc),
    .data_valid       (data_valid),
    .data_write       (data_write),
    .data_addr        (data_addr),
    .data_wdata       (data_wdata),
    .data_byte_enable (data_byte_enable),
    .data_cancel      (data_cancel),
    .io_valid         (io_valid),
    .io_write         (io_write),
    .io_thread        (io_thread),
    .io_addr          (io_addr),
    .io_wdata         (io_wdata),
    .io_ready         (io_ready),
    .io_wait_id       (io_wait_id),
    .io_rdata         (io_rdata),
    .lookup_thread    (lookup_thread),
    .lookup_vector    (lookup_vector),
    .wb_valid         (wb_valid),
    .wb_thread        (wb_thread),
    .wb_rd            (wb_rd),
    .wb_reg_write     (wb_reg_write),
    .wb_result        (wb_result),
    .wb_bank_load     (wb_bank_load),
    .wb_bank          (wb_bank),
    .wb_byte          (wb_byte),
    .wb_funct3        (wb_funct3),
    .wb_complete      (wb_complete),
    .wb_next_pc       (wb_next_pc),
    .wb_wfi           (wb_wfi),
    .wb_halt          (wb_halt),
    .wb_vector_write  (wb_vector_write),
    .wb_not_ready     (wb_not_ready),
    .wb_wait_id       (wb_wait_id)
  );

  // WB
  pipe_writeback u_pipe_writeback (
    .wb_valid              (wb_valid),
    .wb_thread             (wb_thread),
    .wb_rd                 (wb_rd),
    .wb_reg_write          (wb_reg_write),
    .wb_result             (wb_result),
    .wb_bank_load          (wb_bank_load),
    .wb_bank               (wb_bank),
    .wb_byte               (wb_byte),
    .wb_funct3             (wb_funct3),
    .wb_complete           (wb_complete),
    .wb_next_pc            (wb_next_pc),
    .wb_wfi                (wb_wfi),
    .wb_halt               (wb_halt),
    .wb_vector_write       (wb_vector_write),
    .wb_not_ready          (wb_not_ready),
    .wb_wait_id            (wb_wait_id),
    .bank_rdata            (bank_rdata),
    .register_write_enable (register_write_enable),
    .register_write_addr   (register_write_addr),
    .register_write_data   (register_write_data),
    .retire_valid          (retire_valid),
    .retire_thread         (retire_thread),
    .retire_pc_write       (retire_pc_write),
    .retire_pc             (retire_pc),
    .retire_wfi            (retire_wfi),
    .retire_halt           (retire_halt),
    .retire_not_ready      (retire_not_ready),
    .retire_wait_id        (retire_wait_id),
    .retire_vector_write   (retire_vector_write),
    .retire_vector         (retire_vector)
  );

endmodule

// Mutant 20 of the mutant check, made by hand from rtl/pipe_fetch.sv with one change: id_valid stuck at 1 in rs1_read_enable
// Fetch and instruction select (IF and ID stages)

module pipe_fetch
  import tsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        fetch_valid,
  input  logic [THREAD_BITS-1:0]      fetch_thread,
  input  logic [PC_BITS-1:2]          fetch_pc,

  input  logic [LMEM_BANKS-1:0][63:0] bank_rdata,

  output logic                        register_read_valid,
  output logic                        rs1_read_enable,
  output logic [7:0]                  rs1_read_addr,
  output logic                        rs2_read_enable,
  output logic [7:0]                  rs2_read_addr,

  output logic                        rr_valid,
  output logic [THREAD_BITS-1:0]      rr_thread,
  output logic [PC_BITS-1:2]          rr_pc,
  output logic [31:0]                 rr_instruction,
  output logic                        rr_rs1_read,
  output logic                        rr_rs2_read
);

  // IF: the bank reads into its output register
  logic                   if_valid;
  logic [THREAD_BITS-1:0] if_thread;
  logic [PC_BITS-1:2]     if_pc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if_valid <= 1'b0;
    end else begin
      if_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if_thread <= fetch_thread;
    if_pc <= fetch_pc;
  end

  // ID: bank and word select, register-file addresses
  logic                   id_valid;
  logic [THREAD_BITS-1:0] id_thread;
  logic [PC_BITS-1:2]     id_pc;
  logic [63:0]            id_line;
  logic [31:0]            id_instruction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_valid <= 1'b0;
    end else begin
      id_valid <= if_valid;
    end
  end

  always_ff @(posedge clk) begin
    id_thread <= if_thread;
    id_pc <= if_pc;
  end

  assign id_line = bank_rdata[id_pc[13:12]];
  assign id_instruction = id_pc[2] ? id_line[63:32] : id_line[31:0];

  // Operand reads by format
  // A copy is read only when the instruction takes that operand from a register other than x0.
  // Opcode bit 2 set with bits 4:3 not both clear (LUI, AUIPC, JAL, MISC-MEM) has no rs1, and only
  // bit 5 set with bit 2 clear (R, S and B formats) has an rs2. SYSTEM and undefined opcodes may
  // still read, since they decode to no-ops. Decode takes the same flags, one stage later, to
  // select register data, so a copy that was not read is never used.
  logic id_rs1_read;
  logic id_rs2_read;

  assign id_rs1_read = (!id_instruction[2] || id_instruction[4:3] == 2'b00)
                    && id_instruction[19:15] != 5'd0;
  assign id_rs2_read = id_instruction[5] && !id_instruction[2]
                    && id_instruction[24:20] != 5'd0;

  // The read ports' clock gates take the registered valid alone, and the used-operand decode goes
  // only to the macros' enables, since it settles too late for a gate's setup
  assign register_read_valid = id_valid;
  assign rs1_read_enable = 1'b1 && id_rs1_read;
  assign rs1_read_addr = {id_thread, id_instruction[19:15]};
  assign rs2_read_enable = id_valid && id_rs2_read;
  assign rs2_read_addr = {id_thread, id_instruction[24:20]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_valid <= 1'b0;
    end else begin
      rr_valid <= id_valid;
    end
  end

  always_ff @(posedge clk) begin
    rr_thread <= id_thread;
    rr_pc <= id_pc;
    rr_instruction <= id_instruction;
    rr_rs1_read <= id_rs1_read;
    rr_rs2_read <= id_rs2_read;
  end

endmodule

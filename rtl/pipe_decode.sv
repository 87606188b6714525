// Instruction decode (RR stage)
//
// The register-file copies read the operands in this stage, so the decoded controls and the
// immediate are registered alongside them for EX. Everything that does not depend on register
// data is settled here: each EX operand becomes a register-data enable plus a constant, and the
// sequential PC and the jump and branch target are added here, so EX starts from registers.
// The register-data enables follow the read flags from ID, which also decided the copy reads, so
// EX masks off the stale output of a copy that was not read.
// A branch takes rs2 as its second operand, because its target no longer needs the EX adder.
// Every encoding that RV32I does not define, and fence, ecall, ebreak and the CSR instructions,
// decodes to a no-op that only advances the PC.

module pipe_decode
  import tsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rr_valid,
  input  logic [THREAD_BITS-1:0] rr_thread,
  input  logic [PC_BITS-1:2]     rr_pc,
  input  logic [31:0]            rr_instruction,
  input  logic                   rr_rs1_read,
  input  logic                   rr_rs2_read,

  output logic                   ex_valid,
  output logic [THREAD_BITS-1:0] ex_thread,
  output logic [4:0]             ex_rd,
  output logic                   ex_rs2_zero,
  output logic [31:0]            ex_imm,
  output logic [2:0]             ex_funct3,
  output logic                   ex_compare_unsigned,
  output logic                   ex_reg_write,
  output logic                   ex_a_register,
  output logic [31:0]            ex_a_constant,
  output logic                   ex_b_register,
  output logic [PC_BITS-1:2]     ex_pc_next,
  output logic [PC_BITS-1:2]     ex_target,
  output logic                   ex_subtract,
  output logic                   ex_shift_arith,
  output logic                   ex_select_sum,
  output logic                   ex_select_shift,
  output logic                   ex_select_less,
  output logic                   ex_select_xor,
  output logic                   ex_select_or,
  output logic                   ex_select_and,
  output logic                   ex_select_link,
  output logic                   ex_jal,
  output logic                   ex_jalr,
  output logic                   ex_branch,
  output logic                   ex_load,
  output logic                   ex_store,
  output logic                   ex_wfi
);

  localparam logic [6:0] OPCODE_LUI    = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC  = 7'b0010111;
  localparam logic [6:0] OPCODE_JAL    = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR   = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_LOAD   = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE  = 7'b0100011;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_OP     = 7'b0110011;
  localparam logic [31:0] WFI          = 32'h10500073;

  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;

  assign opcode = rr_instruction[6:0];
  assign funct3 = rr_instruction[14:12];
  assign funct7 = rr_instruction[31:25];

  // Legal encodings
  logic is_lui;
  logic is_auipc;
  logic is_jal;
  logic is_jalr;
  logic is_branch;
  logic is_load;
  logic is_store;
  logic is_op_imm;
  logic is_op;
  logic is_wfi;
  logic funct7_zero;
  logic funct7_alternate;

  assign funct7_zero = funct7 == 7'b0000000;
  assign funct7_alternate = funct7 == 7'b0100000;

  assign is_lui = opcode == OPCODE_LUI;
  assign is_auipc = opcode == OPCODE_AUIPC;
  assign is_jal = opcode == OPCODE_JAL;
  assign is_jalr = opcode == OPCODE_JALR && funct3 == 3'b000;
  assign is_branch = opcode == OPCODE_BRANCH && funct3[2:1] != 2'b01;
  assign is_load = opcode == OPCODE_LOAD && funct3[1:0] != 2'b11 && funct3 != 3'b110;
  assign is_store = opcode == OPCODE_STORE && !funct3[2] && funct3[1:0] != 2'b11;
  assign is_op_imm = opcode == OPCODE_OP_IMM
                  && (funct3[1:0] != 2'b01
                      || funct7_zero
                      || (funct3[2] && funct7_alternate));
  assign is_op = opcode == OPCODE_OP
              && (funct7_zero
                  || (funct7_alternate && (funct3 == 3'b000 || funct3 == 3'b101)));
  assign is_wfi = rr_instruction == WFI;

  // Immediate
  logic [31:0] imm;

  always_comb begin
    if (is_store) begin
      imm = {{20{rr_instruction[31]}}, rr_instruction[31:25], rr_instruction[11:7]};
    end else if (is_branch) begin
      imm = {{19{rr_instruction[31]}}, rr_instruction[31], rr_instruction[7],
             rr_instruction[30:25], rr_instruction[11:8], 1'b0};
    end else if (is_lui || is_auipc) begin
      imm = {rr_instruction[31:12], 12'b0};
    end else if (is_jal) begin
      imm = {{11{rr_instruction[31]}}, rr_instruction[31], rr_instruction[19:12],
             rr_instruction[20], rr_instruction[30:21], 1'b0};
    end else if (is_op) begin
      imm = '0;
    end else begin
      imm = {{20{rr_instruction[31]}}, rr_instruction[31:20]};
    end
  end

  // Result selects
  logic arith;
  logic select_less;
  logic select_shift;
  logic select_xor;
  logic select_or;
  logic select_and;

  assign arith = is_op || is_op_imm;
  assign select_less = arith && funct3[2:1] == 2'b01;
  assign select_shift = arith && funct3[1:0] == 2'b01;
  assign select_xor = arith && funct3 == 3'b100;
  assign select_or = arith && funct3 == 3'b110;
  assign select_and = arith && funct3 == 3'b111;

  // Sequential PC and jump or branch target
  logic [PC_BITS-1:2] pc_next;
  logic [PC_BITS-1:2] target;

  prefix_adder #(
    .WIDTH (PC_BITS - 2)
  ) u_next_adder (
    .a         (rr_pc),
    .b         ('0),
    .carry_in  (1'b1),
    .sum       (pc_next),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH (PC_BITS - 2)
  ) u_target_adder (
    .a         (rr_pc),
    .b         (imm[PC_BITS-1:2]),
    .carry_in  (1'b0),
    .sum       (target),
    .carry_out ()
  );

  // EX registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
    end else begin
      ex_valid <= rr_valid;
    end
  end

  always_ff @(posedge clk) begin
    ex_thread <= rr_thread;
    ex_rd <= rr_instruction[11:7];
    ex_rs2_zero <= !rr_rs2_read;
    ex_imm <= is_branch ? '0 : imm;
    ex_compare_unsigned <= is_branch ? funct3[1] : funct3[0];
    ex_funct3 <= funct3;
    ex_reg_write <= is_lui || is_auipc || is_jal || is_jalr || is_load || arith;
    ex_a_register <= rr_rs1_read;
    ex_a_constant <= is_auipc ? {{(32-PC_BITS){1'b0}}, rr_pc, 2'b00} : '0;
    ex_b_register <= (is_op || is_branch) && rr_rs2_read;
    ex_pc_next <= pc_next;
    ex_target <= target;
    ex_subtract <= select_less || (is_op && funct3 == 3'b000 && funct7[5]);
    ex_shift_arith <= funct7[5];
    ex_select_sum <= !(select_less || select_shift || select_xor || select_or || select_and
                       || is_jal || is_jalr || is_store);
    ex_select_shift <= select_shift;
    ex_select_less <= select_less;
    ex_select_xor <= select_xor;
    ex_select_or <= select_or;
    ex_select_and <= select_and;
    ex_select_link <= is_jal || is_jalr;
    ex_jal <= is_jal;
    ex_jalr <= is_jalr;
    ex_branch <= is_branch;
    ex_load <= is_load;
    ex_store <= is_store;
    ex_wfi <= is_wfi;
  end

endmodule

// ============================================================================
// me_core_decode.sv : RV32I and custom-0 instruction decoder
// ============================================================================

module me_core_decode
  import me_pkg::*;
(
  input  logic [31:0] instruction,

  // Register indices, 0 where the field is not used
  output logic [4:0]  rs1,
  output logic [4:0]  rs2,
  output logic [4:0]  rd,

  // Operands and ALU
  output logic [31:0] immediate,
  output logic        use_immediate,
  output logic [3:0]  alu_operation,

  // Instruction class
  output logic        is_lui,
  output logic        is_auipc,
  output logic        is_jal,
  output logic        is_jalr,
  output logic        is_branch,
  output logic        is_load,
  output logic        is_store,
  output logic        is_ebreak,
  output logic        is_sad,
  output logic        is_vld,
  output logic        is_vget,
  output logic        is_best,
  output logic        is_out
);

  // --------------------------------------------------------------------------
  // Opcodes
  // --------------------------------------------------------------------------
  localparam logic [6:0] OPCODE_LUI    = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC  = 7'b0010111;
  localparam logic [6:0] OPCODE_JAL    = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR   = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_LOAD   = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE  = 7'b0100011;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_OP     = 7'b0110011;
  localparam logic [31:0] EBREAK_WORD  = 32'h0010_0073;

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic        is_op_imm;
  logic        is_op;
  logic        is_custom;
  logic        uses_rs1;
  logic        uses_rs2;
  logic        writes_rd;
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;
  logic [31:0] immediate_row;

  assign opcode = instruction[6:0];
  assign funct3 = instruction[14:12];

  // --------------------------------------------------------------------------
  // Classes
  // --------------------------------------------------------------------------
  assign is_lui    = opcode == OPCODE_LUI;
  assign is_auipc  = opcode == OPCODE_AUIPC;
  assign is_jal    = opcode == OPCODE_JAL;
  assign is_jalr   = opcode == OPCODE_JALR;
  assign is_branch = opcode == OPCODE_BRANCH;
  assign is_load   = opcode == OPCODE_LOAD;
  assign is_store  = opcode == OPCODE_STORE;
  assign is_op_imm = opcode == OPCODE_OP_IMM;
  assign is_op     = opcode == OPCODE_OP;
  assign is_ebreak = instruction == EBREAK_WORD;
  assign is_custom = opcode == OPCODE_CUSTOM0;

  assign is_sad  = is_custom && funct3 == FUNCT_SAD;
  assign is_vld  = is_custom && funct3 == FUNCT_VLD;
  assign is_vget = is_custom && funct3 == FUNCT_VGET;
  assign is_best = is_custom && funct3 == FUNCT_BEST;
  assign is_out  = is_custom && funct3 == FUNCT_OUT;

  // --------------------------------------------------------------------------
  // Register use
  // --------------------------------------------------------------------------
  assign uses_rs1  = is_jalr || is_branch || is_load || is_store || is_op_imm || is_op
                  || is_sad || is_vld || is_out;
  assign uses_rs2  = is_branch || is_store || is_op || is_sad;
  assign writes_rd = is_lui || is_auipc || is_jal || is_jalr || is_load || is_op_imm || is_op
                  || is_vget || is_best;

  assign rs1 = uses_rs1 ? instruction[19:15] : 5'd0;
  assign rs2 = uses_rs2 ? instruction[24:20] : 5'd0;
  assign rd  = writes_rd ? instruction[11:7] : 5'd0;

  // --------------------------------------------------------------------------
  // Immediates
  // --------------------------------------------------------------------------
  assign immediate_i   = {{21{instruction[31]}}, instruction[30:20]};
  assign immediate_s   = {{21{instruction[31]}}, instruction[30:25], instruction[11:7]};
  assign immediate_b   = {{20{instruction[31]}}, instruction[7], instruction[30:25], instruction[11:8], 1'b0};
  assign immediate_u   = {instruction[31:12], 12'd0};
  assign immediate_j   = {{12{instruction[31]}}, instruction[19:12], instruction[20], instruction[30:21], 1'b0};
  assign immediate_row = {28'd0, instruction[28:25]};

  always_comb begin
    if (is_store) begin
      immediate = immediate_s;
    end else if (is_branch) begin
      immediate = immediate_b;
    end else if (is_lui || is_auipc) begin
      immediate = immediate_u;
    end else if (is_jal) begin
      immediate = immediate_j;
    end else if (is_sad) begin
      immediate = immediate_row;
    end else begin
      immediate = immediate_i;
    end
  end

  // Branches and register operations compare or combine rs1 with rs2
  assign use_immediate = !(is_branch || is_op);

  // --------------------------------------------------------------------------
  // ALU operation
  // --------------------------------------------------------------------------
  always_comb begin
    if (is_op) begin
      alu_operation = {instruction[30], funct3};
    end else if (is_op_imm) begin
      alu_operation = {instruction[30] && funct3 == 3'b101, funct3};
    end else begin
      alu_operation = 4'b0000;
    end
  end

endmodule

// ============================================================================
// me_core_alu.sv : integer ALU and operand comparison
// ============================================================================

module me_core_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [3:0]  operation,
  output logic [31:0] result,
  output logic [31:0] sum,
  output logic        equal,
  output logic        less,
  output logic        less_unsigned
);

  // Operation is {instruction bit 30, funct3}
  logic [4:0]  shift;
  logic [31:0] shift_right;

  assign sum           = operand_a + operand_b;
  assign equal         = operand_a == operand_b;
  assign less          = $signed(operand_a) < $signed(operand_b);
  assign less_unsigned = operand_a < operand_b;

  assign shift       = operand_b[4:0];
  assign shift_right = 32'($signed({operation[3] & operand_a[31], operand_a}) >>> shift);

  always_comb begin
    case (operation[2:0])
      3'b000:  result = operation[3] ? operand_a - operand_b : sum;
      3'b001:  result = operand_a << shift;
      3'b010:  result = {31'd0, less};
      3'b011:  result = {31'd0, less_unsigned};
      3'b100:  result = operand_a ^ operand_b;
      3'b101:  result = shift_right;
      3'b110:  result = operand_a | operand_b;
      default: result = operand_a & operand_b;
    endcase
  end

endmodule

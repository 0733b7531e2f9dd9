// ============================================================================
// me_core_regfile.sv : core integer register file
// ============================================================================

module me_core_regfile (
  input  logic        clk,
  input  logic        scan_en,

  // Read ports
  input  logic [4:0]  read_index1,
  output logic [31:0] read_data1,
  input  logic [4:0]  read_index2,
  output logic [31:0] read_data2,

  // Write port
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data
);

  logic [31:0] registers [32];

  // Storage, one clock gate per register
  assign registers[0] = '0;

  for (genvar index = 1; index < 32; index++) begin : g_register
    logic        gclk;
    logic [31:0] value;

    me_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_enable && write_index == 5'(index)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= write_data;
    end

    assign registers[index] = value;
  end

  // A register written in the same cycle reads its new value
  always_comb begin
    if (read_index1 == 5'd0) begin
      read_data1 = '0;
    end else if (write_enable && write_index == read_index1) begin
      read_data1 = write_data;
    end else begin
      read_data1 = registers[read_index1];
    end
  end

  always_comb begin
    if (read_index2 == 5'd0) begin
      read_data2 = '0;
    end else if (write_enable && write_index == read_index2) begin
      read_data2 = write_data;
    end else begin
      read_data2 = registers[read_index2];
    end
  end

endmodule

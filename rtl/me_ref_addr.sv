// ============================================================================
// me_ref_addr.sv : SAD issue sideband pipeline, stages S1 to S6
// ============================================================================

module me_ref_addr
  import me_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,

  // Issue from the core
  input  logic       sad_issue,
  input  logic [7:0] sad_addr,
  input  logic [4:0] sad_offset,
  input  logic [3:0] sad_row,
  input  logic       sad_clear,
  input  logic       sad_commit,
  input  logic [4:0] sad_dy,
  input  logic       ref_hold,
  output logic       sad_hold,

  // Reference read
  output logic       s1_valid,
  output logic [7:0] ref_rd_cs,
  output logic [7:0] ref_addr,
  output logic [7:0] ref_capture,

  // Aligner and vector register file
  output logic       s3_valid,
  output logic [3:0] s3_row,
  output logic [4:0] s3_offset,

  // Lanes and tracker
  output logic       s4_valid,
  output logic       s5_valid,
  output logic       s6_valid,
  output logic       s6_clear,
  output logic       s6_commit,
  output logic [4:0] s6_dy,
  output logic [4:0] s6_offset,
  output logic       busy
);

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  logic [7:0] s1_addr;
  logic [4:0] s1_offset;
  logic [3:0] s1_row;
  logic       s1_clear;
  logic       s1_commit;
  logic [4:0] s1_dy;

  logic       s2_valid_q;
  logic [4:0] s2_offset;
  logic [3:0] s2_row;
  logic       s2_clear;
  logic       s2_commit;
  logic [4:0] s2_dy;

  logic       s3_clear;
  logic       s3_commit;
  logic [4:0] s3_dy;

  logic       s4_clear;
  logic       s4_commit;
  logic [4:0] s4_dy;
  logic [4:0] s4_offset;

  logic       s5_clear;
  logic       s5_commit;
  logic [4:0] s5_dy;
  logic [4:0] s5_offset;

  logic       s1_valid_q;
  logic       s1_load;
  logic       s1_read;
  logic [7:0] s1_banks;
  logic [7:0] s2_banks;

  // A halted pipeline does not read, also in the cycle where RUN falls
  assign s1_valid  = s1_valid_q & run;

  // S1 holds while a deferred fill write owns its row
  assign sad_hold  = s1_valid & ref_hold;
  assign s1_read   = s1_valid & ~ref_hold;
  assign s1_load   = sad_issue & ~sad_hold;
  assign ref_addr  = s1_addr;
  assign busy      = s1_valid_q | s2_valid_q | s3_valid | s4_valid | s5_valid | s6_valid;

  // --------------------------------------------------------------------------
  // Bank selects
  // --------------------------------------------------------------------------
  // A read touches only the banks that hold its PIXELS pixels, seven of
  // eight at ten lanes, and each bank's capture follows its own read one
  // cycle later. An offset above MAX_OFFSET selects no pixel and reads no
  // bank.
  function automatic logic [7:0] banks_of(input logic [4:0] offset);
    logic [7:0] banks;
    for (int bank = 0; bank < 8; bank++) begin
      banks[bank] = (offset <= 5'(MAX_OFFSET))
                  & (6'(offset) <= 6'(4 * bank + 3))
                  & (6'(offset) + 6'(PIXELS - 1) >= 6'(4 * bank));
    end
    return banks;
  endfunction

  assign s1_banks    = banks_of(s1_offset);
  assign s2_banks    = banks_of(s2_offset);
  assign ref_rd_cs   = {8{s1_read}} & s1_banks;
  assign ref_capture = {8{s2_valid_q}} & s2_banks;

  // --------------------------------------------------------------------------
  // Valid flags
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid   <= 1'b0;
      s4_valid   <= 1'b0;
      s5_valid   <= 1'b0;
      s6_valid   <= 1'b0;
    end else if (!run) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid   <= 1'b0;
      s4_valid   <= 1'b0;
      s5_valid   <= 1'b0;
      s6_valid   <= 1'b0;
    end else begin
      if (!sad_hold) begin
        s1_valid_q <= sad_issue;
      end
      s2_valid_q <= s1_read;
      s3_valid   <= s2_valid_q;
      s4_valid   <= s3_valid;
      s5_valid   <= s4_valid;
      s6_valid   <= s5_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Operation fields
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_addr   <= sad_addr;
      s1_offset <= sad_offset;
      s1_row    <= sad_row;
      s1_clear  <= sad_clear;
      s1_commit <= sad_commit;
      s1_dy     <= sad_dy;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_read) begin
      s2_offset <= s1_offset;
      s2_row    <= s1_row;
      s2_clear  <= s1_clear;
      s2_commit <= s1_commit;
      s2_dy     <= s1_dy;
    end
  end

  always_ff @(posedge clk) begin
    s3_offset <= s2_offset;
    s3_row    <= s2_row;
    s3_clear  <= s2_clear;
    s3_commit <= s2_commit;
    s3_dy     <= s2_dy;

    s4_offset <= s3_offset;
    s4_clear  <= s3_clear;
    s4_commit <= s3_commit;
    s4_dy     <= s3_dy;

    s5_offset <= s4_offset;
    s5_clear  <= s4_clear;
    s5_commit <= s4_commit;
    s5_dy     <= s4_dy;

    s6_offset <= s5_offset;
    s6_clear  <= s5_clear;
    s6_commit <= s5_commit;
    s6_dy     <= s5_dy;
  end

endmodule

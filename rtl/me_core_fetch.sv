// ============================================================================
// me_core_fetch.sv : program counter, fetch queue and decode register
// ============================================================================

module me_core_fetch (
  input  logic        clk,
  input  logic        rst_n,

  // Pipeline control
  input  logic        run,
  input  logic        stop,
  input  logic        flush,
  input  logic        redirect,
  input  logic [8:0]  redirect_target,
  input  logic        advance,

  // Instruction memory
  output logic        imem_cs,
  output logic [8:0]  imem_addr,
  input  logic [31:0] imem_rdata,
  input  logic        fetch_hold,

  // Decode stage
  output logic        decode_valid,
  output logic [31:0] decode_instruction,
  output logic [8:0]  decode_pc
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [8:0]  fetch_pc;
  logic        arriving;
  logic [8:0]  arriving_pc;
  logic [1:0]  queue_valid;
  logic [31:0] queue_instruction [2];
  logic [8:0]  queue_pc [2];
  logic [2:0]  occupancy;
  logic        room;
  logic        performed;

  // --------------------------------------------------------------------------
  // Fetch request
  // --------------------------------------------------------------------------
  // Read data is valid for one cycle only and a stall is known too late to
  // stop the read. The decode register and the two queue entries must take
  // every word in flight, so a read is issued only while at most two of the
  // three places are taken or will be.
  assign occupancy = 3'(decode_valid) + 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(arriving);
  assign room      = occupancy <= 3'd2;

  assign imem_cs   = run && !stop && (redirect || room);
  assign imem_addr = redirect ? redirect_target : fetch_pc;

  // A held read was not performed and is presented again
  assign performed = imem_cs && !fetch_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pc <= '0;
      arriving <= 1'b0;
    end else if (!run) begin
      fetch_pc <= '0;
      arriving <= 1'b0;
    end else begin
      fetch_pc <= performed ? imem_addr + 9'd1 : imem_addr;
      arriving <= performed;
    end
  end

  always_ff @(posedge clk) begin
    arriving_pc <= imem_addr;
  end

  // --------------------------------------------------------------------------
  // Queue and decode register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      queue_valid  <= '0;
    end else if (!run || flush) begin
      decode_valid <= 1'b0;
      queue_valid  <= '0;
    end else if (advance) begin
      if (queue_valid[0]) begin
        decode_valid   <= 1'b1;
        queue_valid[0] <= queue_valid[1] || arriving;
        queue_valid[1] <= queue_valid[1] && arriving;
      end else begin
        decode_valid <= arriving;
      end
    end else if (!queue_valid[0]) begin
      queue_valid[0] <= arriving;
    end else if (!queue_valid[1]) begin
      queue_valid[1] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (queue_valid[0]) begin
        decode_instruction <= queue_instruction[0];
        decode_pc          <= queue_pc[0];
        if (queue_valid[1]) begin
          queue_instruction[0] <= queue_instruction[1];
          queue_pc[0]          <= queue_pc[1];
          queue_instruction[1] <= imem_rdata;
          queue_pc[1]          <= arriving_pc;
        end else begin
          queue_instruction[0] <= imem_rdata;
          queue_pc[0]          <= arriving_pc;
        end
      end else begin
        decode_instruction <= imem_rdata;
        decode_pc          <= arriving_pc;
      end
    end else if (arriving && !queue_valid[0]) begin
      queue_instruction[0] <= imem_rdata;
      queue_pc[0]          <= arriving_pc;
    end else if (arriving && !queue_valid[1]) begin
      queue_instruction[1] <= imem_rdata;
      queue_pc[1]          <= arriving_pc;
    end
  end

endmodule

// ============================================================================
// me_regs.sv : control and status registers, core side
// ============================================================================

module me_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Handshake from the register port
  input  logic        req_level,
  input  logic        cap_write,
  input  logic [7:0]  cap_addr,
  input  logic [31:0] cap_wdata,
  output logic        ack_level,
  output logic [31:0] rdata_hold,

  // Core and result port
  output logic        run,
  input  logic        halt_ebreak,
  input  logic        running,
  input  logic [2:0]  res_level,
  input  logic        res_accepted,

  // Core loads
  input  logic [2:0]  mmio_index,
  output logic [31:0] mmio_rdata
);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        halted;
  logic [31:0] param0;
  logic [31:0] param1;
  logic [31:0] blocks;

  logic [7:0][31:0] register_word;

  always_comb begin
    register_word    = '0;
    register_word[0] = {31'd0, run};
    register_word[1] = {25'd0, res_level, 1'b0, (res_level == 3'd0), halted, running};
    register_word[2] = param0;
    register_word[3] = param1;
    register_word[4] = blocks;
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  logic       req_sync;
  logic       access;
  logic [5:0] index;
  logic       write_ctrl;
  logic       write_param0;
  logic       write_param1;
  logic       aligned;

  me_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  assign access  = req_sync & ~ack_level;
  assign index   = cap_addr[7:2];
  assign aligned = (cap_addr[1:0] == 2'd0);

  // Offsets that name no register, unaligned ones included, read 0
  assign write_ctrl   = access & cap_write & aligned & (index == 6'd0);
  assign write_param0 = access & cap_write & aligned & (index == 6'd2);
  assign write_param1 = access & cap_write & aligned & (index == 6'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access & ~cap_write) begin
      rdata_hold <= (aligned & (index[5:3] == 3'd0)) ? register_word[index[2:0]] : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Control, status and mailbox
  // --------------------------------------------------------------------------
  // EBREAK wins over a host write of RUN in the same cycle, so RUN and HALTED
  // agree with the halted core and the host can start it again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run    <= 1'b0;
      halted <= 1'b0;
      param0 <= 32'd0;
      param1 <= 32'd0;
      blocks <= 32'd0;
    end else begin
      if (halt_ebreak) begin
        run    <= 1'b0;
        halted <= 1'b1;
      end else if (write_ctrl) begin
        run <= cap_wdata[0];
        if (cap_wdata[0]) begin
          halted <= 1'b0;
        end
      end
      if (write_param0) begin
        param0 <= cap_wdata;
      end
      if (write_param1) begin
        param1 <= cap_wdata;
      end
      if (res_accepted) begin
        blocks <= blocks + 32'd1;
      end
    end
  end

  assign mmio_rdata = register_word[mmio_index];

endmodule

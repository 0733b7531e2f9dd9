// ============================================================================
// me_fill.sv : fill buffer and memory write arbiter
// ============================================================================

module me_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // Fill port
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [11:0] fill_addr,
  input  logic [31:0] fill_data,

  // Write bus to the reference banks and instruction memory
  output logic [8:0]  wr_row,
  output logic [31:0] wr_data,
  output logic [7:0]  ref_wr_cs,
  output logic        imem_wr_cs,

  // Reads that can meet a fill write
  input  logic        ref_rd_valid,
  input  logic [7:0]  ref_rd_row,
  output logic        ref_hold,
  input  logic        imem_rd_cs,
  input  logic [8:0]  imem_rd_row,
  output logic        fetch_hold,
  output logic        imem_read_cs,

  // Data memory
  input  logic        core_dmem0_cs,
  input  logic        core_dmem0_we,
  input  logic [8:0]  core_dmem0_addr,
  input  logic [31:0] core_dmem0_wdata,
  input  logic [3:0]  core_dmem0_wmask,
  input  logic        dmem1_rd_cs,
  input  logic [8:0]  dmem1_rd_row,
  output logic        dmem_hold,
  output logic        dmem_read_cs,
  output logic        dmem0_cs,
  output logic        dmem0_we,
  output logic [8:0]  dmem0_addr,
  output logic [31:0] dmem0_wdata,
  output logic [3:0]  dmem0_wmask
);

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------
  logic [1:0]  entry_valid;
  logic [11:0] entry_addr [2];
  logic [31:0] entry_data [2];
  logic        write_slot;
  logic        read_slot;
  logic        head_priority;

  logic        push;
  logic        pop;
  logic        defer;
  logic [1:0]  entry_valid_next;

  assign push = fill_valid & fill_ready;

  // Pins go straight into the free entry
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        gclk;
    logic [11:0] addr;
    logic [31:0] data;

    me_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (write_slot == 1'(entry))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      addr <= fill_addr;
      data <= fill_data;
    end

    assign entry_addr[entry] = addr;
    assign entry_data[entry] = data;
  end

  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_slot] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      write_slot    <= 1'b0;
      read_slot     <= 1'b0;
      head_priority <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot     <= ~read_slot;
        head_priority <= 1'b0;
      end else if (defer) begin
        head_priority <= 1'b1;
      end
    end
  end

  // fill_ready takes the reset one edge ahead of the buffer, so that no
  // word is taken at the edge at which the buffer clears.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= ~(entry_valid_next[0] & entry_valid_next[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Head decode
  // --------------------------------------------------------------------------
  logic        head_valid;
  logic [11:0] head_addr;
  logic        head_ref;
  logic        head_dmem;
  logic        head_imem;
  logic        head_none;

  assign head_valid = entry_valid[read_slot];
  assign head_addr  = entry_addr[read_slot];
  assign wr_data    = entry_data[read_slot];

  assign head_ref  = head_valid & ~head_addr[11];
  assign head_dmem = head_valid & (head_addr[11:9] == 3'b100);
  assign head_imem = head_valid & (head_addr[11:9] == 3'b101);
  assign head_none = head_valid & (head_addr[11:10] == 2'b11);

  assign wr_row = head_addr[11] ? head_addr[8:0] : {1'b0, head_addr[10:3]};

  // --------------------------------------------------------------------------
  // Same-row reads
  // --------------------------------------------------------------------------
  logic ref_same;
  logic imem_same;
  logic dmem_same;

  assign ref_same  = ref_rd_valid & (ref_rd_row == head_addr[10:3]);
  assign imem_same = imem_rd_cs & (imem_rd_row == head_addr[8:0]);
  assign dmem_same = dmem1_rd_cs & (dmem1_rd_row == head_addr[8:0]);

  // --------------------------------------------------------------------------
  // Write, defer and hold
  // --------------------------------------------------------------------------
  logic ref_write;
  logic imem_write;
  logic dmem_write;

  assign ref_write  = head_ref & (head_priority | ~ref_same);
  assign imem_write = head_imem & (head_priority | ~imem_same);
  assign dmem_write = head_dmem & ~core_dmem0_cs & (head_priority | ~dmem_same);

  assign pop = ref_write | imem_write | dmem_write | head_none;

  assign defer = ~head_priority & ((head_ref & ref_same) | (head_imem & imem_same) | (head_dmem & dmem_same));

  // The holds follow the core's read selects and rows without a flop. The
  // core must not derive those selects, or its port 0 select, from a hold.
  assign ref_hold   = head_priority & head_ref & ref_same;
  assign fetch_hold = head_priority & head_imem & imem_same;
  assign dmem_hold  = head_priority & head_dmem & ~core_dmem0_cs & dmem_same;

  // --------------------------------------------------------------------------
  // Selects
  // --------------------------------------------------------------------------
  always_comb begin
    ref_wr_cs = 8'h00;
    ref_wr_cs[head_addr[2:0]] = ref_write;
  end

  assign imem_wr_cs = imem_write;

  // Held reads do not reach the macros. While ref_hold holds the S1 read
  // the core stalls, so its data memory requests are kept from the macro,
  // and on port 0 they still keep fill writes out.
  assign imem_read_cs = imem_rd_cs & ~fetch_hold;
  assign dmem_read_cs = dmem1_rd_cs & ~dmem_hold & ~ref_hold;

  // Data memory port 0, the core first
  assign dmem0_cs    = (core_dmem0_cs & ~ref_hold) | dmem_write;
  assign dmem0_we    = core_dmem0_cs ? core_dmem0_we : 1'b1;
  assign dmem0_addr  = core_dmem0_cs ? core_dmem0_addr : head_addr[8:0];
  assign dmem0_wdata = core_dmem0_cs ? core_dmem0_wdata : wr_data;
  assign dmem0_wmask = core_dmem0_cs ? core_dmem0_wmask : 4'b1111;

endmodule

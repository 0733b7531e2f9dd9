// ============================================================================
// innsbruck_me.sv : Innsbruck-ME motion-estimation engine, top level
// ============================================================================

module innsbruck_me
  import me_pkg::*;
(
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rclk,
  input  logic        rrst_n,

  // Fill port
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [11:0] fill_addr,
  input  logic [31:0] fill_data,

  // Result port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // The core domain takes its reset through the flops' data inputs, so
  // that every path from the synchronizer to a macro pin, a gate enable or
  // a port is timed. The fill and result handshakes take it one edge
  // earlier. The register-port domain keeps its clears.
  logic core_rst_n;
  logic core_port_rst_n;
  logic reg_rst_n;
  logic reg_rst_n_early_unused;

  me_reset_sync #(
    .THIRD_STAGE (1'b1)
  ) u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n),
    .rst_n_early (core_port_rst_n)
  );

  me_reset_sync u_reg_reset (
    .clk         (rclk),
    .rst_n_in    (rrst_n),
    .test_mode   (test_mode),
    .rst_n_out   (reg_rst_n),
    .rst_n_early (reg_rst_n_early_unused)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Register port and register block
  // --------------------------------------------------------------------------
  logic        req_level;
  logic        cap_write;
  logic [7:0]  cap_addr;
  logic [31:0] cap_wdata;
  logic        ack_level;
  logic [31:0] regs_rdata;
  logic        run;
  logic        halt_ebreak;
  logic        running;
  logic [2:0]  mmio_index;
  logic [31:0] mmio_rdata;
  logic [2:0]  res_level;
  logic        res_accepted;

  me_regport u_regport (
    .rclk       (rclk),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .cap_write  (cap_write),
    .cap_addr   (cap_addr),
    .cap_wdata  (cap_wdata),
    .ack_level  (ack_level),
    .core_rdata (regs_rdata)
  );

  me_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req_level    (req_level),
    .cap_write    (cap_write),
    .cap_addr     (cap_addr),
    .cap_wdata    (cap_wdata),
    .ack_level    (ack_level),
    .rdata_hold   (regs_rdata),
    .run          (run),
    .halt_ebreak  (halt_ebreak),
    .running      (running),
    .res_level    (res_level),
    .res_accepted (res_accepted),
    .mmio_index   (mmio_index),
    .mmio_rdata   (mmio_rdata)
  );

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------
  logic        imem_cs;
  logic [8:0]  imem_addr;
  logic [31:0] imem_rdata;
  logic        fetch_hold;
  logic        core_dmem0_cs;
  logic        core_dmem0_we;
  logic [8:0]  core_dmem0_addr;
  logic [31:0] core_dmem0_wdata;
  logic [3:0]  core_dmem0_wmask;
  logic [31:0] dmem0_rdata;
  logic        dmem1_cs;
  logic [8:0]  dmem1_addr;
  logic [31:0] dmem1_rdata;
  logic        dmem_hold;
  logic        vrf_we0;
  logic [3:0]  vrf_waddr0;
  logic [1:0]  vrf_wquarter0;
  logic [31:0] vrf_wdata0;
  logic        vrf_we1;
  logic [3:0]  vrf_waddr1;
  logic [1:0]  vrf_wquarter1;
  logic [31:0] vrf_wdata1;
  logic [3:0]  vrf_raddr1;
  logic [1:0]  vrf_rquarter1;
  logic [31:0] vrf_rdata1;
  logic        sad_issue;
  logic [7:0]  sad_addr;
  logic [4:0]  sad_offset;
  logic [3:0]  sad_row;
  logic        sad_clear;
  logic        sad_commit;
  logic [4:0]  sad_dy;
  logic        sad_hold;
  logic        sad_busy;
  logic        track_busy;
  logic        best_take;
  logic [31:0] best_word;
  logic        res_push;
  logic [31:0] res_push_data;
  logic        res_full;

  me_core u_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .halt_ebreak   (halt_ebreak),
    .running       (running),
    .imem_cs       (imem_cs),
    .imem_addr     (imem_addr),
    .imem_rdata    (imem_rdata),
    .fetch_hold    (fetch_hold),
    .dmem0_cs      (core_dmem0_cs),
    .dmem0_we      (core_dmem0_we),
    .dmem0_addr    (core_dmem0_addr),
    .dmem0_wdata   (core_dmem0_wdata),
    .dmem0_wmask   (core_dmem0_wmask),
    .dmem0_rdata   (dmem0_rdata),
    .dmem1_cs      (dmem1_cs),
    .dmem1_addr    (dmem1_addr),
    .dmem1_rdata   (dmem1_rdata),
    .dmem_hold     (dmem_hold),
    .mmio_index    (mmio_index),
    .mmio_rdata    (mmio_rdata),
    .vrf_we0       (vrf_we0),
    .vrf_waddr0    (vrf_waddr0),
    .vrf_wquarter0 (vrf_wquarter0),
    .vrf_wdata0    (vrf_wdata0),
    .vrf_we1       (vrf_we1),
    .vrf_waddr1    (vrf_waddr1),
    .vrf_wquarter1 (vrf_wquarter1),
    .vrf_wdata1    (vrf_wdata1),
    .vrf_raddr1    (vrf_raddr1),
    .vrf_rquarter1 (vrf_rquarter1),
    .vrf_rdata1    (vrf_rdata1),
    .sad_issue     (sad_issue),
    .sad_addr      (sad_addr),
    .sad_offset    (sad_offset),
    .sad_row       (sad_row),
    .sad_clear     (sad_clear),
    .sad_commit    (sad_commit),
    .sad_dy        (sad_dy),
    .sad_hold      (sad_hold),
    .sad_busy      (sad_busy),
    .track_busy    (track_busy),
    .best_take     (best_take),
    .best_word     (best_word),
    .res_push      (res_push),
    .res_push_data (res_push_data),
    .res_full      (res_full)
  );

  // --------------------------------------------------------------------------
  // Fill port and memory write arbitration
  // --------------------------------------------------------------------------
  logic [8:0]  wr_row;
  logic [31:0] wr_data;
  logic [7:0]  ref_wr_cs;
  logic        imem_wr_cs;
  logic        imem_read_cs;
  logic        dmem_read_cs;
  logic        s1_valid;
  logic [7:0]  ref_addr;
  logic        ref_hold;
  logic        dmem0_cs;
  logic        dmem0_we;
  logic [8:0]  dmem0_addr;
  logic [31:0] dmem0_wdata;
  logic [3:0]  dmem0_wmask;

  me_fill u_fill (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (core_port_rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .ref_wr_cs       (ref_wr_cs),
    .imem_wr_cs      (imem_wr_cs),
    .ref_rd_valid    (s1_valid),
    .ref_rd_row      (ref_addr),
    .ref_hold        (ref_hold),
    .imem_rd_cs      (imem_cs),
    .imem_rd_row     (imem_addr),
    .fetch_hold      (fetch_hold),
    .imem_read_cs    (imem_read_cs),
    .core_dmem0_cs   (core_dmem0_cs),
    .core_dmem0_we   (core_dmem0_we),
    .core_dmem0_addr (core_dmem0_addr),
    .core_dmem0_wdata(core_dmem0_wdata),
    .core_dmem0_wmask(core_dmem0_wmask),
    .dmem1_rd_cs     (dmem1_cs),
    .dmem1_rd_row    (dmem1_addr),
    .dmem_hold       (dmem_hold),
    .dmem_read_cs    (dmem_read_cs),
    .dmem0_cs        (dmem0_cs),
    .dmem0_we        (dmem0_we),
    .dmem0_addr      (dmem0_addr),
    .dmem0_wdata     (dmem0_wdata),
    .dmem0_wmask     (dmem0_wmask)
  );

  // --------------------------------------------------------------------------
  // Instruction and data memories
  // --------------------------------------------------------------------------
  logic [31:0] imem_rdata0_unused;

  me_sram_512x32 u_imem (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (imem_wr_cs),
    .we0       (1'b1),
    .addr0     (wr_row),
    .wdata0    (wr_data),
    .wmask0    (4'b1111),
    .rdata0    (imem_rdata0_unused),
    .cs1       (imem_read_cs),
    .addr1     (imem_addr),
    .rdata1    (imem_rdata)
  );

  me_sram_512x32 u_dmem (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (dmem0_cs),
    .we0       (dmem0_we),
    .addr0     (dmem0_addr),
    .wdata0    (dmem0_wdata),
    .wmask0    (dmem0_wmask),
    .rdata0    (dmem0_rdata),
    .cs1       (dmem_read_cs),
    .addr1     (dmem1_addr),
    .rdata1    (dmem1_rdata)
  );

  // --------------------------------------------------------------------------
  // SAD issue pipeline and reference memory
  // --------------------------------------------------------------------------
  logic [7:0]   ref_rd_cs;
  logic [7:0]   ref_capture;
  logic         s3_valid;
  logic [3:0]   s3_row;
  logic [4:0]   s3_offset;
  logic         s4_valid;
  logic         s5_valid;
  logic         s6_valid;
  logic         s6_clear;
  logic         s6_commit;
  logic [4:0]   s6_dy;
  logic [4:0]   s6_offset;
  logic [255:0] ref_row;

  me_ref_addr u_ref_addr (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .run         (run),
    .sad_issue   (sad_issue),
    .sad_addr    (sad_addr),
    .sad_offset  (sad_offset),
    .sad_row     (sad_row),
    .sad_clear   (sad_clear),
    .sad_commit  (sad_commit),
    .sad_dy      (sad_dy),
    .ref_hold    (ref_hold),
    .sad_hold    (sad_hold),
    .s1_valid    (s1_valid),
    .ref_rd_cs   (ref_rd_cs),
    .ref_addr    (ref_addr),
    .ref_capture (ref_capture),
    .s3_valid    (s3_valid),
    .s3_row      (s3_row),
    .s3_offset   (s3_offset),
    .s4_valid    (s4_valid),
    .s5_valid    (s5_valid),
    .s6_valid    (s6_valid),
    .s6_clear    (s6_clear),
    .s6_commit   (s6_commit),
    .s6_dy       (s6_dy),
    .s6_offset   (s6_offset),
    .busy        (sad_busy)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    me_ref_bank u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .wr_cs     (ref_wr_cs[bank]),
      .wr_row    (wr_row[7:0]),
      .wr_data   (wr_data),
      .rd_cs     (ref_rd_cs[bank]),
      .rd_row    (ref_addr),
      .capture   (ref_capture[bank]),
      .rd_data   (ref_row[32*bank +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Aligner, vector register file, lanes and tracker
  // --------------------------------------------------------------------------
  logic [8*PIXELS-1:0] aligned;
  logic [127:0]        cur_row;
  logic [16*LANES-1:0] lane_acc;

  me_align u_align (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (s3_valid),
    .row     (ref_row),
    .offset  (s3_offset),
    .aligned (aligned)
  );

  me_vrf u_vrf (
    .clk       (clk),
    .scan_en   (scan_en),
    .we0       (vrf_we0),
    .waddr0    (vrf_waddr0),
    .wquarter0 (vrf_wquarter0),
    .wdata0    (vrf_wdata0),
    .we1       (vrf_we1),
    .waddr1    (vrf_waddr1),
    .wquarter1 (vrf_wquarter1),
    .wdata1    (vrf_wdata1),
    .rvalid0   (s3_valid),
    .raddr0    (s3_row),
    .rdata0    (cur_row),
    .raddr1    (vrf_raddr1),
    .rquarter1 (vrf_rquarter1),
    .rdata1    (vrf_rdata1)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    me_sad_lane u_lane (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .ref_pixels (aligned[8*lane +: 128]),
      .cur_pixels (cur_row),
      .s4_valid   (s4_valid),
      .s5_valid   (s5_valid),
      .s6_valid   (s6_valid),
      .s6_clear   (s6_clear),
      .acc        (lane_acc[16*lane +: 16])
    );
  end

  me_tracker u_tracker (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .run       (run),
    .lane_acc  (lane_acc),
    .s6_valid  (s6_valid),
    .s6_commit (s6_commit),
    .s6_dy     (s6_dy),
    .s6_offset (s6_offset),
    .best_take (best_take),
    .best_word (best_word),
    .busy      (track_busy)
  );

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------
  me_result u_result (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (core_port_rst_n),
    .scan_en   (scan_en),
    .push      (res_push),
    .push_data (res_push_data),
    .full      (res_full),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .accepted  (res_accepted),
    .level     (res_level)
  );

endmodule

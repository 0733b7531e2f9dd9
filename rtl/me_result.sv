// ============================================================================
// me_result.sv : result FIFO with registered output port
// ============================================================================

module me_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // From me.out
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        full,

  // Result port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  // Status
  output logic        accepted,
  output logic [2:0]  level
);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic [31:0] queue_data [3];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;

  logic        store;
  logic        take;
  logic        queue_empty;
  logic        queue_push;
  logic        queue_pop;
  logic [2:0]  level_up;

  assign store = push & ~full;
  assign take  = res_valid & res_ready;

  // The output register fills first, so the queue holds level - 1 words
  // whenever the output register is valid and none otherwise.
  assign queue_empty = ~level[2] & ~level[1];

  assign queue_push = store & res_valid & ~(take & queue_empty);
  assign queue_pop  = take & ~queue_empty;

  assign level_up = level + {2'b00, store};

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // res_valid takes the reset one edge ahead of the queue, so that no word
  // leaves at the edge at which the queue clears. It stays on an ungated
  // flop to fall at any edge.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
    end else if (take) begin
      res_valid <= ~queue_empty | store;
    end else begin
      res_valid <= res_valid | store;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level       <= 3'd0;
      full        <= 1'b0;
      accepted    <= 1'b0;
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
    end else begin
      if (take) begin
        level <= level_up - 3'd1;
      end else begin
        level <= level_up;
      end
      full     <= ~take & (level[2] | ((level == 3'd3) & store));
      accepted <= take;
      if (queue_push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------
  logic [31:0] queue_head;

  always_comb begin
    case (queue_read)
      2'd0:    queue_head = queue_data[0];
      2'd1:    queue_head = queue_data[1];
      default: queue_head = queue_data[2];
    endcase
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic        gclk;
    logic [31:0] data;

    me_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_push & (queue_write == 2'(entry))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= push_data;
    end

    assign queue_data[entry] = data;
  end

  logic output_clk;

  me_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (~res_valid | res_ready),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= (res_valid & ~queue_empty) ? queue_head : push_data;
  end

endmodule

// ============================================================================
// me_regport.sv : register port four-phase handshake, rclk side
// ============================================================================

module me_regport (
  input  logic        rclk,
  input  logic        rst_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // To and from the core domain
  output logic        req_level,
  output logic        cap_write,
  output logic [7:0]  cap_addr,
  output logic [31:0] cap_wdata,
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  logic ack_sync;
  logic take;
  logic done;

  me_sync u_ack_sync (
    .clk   (rclk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // A stale acknowledge from before a reset blocks a new request
  assign take = reg_req & ~req_level & ~reg_ack & ~ack_sync;
  assign done = req_level & ack_sync;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      if (take) begin
        req_level <= 1'b1;
      end else if (done) begin
        req_level <= 1'b0;
      end
      if (done) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request and read data
  // --------------------------------------------------------------------------
  // No reset here, because the core domain may still be reading the captured
  // request while this domain is in reset.
  always_ff @(posedge rclk) begin
    if (take) begin
      cap_write <= reg_write;
      cap_addr  <= reg_addr;
      cap_wdata <= reg_wdata;
    end
    // The core holds its read data while ack_level is 1, so the bus is taken
    // without a synchronizer once the acknowledge has crossed.
    if (done) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule

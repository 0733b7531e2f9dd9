// ============================================================================
// case_tasks.svh : tasks shared by the power and reset case benches
// ============================================================================

// Read inside a bench after the design ports. The bench declares clk, rclk
// and CYCLE_NAME, its word for the cycle count in failure messages, and
// defines queue_fill and fill_drain, which the program tasks call.

localparam int ACK_LIMIT   = 40;
localparam int ERROR_LIMIT = 30;

localparam bit [7:0] REG_CTRL   = 8'h00;
localparam bit [7:0] REG_STATUS = 8'h04;
localparam bit [7:0] REG_PARAM0 = 8'h08;
localparam bit [7:0] REG_PARAM1 = 8'h0C;
localparam bit [7:0] REG_BLOCKS = 8'h10;

// ----------------------------------------------------------------------------
// Reporting
// ----------------------------------------------------------------------------
string       test_name;
int          error_count = 0;
int          checks      = 0;
int unsigned cycle       = 0;

function automatic void fail(string text);
  error_count++;
  $display("BENCH FAIL: %s (%0t, %s %0d)", text, $time, CYCLE_NAME, cycle);
  if (error_count >= ERROR_LIMIT) begin
    $display("BENCH FAIL: %0d errors, run stopped", error_count);
    $finish;
  end
endfunction

function automatic void check_word(string what, bit [31:0] seen, bit [31:0] expected);
  checks++;
  if (seen !== expected) begin
    fail($sformatf("%s: 0x%08h, expected 0x%08h", what, seen, expected));
  end
endfunction

bit [31:0] random_state;

function automatic bit [31:0] random_word();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

// A run that hangs is ended
task automatic watchdog(int limit_us);
  #(limit_us * 1000.0);
  $display("BENCH FAIL: watchdog after %0d us", limit_us);
  $finish;
endtask

// Verdict of the run, then its end
task automatic finish_run();
  if (error_count == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL: %0d errors", error_count);
  end
  $finish;
endtask

// ----------------------------------------------------------------------------
// Power-up
// ----------------------------------------------------------------------------
// Both resets released, the core reset just after a falling edge of clk
task automatic power_up();
  scan_in   = '0;
  scan_en   = 1'b0;
  test_mode = 1'b0;
  reg_req   = 1'b0;
  reg_write = 1'b0;
  reg_addr  = '0;
  reg_wdata = '0;
  res_ready = 1'b1;
  rst_n     = 1'b0;
  rrst_n    = 1'b0;
  repeat (5) @(posedge rclk);
  @(negedge rclk);
  rrst_n = 1'b1;
  @(negedge clk);
  #1;
  rst_n = 1'b1;
endtask

// ----------------------------------------------------------------------------
// Fill port
// ----------------------------------------------------------------------------
typedef struct {
  bit [11:0]   addr;
  bit [31:0]   data;
  int unsigned cycle;
} fill_word_t;

fill_word_t fill_queue [$];

// The next queued word onto the port
function automatic void offer_fill();
  fill_word_t word;
  word       = fill_queue.pop_front();
  fill_addr  = word.addr;
  fill_data  = word.data;
  fill_valid = 1'b1;
endfunction

// ----------------------------------------------------------------------------
// Register port
// ----------------------------------------------------------------------------
task automatic wait_ack(bit level, string what);
  int waited;
  waited = 0;
  while (reg_ack !== level) begin
    @(negedge rclk);
    waited++;
    if (waited > ACK_LIMIT) begin
      fail($sformatf("reg_ack did not reach %0d within %0d rclk cycles (%s)", level, ACK_LIMIT, what));
      return;
    end
  end
endtask

task automatic reg_access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
  @(negedge rclk);
  wait_ack(1'b0, "before a request");
  reg_write = write;
  reg_addr  = addr;
  reg_wdata = wdata;
  reg_req   = 1'b1;
  @(negedge rclk);
  wait_ack(1'b1, $sformatf("access to 0x%02h", addr));
  rdata   = reg_rdata;
  reg_req = 1'b0;
  @(negedge rclk);
  wait_ack(1'b0, $sformatf("end of access to 0x%02h", addr));
endtask

task automatic reg_get(bit [7:0] addr, output bit [31:0] data);
  reg_access(1'b0, addr, '0, data);
endtask

task automatic expect_reg(bit [7:0] addr, bit [31:0] expected, string what);
  bit [31:0] data;
  reg_get(addr, data);
  check_word($sformatf("%s, register 0x%02h", what, addr), data, expected);
endtask

task automatic wait_halted(int limit_cycles, string what);
  bit [31:0]   status;
  int unsigned start;
  start = cycle;
  forever begin
    reg_get(REG_STATUS, status);
    if (status[1]) break;
    if (cycle - start > limit_cycles) begin
      fail($sformatf("core not halted after %0d cycles (%s)", limit_cycles, what));
      return;
    end
  end
endtask

// ----------------------------------------------------------------------------
// Programs
// ----------------------------------------------------------------------------
bit [31:0] program_image [512];

// Every instruction word queued, zero past the end of the file
task automatic queue_program(string path);
  foreach (program_image[index]) program_image[index] = '0;
  $readmemh(path, program_image);
  foreach (program_image[index]) queue_fill(12'hA00 + 12'(index), program_image[index]);
endtask

task automatic load_program(string path);
  queue_program(path);
  fill_drain();
endtask

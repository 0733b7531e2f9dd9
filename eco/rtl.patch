--- a/rtl/innsbruck_me.sv
+++ b/rtl/innsbruck_me.sv
@@ -86,6 +86,7 @@
   logic [31:0] mmio_rdata;
   logic [2:0]  res_level;
   logic        res_accepted;
+  logic [7:0]  ring_depth;
 
   me_regport u_regport (
     .rclk       (rclk),
@@ -119,7 +120,8 @@
     .res_level    (res_level),
     .res_accepted (res_accepted),
     .mmio_index   (mmio_index),
-    .mmio_rdata   (mmio_rdata)
+    .mmio_rdata   (mmio_rdata),
+    .ring_depth   (ring_depth)
   );
 
   // --------------------------------------------------------------------------
@@ -336,6 +338,7 @@
     .sad_dy      (sad_dy),
     .ref_hold    (ref_hold),
     .sad_hold    (sad_hold),
+    .ring_depth  (ring_depth),
     .s1_valid    (s1_valid),
     .ref_rd_cs   (ref_rd_cs),
     .ref_addr    (ref_addr),
--- a/rtl/me_ref_addr.sv
+++ b/rtl/me_ref_addr.sv
@@ -20,6 +20,9 @@
   input  logic       ref_hold,
   output logic       sad_hold,
 
+  // Window depth
+  input  logic [7:0] ring_depth,
+
   // Reference read
   output logic       s1_valid,
   output logic [7:0] ref_rd_cs,
@@ -78,6 +81,7 @@
   logic       s1_read;
   logic [7:0] s1_banks;
   logic [7:0] s2_banks;
+  logic [7:0] sad_row_wrapped;
 
   // A halted pipeline does not read, also in the cycle where RUN falls
   assign s1_valid  = s1_valid_q & run;
@@ -112,6 +116,41 @@
   assign ref_capture = {8{s2_valid_q}} & s2_banks;
 
   // --------------------------------------------------------------------------
+  // Window wrap
+  // --------------------------------------------------------------------------
+  // A row at or past the depth is read one depth lower. The row is wrapped
+  // before the S1 register, so that the bank address and the fill collision
+  // check both see a registered row. Depth 0 passes the row through
+  // unchanged. The row arrives late from the issue stage, so the
+  // subtraction is written as a prefix carry network: mapped as a ripple
+  // borrow it took 4.8 ns at the slow corner.
+  logic [7:0] wrap_generate [4];
+  logic [7:0] wrap_through [4];
+  logic [7:0] wrap_sum;
+
+  assign wrap_through[0]  = ~(sad_addr ^ ring_depth);
+  assign wrap_generate[0] = (sad_addr & ~ring_depth) | {7'd0, wrap_through[0][0]};
+
+  for (genvar level = 1; level < 4; level++) begin : g_wrap_level
+    localparam int SPAN = 1 << (level - 1);
+
+    for (genvar position = 0; position < 8; position++) begin : g_position
+      if (position >= SPAN) begin : g_merge
+        assign wrap_generate[level][position] = wrap_generate[level-1][position] |
+                                                (wrap_through[level-1][position] & wrap_generate[level-1][position-SPAN]);
+        assign wrap_through[level][position]  = wrap_through[level-1][position] & wrap_through[level-1][position-SPAN];
+      end else begin : g_keep
+        assign wrap_generate[level][position] = wrap_generate[level-1][position];
+        assign wrap_through[level][position]  = wrap_through[level-1][position];
+      end
+    end
+  end
+
+  // A carry out of bit 7 means the row is at or past the depth
+  assign wrap_sum        = wrap_through[0] ^ {wrap_generate[3][6:0], 1'b1};
+  assign sad_row_wrapped = wrap_generate[3][7] ? wrap_sum : sad_addr;
+
+  // --------------------------------------------------------------------------
   // Valid flags
   // --------------------------------------------------------------------------
   always_ff @(posedge clk) begin
@@ -146,7 +185,7 @@
   // --------------------------------------------------------------------------
   always_ff @(posedge clk) begin
     if (s1_load) begin
-      s1_addr   <= sad_addr;
+      s1_addr   <= sad_row_wrapped;
       s1_offset <= sad_offset;
       s1_row    <= sad_row;
       s1_clear  <= sad_clear;
--- a/rtl/me_regs.sv
+++ b/rtl/me_regs.sv
@@ -23,7 +23,10 @@
 
   // Core loads
   input  logic [2:0]  mmio_index,
-  output logic [31:0] mmio_rdata
+  output logic [31:0] mmio_rdata,
+
+  // Window depth
+  output logic [7:0]  ring_depth
 );
 
   // --------------------------------------------------------------------------
@@ -43,6 +46,7 @@
     register_word[2] = param0;
     register_word[3] = param1;
     register_word[4] = blocks;
+    register_word[5] = {24'd0, ring_depth};
   end
 
   // --------------------------------------------------------------------------
@@ -54,6 +58,7 @@
   logic       write_ctrl;
   logic       write_param0;
   logic       write_param1;
+  logic       write_ring;
   logic       aligned;
 
   me_sync u_req_sync (
@@ -72,6 +77,10 @@
   assign write_param0 = access & cap_write & aligned & (index == 6'd2);
   assign write_param1 = access & cap_write & aligned & (index == 6'd3);
 
+  // RING_DEPTH is taken only while RUN is 0, so that a search never sees
+  // its depth change between two row reads
+  assign write_ring   = access & cap_write & aligned & (index == 6'd5) & ~run;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ack_level <= 1'b0;
@@ -122,6 +131,17 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Window depth
+  // --------------------------------------------------------------------------
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ring_depth <= 8'd0;
+    end else if (write_ring) begin
+      ring_depth <= cap_wdata[7:0];
+    end
+  end
+
   assign mmio_rdata = register_word[mmio_index];
 
 endmodule

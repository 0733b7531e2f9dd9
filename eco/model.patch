# ============================================================================
# model.patch : ring depth in the reference model
# ============================================================================
--- a/model/me_model_pkg.sv
+++ b/model/me_model_pkg.sv
@@ -35,6 +35,7 @@
     bit [31:0] param0;
     bit [31:0] param1;
     bit [31:0] blocks;
+    bit [7:0]  ring_depth;
 
     // Result words and program errors
     bit [31:0] results[$];
@@ -64,6 +65,7 @@
       param0      = '0;
       param1      = '0;
       blocks      = '0;
+      ring_depth  = '0;
       results.delete();
       clear_search();
     endfunction
@@ -111,6 +113,7 @@
         3'd2:    return param0;
         3'd3:    return param1;
         3'd4:    return blocks;
+        3'd5:    return {24'b0, ring_depth};
         default: return '0;
       endcase
     endfunction
@@ -128,10 +131,28 @@
         end
         8'h08:   param0 = data;
         8'h0C:   param1 = data;
+        8'h14:   ring_write(data);
         default: ;
       endcase
     endfunction
 
+    // Any depth is stored, but only while RUN is 0. The testbench brings
+    // the model to the design's halt before it writes the depth.
+    function void ring_write(bit [31:0] data);
+      if (!run_flag) begin
+        ring_depth = data[7:0];
+      end
+    endfunction
+
+    // Reduced once by the depth when not below it, also outside the legal
+    // depths and bases
+    function bit [7:0] ring_row(bit [7:0] row);
+      if (row >= ring_depth) begin
+        return row - ring_depth;
+      end
+      return row;
+    endfunction
+
     function bit [31:0] reg_read(bit [7:0] offset);
       if (offset[1:0] != 2'b00 || offset > 8'h1F) begin
         return '0;
@@ -482,7 +503,7 @@
       bit [15:0] lowest_cost;
       int        lowest_lane;
 
-      reference_row = 8'(base + 32'(row));
+      reference_row = ring_row(8'(base + 32'(row)));
       for (int lane = 0; lane < LANES; lane++) begin
         row_sum = '0;
         for (int pixel = 0; pixel < 16; pixel++) begin

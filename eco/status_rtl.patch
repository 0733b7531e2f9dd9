--- a/rtl/innsbruck_me.sv
+++ b/rtl/innsbruck_me.sv
@@ -81,7 +81,6 @@
   logic [31:0] regs_rdata;
   logic        run;
   logic        halt_ebreak;
-  logic        running;
   logic [2:0]  mmio_index;
   logic [31:0] mmio_rdata;
   logic [2:0]  res_level;
@@ -115,7 +114,6 @@
     .rdata_hold   (regs_rdata),
     .run          (run),
     .halt_ebreak  (halt_ebreak),
-    .running      (running),
     .res_level    (res_level),
     .res_accepted (res_accepted),
     .mmio_index   (mmio_index),
@@ -172,7 +170,6 @@
     .scan_en       (scan_en),
     .run           (run),
     .halt_ebreak   (halt_ebreak),
-    .running       (running),
     .imem_cs       (imem_cs),
     .imem_addr     (imem_addr),
     .imem_rdata    (imem_rdata),
--- a/rtl/me_core.sv
+++ b/rtl/me_core.sv
@@ -12,7 +12,6 @@
   // Control
   input  logic        run,
   output logic        halt_ebreak,
-  output logic        running,
 
   // Instruction memory
   output logic        imem_cs,
@@ -204,8 +203,6 @@
     end
   end
 
-  assign running = run && !halted;
-
   // --------------------------------------------------------------------------
   // IF
   // --------------------------------------------------------------------------
--- a/rtl/me_regs.sv
+++ b/rtl/me_regs.sv
@@ -17,7 +17,6 @@
   // Core and result port
   output logic        run,
   input  logic        halt_ebreak,
-  input  logic        running,
   input  logic [2:0]  res_level,
   input  logic        res_accepted,
 
@@ -39,7 +38,7 @@
   always_comb begin
     register_word    = '0;
     register_word[0] = {31'd0, run};
-    register_word[1] = {25'd0, res_level, 1'b0, (res_level == 3'd0), halted, running};
+    register_word[1] = {25'd0, res_level, 1'b0, (res_level == 3'd0), halted, run & ~halted};
     register_word[2] = param0;
     register_word[3] = param1;
     register_word[4] = blocks;

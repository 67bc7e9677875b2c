diff -ruN base/rtl/dsc_regs.sv new/rtl/dsc_regs.sv
--- base/rtl/dsc_regs.sv
+++ new/rtl/dsc_regs.sv
@@ -73,6 +73,9 @@
 
   logic expose;
   logic irq_enable;
+  logic halt_on_error;
+  logic halt_on_error_next;
+  logic halt;
   logic overflow_flag;
   logic seq_error_flag;
   logic [31:0] run_count;
@@ -170,7 +173,20 @@
   assign write_run_count = register_write & (register_index == 2'd2);
   assign write_overflow_count = register_write & (register_index == 2'd3);
 
-  assign expose_next = write_ctrl ? access_data[0] : expose;
+  // A sequence error clears exposure enable while HALT_ON_ERROR is set, over a
+  // CTRL write in the same cycle. The error is the command unit's registered
+  // flag, so the halt takes effect one edge after the erroneous command.
+  assign halt = halt_on_error & seq_error;
+  assign expose_next = (write_ctrl ? access_data[0] : expose) & ~halt;
+
+  // HALT_ON_ERROR (release 1.2) is made from a spare flip-flop in a metal-only
+  // change, and a spare flip-flop has no reset pin and no enable. Its reset
+  // and its hold are therefore written as gates ahead of a plain register.
+  assign halt_on_error_next = reset_n & (write_ctrl ? access_data[2] : halt_on_error);
+
+  always_ff @(posedge clk) begin
+    halt_on_error <= halt_on_error_next;
+  end
 
   // Control, sticky status and interrupt
   always_ff @(posedge clk) begin
@@ -246,7 +262,7 @@
     register_value = '0;
     if (register_space) begin
       case (register_index)
-        2'd0: register_value = {30'b0, irq_enable, expose};
+        2'd0: register_value = {29'b0, halt_on_error, irq_enable, expose};
         2'd1: register_value = {29'b0, active, seq_error_flag, overflow_flag};
         2'd2: register_value = run_count;
         default: register_value = overflow_count;

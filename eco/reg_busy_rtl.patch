--- a/rtl/rbn_core.sv
+++ b/rtl/rbn_core.sv
@@ -111,7 +111,6 @@
   );
 
   assign reg_rebin = enable;
-  assign reg_busy  = busy;
 
   // BUSY AND MEMORY TEST PERMISSION
   logic             session;
@@ -142,6 +141,17 @@
 
   assign bist_allowed = !enable && !datapath_busy && !(|datapath_busy_late);
 
+  // The shell samples reg_busy on hclk. It comes from a register, because the OR above can
+  // pulse low while its terms hand over (in_flight going from 2 to 1, say), and an hclk edge
+  // in such a pulse would let the sequencer power the domain down under a running view.
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reg_busy <= 1'b0;
+    end else begin
+      reg_busy <= busy;
+    end
+  end
+
   // INPUT WRITER
   logic [3:0]  write_bank;
   logic [10:0] write_addr;

--- a/rtl/bta_scheduler.sv
+++ b/rtl/bta_scheduler.sv
@@ -71,13 +71,20 @@
   logic newest;
   logic [BEAMS-1:0] issue;
   due_t [BEAMS-1:0] due_head;
+  logic slot_strobe_before;
 
-  // slot strobe register
+  // The pin as taken at the edge before has no reset: it must follow the pin while the core is in reset, so that a
+  // strobe already high at the first edge after reset is no strobe.
+  always_ff @(posedge clk) begin
+    slot_strobe_before <= slot_strobe;
+  end
+
+  // slot strobe register, loaded on the rising edge of the pin
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       strobe <= 1'b0;
     end else begin
-      strobe <= slot_strobe;
+      strobe <= slot_strobe & ~slot_strobe_before;
     end
   end
 

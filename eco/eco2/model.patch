--- a/model/bta_model_pkg.sv
+++ b/model/bta_model_pkg.sv
@@ -85,6 +85,12 @@
     // strobe edges, newest first
     longint strobes [$];
 
+    // The pin as sampled at the edge before is kept in every cycle and not cleared by reset(), since the pin is
+    // sampled also while the core is in reset. strobe_on_rise 0 gives the rule of release 2.0.
+    bit strobe_on_rise;
+    bit strobe_before;
+    bit strobe_edge;
+
     // write side
     bit write_running [BEAM_ROWS];
     int count [BEAM_ROWS];
@@ -122,7 +128,10 @@
     longint delivered_total;
     int model_errors;
 
-    function new();
+    function new(bit strobe_on_rise = 1);
+      this.strobe_on_rise = strobe_on_rise;
+      strobe_before = 0;
+      strobe_edge = 0;
       edge_number = 0;
       delivered_total = 0;
       model_errors = 0;
@@ -332,7 +341,9 @@
     function void step(bit taken, bit strobe, bit [BEAMS-1:0] valid, bit [BEAMS-1:0][31:0] data,
                        bit bist_en, output east_t [PORTS-1:0] out);
       edge_number++;
-      if (taken && strobe)
+      strobe_edge = taken && strobe && !(strobe_on_rise && strobe_before);
+      strobe_before = strobe;
+      if (strobe_edge)
         apply_strobe();
       if (taken)
         for (int b = 0; b < BEAMS; b++)

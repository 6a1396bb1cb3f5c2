--- a/model/bta_model_pkg.sv
+++ b/model/bta_model_pkg.sv
@@ -114,6 +114,9 @@
     longint bist_lost;
     longint lost_at_issue;
 
+    // losses since the last core reset, by the edge at which they occur
+    longint loss_at [longint];
+
     // counters over the whole run
     longint delivered [BEAM_ROWS];
     longint delivered_total;
@@ -159,6 +162,14 @@
       due_lost = 0;
       bist_lost = 0;
       lost_at_issue = 0;
+      loss_at.delete();
+    endfunction
+
+    function void note_loss();
+      if (loss_at.exists(edge_number))
+        loss_at[edge_number]++;
+      else
+        loss_at[edge_number] = 1;
     endfunction
 
     function void stage(beam_config_t settings);
@@ -279,6 +290,7 @@
         due = due_queue[b].pop_front();
         if (bist_block) begin
           bist_lost++;
+          note_loss();
           continue;
         end
         sample.valid = 1;
@@ -297,6 +309,7 @@
         while (pending[b].size() > 0 && pending[b][0].enter == edge_number) begin
           if (due_queue[b].size() + entering[b].size() >= 2) begin
             due_lost++;
+            note_loss();
             entry_lost[b] = 1;
           end else begin
             entering[b].push_back(pending[b][0]);
@@ -345,6 +358,24 @@
       return due_lost + bist_lost;
     endfunction
 
+    // losses at edge e and later, which a counter cleared at edge e holds before it saturates
+    function longint dropped_since(longint e);
+      longint total = 0;
+      longint key;
+      if (loss_at.last(key))
+        do begin
+          if (key < e)
+            break;
+          total += loss_at[key];
+        end while (loss_at.prev(key));
+      return total;
+    endfunction
+
+    // value of a 16-bit loss counter
+    function longint counter_value(longint losses);
+      return losses > 65535 ? 65535 : losses;
+    endfunction
+
   endclass
 
   typedef struct packed {

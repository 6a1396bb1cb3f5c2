--- a/rtl/bta.sv
+++ b/rtl/bta.sv
@@ -107,6 +107,9 @@
   logic status_request;
   logic status_acknowledge;
   status_t snapshot;
+  logic clear_request;
+  logic [1:0] clear_select;
+  logic clear_acknowledge;
 
   // chains are stitched after placement
   assign scan_out = '0;
@@ -327,7 +330,10 @@
     .resend(config_resend),
     .status_request(status_request),
     .snapshot(snapshot),
-    .status_acknowledge(status_acknowledge)
+    .status_acknowledge(status_acknowledge),
+    .clear_request(clear_request),
+    .clear_select(clear_select),
+    .clear_acknowledge(clear_acknowledge)
   );
 
   bta_config_sync u_config_sync (
@@ -347,7 +353,10 @@
     .queue_full(queue_full),
     .status_request(status_request),
     .snapshot(snapshot),
-    .status_acknowledge(status_acknowledge)
+    .status_acknowledge(status_acknowledge),
+    .clear_request(clear_request),
+    .clear_select(clear_select),
+    .clear_acknowledge(clear_acknowledge)
   );
 
 endmodule
--- a/rtl/bta_apb.sv
+++ b/rtl/bta_apb.sv
@@ -24,7 +24,12 @@
   // status handshake from the core
   input  logic status_request,
   input  status_t snapshot,
-  output logic status_acknowledge
+  output logic status_acknowledge,
+
+  // clear handshake to the core
+  output logic clear_request,
+  output logic [1:0] clear_select,
+  input  logic clear_acknowledge
 );
 
   // register word addresses
@@ -38,6 +43,7 @@
   localparam logic [9:0] PLAN_LONG = 10'h007;
   localparam logic [9:0] DROPPED = 10'h008;
   localparam logic [9:0] QUEUE_FULL = 10'h009;
+  localparam logic [9:0] CLEAR = 10'h00A;
   localparam logic [3:0] OFFSET_PAGE = 4'h1;
 
   localparam logic [31:0] INFO_VALUE = {16'(DELAY), 8'(SLOTS), 8'(BEAMS)};
@@ -59,6 +65,7 @@
   logic symbols_bad;
   logic offset_bad;
   logic commit_bad;
+  logic clear_bad;
   logic error;
   logic working_write;
   logic commit;
@@ -73,6 +80,10 @@
   config_t working;
   logic working_clk;
   logic holding_clk;
+  logic clear;
+  logic clearing;
+  logic clear_acknowledge_seen;
+  logic [1:0] clear_wait;
   logic [OFFSET_WIDTH-1:0] offset_read;
   logic [31:0] read_value;
 
@@ -104,16 +115,18 @@
   assign word = address_held[11:2];
   assign offset_hit = (word[9:6] == OFFSET_PAGE) & (word[5:0] < 6'(BEAMS));
   assign offset_index = word[BEAM_BITS-1:0];
-  assign known = (address_held[1:0] == 2'b00) & ((word <= QUEUE_FULL) | offset_hit);
+  assign known = (address_held[1:0] == 2'b00) & ((word <= CLEAR) | offset_hit);
   assign read_only = (word == INFO) | (word == STATUS) | (word == DROPPED) | (word == QUEUE_FULL);
   assign fft_bad = (word == PLAN_FFT) & ((data_held[FFT_BITS-1:0] == '0) | (data_held[FFT_BITS-1:0] > FFT_BITS'(FFT_MAX)));
   assign symbols_bad = (word == PLAN_SYMBOLS) & ((data_held[SYMBOL_COUNT_BITS-1:0] == '0) | (data_held[SYMBOL_COUNT_BITS-1:0] > SYMBOL_COUNT_BITS'(SYMBOLS_MAX)));
   assign offset_bad = offset_hit & (data_held[OFFSET_BITS-1:0] > OFFSET_BITS'(OFFSET_MAX));
   assign commit_bad = (word == COMMIT) & data_held[0] & busy;
-  assign error = ~known | (write_held & (read_only | fft_bad | symbols_bad | offset_bad | commit_bad));
+  assign clear_bad = (word == CLEAR) & (|data_held[1:0]) & clearing;
+  assign error = ~known | (write_held & (read_only | fft_bad | symbols_bad | offset_bad | commit_bad | clear_bad));
 
   assign working_write = respond & write_held & ~error & ((word >= ENABLE & word <= PLAN_LONG) | offset_hit);
   assign commit = respond & write_held & ~error & (word == COMMIT) & data_held[0];
+  assign clear = respond & write_held & ~error & (word == CLEAR) & (|data_held[1:0]);
 
   // working registers, clocked only on a legal write
   bta_clock_gate u_working_gate (
@@ -238,6 +251,47 @@
     end
   end
 
+  // clear handshake
+  assign clearing = clear_request | clear_acknowledge_seen | (clear_wait != 2'd0);
+
+  // The select is held data qualified by the request. It is kept through presetn, so that a reset in mid-clear
+  // cannot clear part of a counter.
+  always_ff @(posedge pclk) begin
+    if (clear) begin
+      clear_select <= data_held[1:0];
+    end
+  end
+
+  always_ff @(posedge pclk or negedge reset_n) begin
+    if (!reset_n) begin
+      clear_request <= 1'b0;
+    end else if (clear) begin
+      clear_request <= 1'b1;
+    end else if (clear_request && clear_acknowledge_seen) begin
+      clear_request <= 1'b0;
+    end
+  end
+
+  // acknowledge synchronizer with its reset held off, so that clearing shows the core's handshake from the first
+  // cycle after presetn
+  bta_sync u_clear_acknowledge_sync (
+    .clk(pclk),
+    .reset_n(1'b1),
+    .data_in(clear_acknowledge),
+    .data_out(clear_acknowledge_seen)
+  );
+
+  // wait for two status copies, because only the second one after the acknowledge is sure to follow the clearing edge
+  always_ff @(posedge pclk or negedge reset_n) begin
+    if (!reset_n) begin
+      clear_wait <= 2'd0;
+    end else if (clear_request && clear_acknowledge_seen) begin
+      clear_wait <= 2'd2;
+    end else if (status_load && clear_wait != 2'd0) begin
+      clear_wait <= clear_wait - 1'b1;
+    end
+  end
+
   // read data
   always_comb begin
     offset_read = '0;
@@ -255,7 +309,7 @@
     end else begin
       case (word)
         INFO: read_value = INFO_VALUE;
-        STATUS: read_value = {29'd0, status_copy.staged, holding_valid, busy};
+        STATUS: read_value = {28'd0, clearing, status_copy.staged, holding_valid, busy};
         ENABLE: read_value = 32'(working.enable);
         PLAN_FFT: read_value = 32'(working.fft);
         PLAN_SYMBOLS: read_value = 32'(working.symbols);
--- a/rtl/bta_config_sync.sv
+++ b/rtl/bta_config_sync.sv
@@ -25,7 +25,12 @@
   // status handshake, acknowledge from the APB side
   output logic status_request,
   output status_t snapshot,
-  input  logic status_acknowledge
+  input  logic status_acknowledge,
+
+  // clear handshake, request from the APB side
+  input  logic clear_request,
+  input  logic [1:0] clear_select,
+  output logic clear_acknowledge
 );
 
   localparam int SUM_BITS = 8;
@@ -40,6 +45,12 @@
   logic [BEAMS-1:0] issue_lost_held;
   logic [BEAMS-1:0] word_lost_held;
   logic full_held;
+  logic clear_request_seen;
+  logic clear_take;
+  logic clear_dropped;
+  logic clear_queue_full;
+  logic [COUNT_BITS-1:0] dropped_base;
+  logic [COUNT_BITS-1:0] queue_full_base;
   logic [SUM_BITS-1:0] lost_sum;
   logic [COUNT_BITS:0] dropped_sum;
   logic [COUNT_BITS-1:0] dropped;
@@ -59,6 +70,13 @@
     .data_out(status_acknowledge_seen)
   );
 
+  bta_sync u_clear_sync (
+    .clk(clk),
+    .reset_n(reset_n),
+    .data_in(clear_request),
+    .data_out(clear_request_seen)
+  );
+
   // take the holding register once per request
   assign take = request_seen & ~acknowledge;
 
@@ -93,6 +111,19 @@
     staged <= holding;
   end
 
+  // clear once per request, select held stable by the APB side while the request is seen
+  assign clear_take = clear_request_seen & ~clear_acknowledge;
+  assign clear_dropped = clear_take & clear_select[0];
+  assign clear_queue_full = clear_take & clear_select[1];
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      clear_acknowledge <= 1'b0;
+    end else begin
+      clear_acknowledge <= clear_request_seen;
+    end
+  end
+
   // loss counters, saturating
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -115,7 +146,10 @@
     end
   end
 
-  assign dropped_sum = {1'b0, dropped} + (COUNT_BITS + 1)'(lost_sum);
+  // losses held at the clearing edge are counted after the clear
+  assign dropped_base = clear_dropped ? '0 : dropped;
+  assign queue_full_base = clear_queue_full ? '0 : queue_full_cycles;
+  assign dropped_sum = {1'b0, dropped_base} + (COUNT_BITS + 1)'(lost_sum);
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -123,8 +157,10 @@
       queue_full_cycles <= '0;
     end else begin
       dropped <= dropped_sum[COUNT_BITS] ? {COUNT_BITS{1'b1}} : dropped_sum[COUNT_BITS-1:0];
-      if (full_held && queue_full_cycles != {COUNT_BITS{1'b1}}) begin
-        queue_full_cycles <= queue_full_cycles + 1'b1;
+      if (full_held && queue_full_base != {COUNT_BITS{1'b1}}) begin
+        queue_full_cycles <= queue_full_base + 1'b1;
+      end else begin
+        queue_full_cycles <= queue_full_base;
       end
     end
   end

--- a/tb/bta_bench_pkg.sv
+++ b/tb/bta_bench_pkg.sv
@@ -43,6 +43,7 @@
     localparam logic [11:0] PLAN_LONG = 12'h01C;
     localparam logic [11:0] DROPPED = 12'h020;
     localparam logic [11:0] QUEUE_FULL = 12'h024;
+    localparam logic [11:0] CLEAR = 12'h028;
     localparam logic [11:0] OFFSET_BASE = 12'h100;
 
     localparam bit [BEAMS-1:0] ALL_BEAMS = '1;
@@ -1169,7 +1170,7 @@
       working.enable = '0;
 
       // unmapped and misaligned addresses
-      unmapped.push_back(12'h028);
+      unmapped.push_back(12'h02A);
       unmapped.push_back(12'h02C);
       unmapped.push_back(12'h080);
       unmapped.push_back(12'h0FC);
@@ -1191,6 +1192,11 @@
         reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
       end
       reg_write(12'h005, 32'h1, 1);
+
+      // 0x028 is CLEAR on this build: it reads 0, and a write with bits 1 and 0 at 0 does nothing
+      reg_check(CLEAR, 32'h0);
+      reg_write(CLEAR, 32'hFFFF_FFFC);
+      reg_check(STATUS, 32'h0);
       reg_check(ENABLE, 32'h0);
       reg_check(PLAN_FFT, 32'd1024);
       reg_check(OFFSET_BASE, 32'h0);
@@ -2068,6 +2074,760 @@
       end
     endtask
 
+    // loss counter clear
+
+    // clk_core edges around the clear of the last write: a loss from window_first on may count on either side of
+    // the clear, and one after window_last always counts after it. The edge that raises pready is taken as the one
+    // before the edge at which the write completes, and the 12 edges are counted from the later one
+    longint window_first;
+    longint window_last;
+    int clearing_cycles;
+
+    // first clk_core edge after time t, recorded or still to come
+    function longint edge_past(realtime t);
+      longint e = core_edge;
+      if (edge_time[e % 64] <= t)
+        return next_edge(t);
+      while (e > core_edge - 60 && edge_time[(e - 1) % 64] > t)
+        e--;
+      return e;
+    endfunction
+
+    function realtime edge_time_of(longint e);
+      return edge_time[core_edge % 64] + real'(e - core_edge) * period_ns;
+    endfunction
+
+    function void note_window();
+      window_first = edge_past(last_ready_time - 25.0);
+      window_last = edge_past(last_ready_time) + 11;
+    endfunction
+
+    // polls STATUS until CLEARING falls. A read that starts more than limit pclk cycles after from must find it
+    // 0. With rising set, the caller has just written CLEAR and the first read must find CLEARING at 1
+    task wait_clearing(realtime from, string label, bit rising = 0, int limit = 32);
+      logic [31:0] status;
+      realtime setup;
+      int polls = 0;
+      if (!rising)
+        @(negedge vif.pclk);
+      forever begin
+        setup = $realtime + 12.5;
+        reg_read(STATUS, status, 0, 0, 1);
+        polls++;
+        if (polls == 1 && rising && status[3] !== 1'b1)
+          fail($sformatf("%s: STATUS %h, CLEARING did not rise", label, status));
+        if (status[3] !== 1'b1)
+          break;
+        if (setup > from + 25.0 * limit + 1.0) begin
+          fail($sformatf("%s: CLEARING still 1 %0d pclk cycles after the write or release", label,
+                         int'((setup - from) / 25.0)));
+          break;
+        end
+      end
+      clearing_cycles = int'((setup - from) / 25.0);
+    endtask
+
+    task read_counters(output logic [31:0] dropped, output logic [31:0] queue_full);
+      reg_read(DROPPED, dropped);
+      reg_read(QUEUE_FULL, queue_full);
+    endtask
+
+    // DROPPED after the clear of the last window, where every loss is one that the model counts
+    task check_dropped_after(logic [31:0] value, string label, bit exact = 0);
+      longint low = model.counter_value(model.dropped_since(window_last + 1));
+      longint high = model.counter_value(model.dropped_since(window_first));
+      if (exact && low != high)
+        fail($sformatf("%s: %0d losses inside the window of a clear meant to have none", label, high - low));
+      if (value[31:16] != 0 || longint'(value) < low || longint'(value) > high)
+        fail($sformatf("%s: DROPPED %0d after the clear, expected %0d to %0d", label, value, low, high));
+    endtask
+
+    // bist_en taken at length edges from first. Due samples that reach their issue edge meanwhile are lost, and no
+    // write queue takes a third word in 24 cycles, so the model counts every loss
+    function void bist_pulse(longint first, int length);
+      for (longint e = first; e < first + length; e++)
+        bist_at[e] = 1;
+    endfunction
+
+    task lose_due_samples(int pulses);
+      longint first = core_edge + 4;
+      for (int i = 0; i < pulses; i++)
+        bist_pulse(first + 40 * i, 10);
+      wait_edge(first + 40 * pulses + 20);
+    endtask
+
+    // bist_en held from edge first to edge last, set between two falling edges so that the edges are exact
+    task bist_hold_start(output longint first);
+      @(posedge vif.clk_core);
+      bist_level = 1;
+      first = core_edge + 2;
+    endtask
+
+    task bist_hold_end(output longint last);
+      @(posedge vif.clk_core);
+      bist_level = 0;
+      last = core_edge + 1;
+    endtask
+
+    task loss_run(int cycles);
+      longint first;
+      longint last;
+      bist_hold_start(first);
+      wait_core(cycles);
+      bist_hold_end(last);
+      wait_core(40);
+    endtask
+
+    // pairs completed by arrivals at edges from to to, over every beam, since the latest strobe
+    function int pairs_between(longint from, longint to);
+      int total = 0;
+      longint base;
+      for (int b = 0; b < BEAMS; b++) begin
+        base = model.written[b] - arrival_edge[b].size();
+        for (int i = 0; i < arrival_edge[b].size(); i++)
+          if ((base + i) % 2 == 1 && arrival_edge[b][i] >= from && arrival_edge[b][i] <= to)
+            total++;
+      end
+      return total;
+    endfunction
+
+    // pairs that find their write queue full while writes are blocked from edge first to edge last: a beam's
+    // third pair and later ones completed in the block, entering its queue within 5 edges, counted from edge from
+    function int pairs_lost(longint first, longint last, longint from);
+      int total = 0;
+      int pairs;
+      longint base;
+      longint a;
+      for (int b = 0; b < BEAMS; b++) begin
+        base = model.written[b] - arrival_edge[b].size();
+        pairs = 0;
+        for (int i = 0; i < arrival_edge[b].size(); i++) begin
+          a = arrival_edge[b][i];
+          if ((base + i) % 2 == 1 && a >= first && a + 6 <= last) begin
+            pairs++;
+            if (pairs > 2 && a >= from)
+              total++;
+          end
+        end
+      end
+      return total;
+    endfunction
+
+    // QUEUE_FULL after a clear inside a block of writes from edge first to edge last. Every queue is full 40
+    // edges into the block, and empties within 30 edges after it
+    task check_queue_full_after(logic [31:0] value, longint first, longint last, string label);
+      longint from = window_last + 1 > first + 40 ? window_last + 1 : first + 40;
+      longint low = last - from + 1;
+      longint high = last + 30 - window_first + 1;
+      if (low < 0)
+        low = 0;
+      if (value[31:16] != 0 || longint'(value) < low || longint'(value) > high)
+        fail($sformatf("%s: QUEUE_FULL %0d after the clear, expected %0d to %0d", label, value, low, high));
+    endtask
+
+    task check_dropped_block(logic [31:0] value, longint first, longint last, string label);
+      longint low = 2 * pairs_lost(first, last, window_last + 1);
+      longint high = 2 * pairs_between(window_first - 5, last + 30) + model.dropped_since(window_first);
+      if (value[31:16] != 0 || longint'(value) < low || longint'(value) > high)
+        fail($sformatf("%s: DROPPED %0d after the clear, expected %0d to %0d", label, value, low, high));
+    endtask
+
+    task test_clear();
+      beam_config_t settings;
+      logic [31:0] value;
+      logic [31:0] status;
+      logic [31:0] dropped;
+      logic [31:0] queue_full;
+      logic [31:0] dropped_before;
+      logic [31:0] queue_full_before;
+      bist_request_t request;
+      symbol_plan_t plan;
+      realtime ready;
+      longint s;
+      longint first;
+      longint last;
+      longint checks;
+      int switch_time;
+
+      watchdog_edges = 120000;
+      switch_time = 125 * DELAY / 16;
+      init();
+
+      // clears without traffic
+      reg_check(CLEAR, 32'h0);
+      reg_write(CLEAR, 32'h0);
+      reg_check(STATUS, 32'h0, 0, 1);
+      reg_write(CLEAR, 32'hFFFF_FFFC);
+      reg_check(STATUS, 32'h0, 0, 1);
+      wait_pclk(40);
+      reg_check(STATUS, 32'h0);
+      reg_write(CLEAR, 32'h1);
+      ready = last_ready_time;
+      wait_clearing(ready, "clear of DROPPED without traffic", 1);
+      $display("clear without traffic: CLEARING fell %0d pclk cycles after the write", clearing_cycles);
+      reg_check(STATUS, 32'h0);
+      reg_check(DROPPED, 32'h0);
+      reg_check(QUEUE_FULL, 32'h0);
+      reg_write(CLEAR, 32'hFFFF_FFFE);
+      ready = last_ready_time;
+      reg_check(CLEAR, 32'h0, 0, 1);
+      reg_write(CLEAR, 32'h0, 0, 0, 1);
+      wait_clearing(ready, "clear of QUEUE_FULL without traffic", 0);
+      reg_write(CLEAR, 32'hFFFF_FFFF);
+      ready = last_ready_time;
+      wait_clearing(ready, "clear of both without traffic", 1);
+      reg_check(STATUS, 32'h0);
+      reg_check(DROPPED, 32'h0);
+      reg_check(QUEUE_FULL, 32'h0);
+
+      // traffic, four symbols a slot
+      beams_start(core_edge + 4, 0);
+      plan = make_plan(96, 4, 8, 16, 'h1);
+      settings = make_config(ALL_BEAMS, plan);
+      for (int b = 0; b < BEAMS; b++)
+        settings.offset[b] = 9'(spread_offset(b, 37) % (OFFSET_MAX - 40));
+      configure(settings);
+      strobe_now();
+      s = core_edge;
+      wait_edge(s + switch_time + 150);
+
+      // due samples lost in short pulses
+      lose_due_samples(3);
+      status_settle();
+      read_counters(dropped, queue_full_before);
+      if (model.dropped() < BEAMS || dropped != 32'(model.dropped()))
+        fail($sformatf("DROPPED %0d after the first pulses, model %0d", dropped, model.dropped()));
+
+      // writes of 0
+      reg_write(CLEAR, 32'h0);
+      reg_write(CLEAR, 32'h8000_0000);
+      reg_read(STATUS, status, 0, 0, 1);
+      if (status[3] !== 1'b0)
+        fail($sformatf("STATUS %h after writes of 0 to CLEAR", status));
+      status_settle();
+      reg_check(DROPPED, dropped);
+
+      // clear of DROPPED with no loss near it
+      reg_write(CLEAR, 32'h1);
+      note_window();
+      ready = last_ready_time;
+      wait_clearing(ready, "clear of DROPPED in traffic", 1);
+      reg_read(DROPPED, value, 0, 0, 1);
+      check_dropped_after(value, "read after CLEARING fell", 1);
+      lose_due_samples(2);
+      status_settle();
+      read_counters(dropped, queue_full);
+      if (model.dropped_since(window_first) == 0)
+        fail("no loss after the clear of DROPPED");
+      check_dropped_after(dropped, "clear of DROPPED in traffic", 1);
+      if (queue_full < queue_full_before)
+        fail($sformatf("QUEUE_FULL fell from %0d to %0d in a clear of DROPPED", queue_full_before, queue_full));
+      $display("clear in traffic: DROPPED %0d after the clear, model %0d", dropped,
+               model.dropped_since(window_first));
+
+      // clear inside a pulse, with losses before, inside and after the window
+      for (int i = 0; i < 2; i++) begin
+        @(negedge vif.pclk);
+        first = next_edge($realtime + 20.0 + 4.0 * i);
+        last = next_edge($realtime + 87.5) + 13;
+        bist_pulse(first, int'(last - first + 1));
+        reg_write(CLEAR, 32'h1, 0, 0, 1);
+        note_window();
+        ready = last_ready_time;
+        wait_clearing(ready, "clear of DROPPED during losses", 1);
+        wait_edge(last + 10);
+        status_settle();
+        read_counters(dropped, queue_full);
+        if (model.dropped_since(first) == model.dropped_since(window_first) ||
+            model.dropped_since(window_first) == model.dropped_since(window_last + 1) ||
+            model.dropped_since(window_last + 1) == 0)
+          fail($sformatf("pulse %0d: the losses did not fall before, inside and after the window", i));
+        check_dropped_after(dropped, "clear of DROPPED during losses");
+        $display("clear during losses: DROPPED %0d, window %0d to %0d, %0d before it", dropped,
+                 model.dropped_since(window_last + 1), model.dropped_since(window_first),
+                 model.dropped_since(first) - model.dropped_since(window_first));
+      end
+
+      // past the end of the plan every loss is a pair that finds its write queue full, and no sample lost is
+      // ever due
+      wait_edge(s + 125 * (DELAY + plan_samples(plan)) / 16 + 100);
+      if (model.dropped_since(window_last + 1) == 0)
+        fail("the plan ended before the pulses");
+      loss_run(300);
+      status_settle();
+      read_counters(dropped_before, queue_full_before);
+      if (queue_full_before == 0 || dropped_before <= dropped)
+        fail($sformatf("write queues overflowed with DROPPED %0d and QUEUE_FULL %0d", dropped_before,
+                       queue_full_before));
+
+      // clear held by a stopped clk_core
+      @(negedge vif.clk_core);
+      vif.core_clock_stop = 1;
+      reg_write(CLEAR, 32'h2);
+      reg_read(STATUS, status, 0, 0, 1);
+      if (status[3] !== 1'b1)
+        fail($sformatf("STATUS %h with a clear held by a stopped clock", status));
+      reg_write(CLEAR, 32'h1, 1);
+      reg_write(CLEAR, 32'h3, 1);
+      reg_write(CLEAR, 32'hFFFF_FFFD, 1);
+      reg_write(CLEAR, 32'h0);
+      reg_write(CLEAR, 32'hFFFF_FFFC);
+      reg_check(CLEAR, 32'h0);
+      wait_pclk(40);
+      reg_read(STATUS, status);
+      if (status[3] !== 1'b1)
+        fail($sformatf("STATUS %h after 40 pclk cycles with a clear held by a stopped clock", status));
+      vif.core_clock_stop = 0;
+      wait_clearing($realtime, "clear held by a stopped clock", 0, 64);
+      reg_check(QUEUE_FULL, 32'h0, 0, 1);
+      status_settle();
+      reg_check(QUEUE_FULL, 32'h0);
+      reg_check(DROPPED, dropped_before);
+
+      // second CLEAR at once
+      loss_run(200);
+      status_settle();
+      read_counters(dropped_before, queue_full_before);
+      if (queue_full_before == 0)
+        fail("no write queue was full before the second CLEAR");
+      reg_write(CLEAR, 32'h1);
+      ready = last_ready_time;
+      reg_write(CLEAR, 32'h2, 1, 0, 1);
+      reg_write(CLEAR, 32'h3, 1, 0, 1);
+      wait_clearing(ready, "clear with a second CLEAR refused");
+      reg_check(DROPPED, 32'h0, 0, 1);
+      status_settle();
+      reg_check(DROPPED, 32'h0);
+      reg_check(QUEUE_FULL, queue_full_before);
+
+      // clear of QUEUE_FULL while queues stay full
+      bist_hold_start(first);
+      wait_core(200);
+      reg_write(CLEAR, 32'h2);
+      note_window();
+      wait_clearing(last_ready_time, "clear of QUEUE_FULL while queues are full", 1);
+      wait_core(60);
+      bist_hold_end(last);
+      wait_core(60);
+      status_settle();
+      read_counters(dropped, queue_full);
+      check_queue_full_after(queue_full, first + 1, last + 1, "clear of QUEUE_FULL while queues are full");
+      if (longint'(dropped) < 2 * pairs_lost(first + 1, last + 1, 0))
+        fail($sformatf("DROPPED %0d, with %0d pairs surely lost and not cleared", dropped,
+                       pairs_lost(first + 1, last + 1, 0)));
+
+      // both counters while queues overflow, in a memory test
+      memory.forget();
+      checks = bist_checks;
+      bist_hold_start(first);
+      wait_core(120);
+      for (int a = 0; a < 16; a++) begin
+        request = '{en: 1, bank: 3'(a % BANKS), men: 1, wen: 1, ren: 0, addr: 8'(a), din: pattern(a, a, 7),
+                    bm: '1};
+        bist_queue.push_back(request);
+      end
+      reg_write(CLEAR, 32'h3);
+      note_window();
+      for (int a = 0; a < 16; a++) begin
+        request = '{en: 1, bank: 3'(a % BANKS), men: 1, wen: a[0], ren: 1, addr: 8'(a), din: pattern(a, a, 8),
+                    bm: 64'hFFFF_0000_FFFF_0000};
+        bist_queue.push_back(request);
+      end
+      wait_clearing(last_ready_time, "clear of both while queues overflow", 1);
+      wait_bist_idle();
+      wait_core(40);
+      bist_hold_end(last);
+      wait_core(60);
+      status_settle();
+      read_counters(dropped, queue_full);
+      check_queue_full_after(queue_full, first + 1, last + 1, "clear of both while queues overflow");
+      check_dropped_block(dropped, first + 1, last + 1, "clear of both while queues overflow");
+      if (bist_checks - checks != 16)
+        fail($sformatf("%0d memory-test reads checked during the clear, expected 16", bist_checks - checks));
+      memory.forget();
+      $display("clear of both while queues overflow: DROPPED %0d, QUEUE_FULL %0d", dropped, queue_full);
+
+      // both counters with no loss near them
+      if (dropped == 0 || queue_full == 0)
+        fail("a counter is 0 before the clear of both");
+      reg_write(CLEAR, 32'h3);
+      wait_clearing(last_ready_time, "clear of both without losses", 1);
+      reg_check(DROPPED, 32'h0, 0, 1);
+      reg_check(QUEUE_FULL, 32'h0);
+      status_settle();
+      reg_check(DROPPED, 32'h0);
+      reg_check(QUEUE_FULL, 32'h0);
+
+      // clears at saturation
+      bist_hold_start(first);
+      wait_core(66000);
+      read_counters(dropped, queue_full);
+      if (dropped != 32'hFFFF || queue_full != 32'hFFFF)
+        fail($sformatf("DROPPED %0d and QUEUE_FULL %0d after 66,000 cycles of blocked writes", dropped,
+                       queue_full));
+      reg_write(CLEAR, 32'h2);
+      note_window();
+      wait_clearing(last_ready_time, "clear of QUEUE_FULL at saturation", 1);
+      wait_core(100);
+      bist_hold_end(last);
+      wait_core(60);
+      status_settle();
+      read_counters(dropped, queue_full);
+      if (dropped != 32'hFFFF)
+        fail($sformatf("DROPPED %0d after a clear of QUEUE_FULL alone, expected 65535", dropped));
+      check_queue_full_after(queue_full, first + 1, last + 1, "clear of QUEUE_FULL at saturation");
+      reg_write(CLEAR, 32'h1);
+      note_window();
+      wait_clearing(last_ready_time, "clear of DROPPED at saturation", 1);
+      reg_check(DROPPED, 32'h0, 0, 1);
+      reg_check(QUEUE_FULL, queue_full);
+      $display("clear at saturation: QUEUE_FULL restarted at %0d", queue_full);
+
+      // losses after the clear at saturation
+      strobe_now();
+      s = core_edge;
+      wait_edge(s + switch_time + 150);
+      lose_due_samples(3);
+      status_settle();
+      read_counters(dropped, value);
+      check_dropped_after(dropped, "losses after the clear at saturation", 1);
+      if (dropped == 0)
+        fail("no loss after the clear at saturation");
+      if (value < queue_full)
+        fail($sformatf("QUEUE_FULL fell from %0d to %0d", queue_full, value));
+    endtask
+
+    // CLEAR and each reset alone
+
+    // strobe, then a loss run in samples that the slot never reads, and the counters once they are stable. Returns
+    // once the beams deliver
+    longint slot_end = 0;
+    int slot_samples = 0;
+
+    task clear_slot(int run, output logic [31:0] dropped, output logic [31:0] queue_full);
+      longint s;
+      wait_edge(slot_end);
+      strobe_now();
+      s = core_edge;
+      slot_end = s + 125 * (DELAY + slot_samples) / 16 + 60;
+      wait_core(40);
+      if (run > 0)
+        loss_run(run);
+      status_settle();
+      read_counters(dropped, queue_full);
+      if (core_edge > s + 125 * DELAY / 16 + 60)
+        fail("slot set up too late");
+      wait_edge(s + 125 * DELAY / 16 + 80);
+    endtask
+
+    // in a core reset the counters read the last copy taken before it, or 0, the core's own state
+    task check_copy_in_reset(logic [31:0] dropped_before, logic [31:0] queue_full_before, string label);
+      logic [31:0] dropped;
+      logic [31:0] queue_full;
+      read_counters(dropped, queue_full);
+      if ((dropped != dropped_before && dropped != 0) || (queue_full != queue_full_before && queue_full != 0))
+        fail($sformatf("%s: DROPPED %0d and QUEUE_FULL %0d in the core reset, from %0d and %0d", label, dropped,
+                       queue_full, dropped_before, queue_full_before));
+    endtask
+
+    // the core takes the resent set, and a strobe 64 edges after the release starts the beams again
+    task restart_traffic();
+      wait_not_busy();
+      model.stage(held);
+      strobe_not_before(release_edge + 64);
+      slot_end = core_edge;
+    endtask
+
+    // CLEAR of both counters with rst_core_n falling 1 ns after the pclk edge that raises pready, or after clk_core
+    // edge edges from it
+    task clear_with_core_reset(int edges, logic [31:0] dropped_before, logic [31:0] queue_full_before, string label);
+      logic [31:0] status;
+      realtime released;
+      fork
+        begin
+          @(posedge vif.pready);
+          if (edges >= 0)
+            #(edge_time_of(next_edge($realtime) + edges) - $realtime);
+          #1.0;
+          vif.rst_core_n = 0;
+          core_reset_hold = 1;
+          model.reset();
+          memory.reset();
+        end
+      join_none
+      reg_write(CLEAR, 32'h3);
+      wait (vif.rst_core_n === 1'b0);
+
+      // CLEARING holds while the core is in reset
+      for (int i = 0; i < 3; i++) begin
+        reg_read(STATUS, status, 0, 0, i > 0);
+        if (status[3] !== 1'b1)
+          fail($sformatf("%s: STATUS %h in the core reset", label, status));
+      end
+      wait_pclk(28);
+      reg_read(STATUS, status);
+      if (status[3] !== 1'b1)
+        fail($sformatf("%s: STATUS %h 40 pclk cycles into the core reset", label, status));
+      check_copy_in_reset(dropped_before, queue_full_before, label);
+      core_reset_hold = 0;
+      wait (vif.rst_core_n === 1'b1);
+      released = $realtime;
+      wait_clearing(released, label);
+      status_settle();
+      reg_check(DROPPED, 32'h0);
+      reg_check(QUEUE_FULL, 32'h0);
+    endtask
+
+    // CLEAR of both counters with presetn falling shift ns from the clk_core edge edges after the pclk edge that
+    // raises pready, or halfway from that pclk edge to the first clk_core edge if this time comes before it. The
+    // clear in flight is applied to both counters or to neither, and always once presetn falls 12 edges after the
+    // write completes. The first access after the reset reads a counter, or writes CLEAR when write_first is set
+    task clear_with_apb_reset(int edges, realtime shift, bit write_first, logic [31:0] dropped_before,
+                              logic [31:0] queue_full_before, inout int applied, inout int kept);
+      logic [31:0] status;
+      logic [31:0] dropped;
+      logic [31:0] queue_full;
+      realtime rise;
+      realtime fall;
+      realtime released;
+      longint losses;
+      bit must_apply;
+      bit error;
+      bit both;
+      bit neither;
+      bit renewed;
+      string label;
+      string outcome;
+
+      label = $sformatf("presetn %0.1f ns from edge %0d of a clear", shift, edges);
+      @(negedge vif.pclk);
+      vif.paddr = CLEAR;
+      vif.pwrite = 1;
+      vif.pwdata = 32'h3;
+      vif.psel = 1;
+      vif.penable = 0;
+      @(negedge vif.pclk);
+      vif.penable = 1;
+      vif.in_access = 1;
+      @(posedge vif.pready);
+      rise = $realtime;
+      window_first = next_edge(rise);
+      window_last = next_edge(rise + 25.0) + 11;
+      fall = edge_time_of(window_first + edges) + shift;
+      if (fall < rise)
+        fall = (rise + edge_time_of(window_first)) / 2.0;
+      must_apply = fall > edge_time_of(window_last);
+      fork
+        begin
+          #(fall - $realtime);
+          vif.presetn = 0;
+        end
+        begin
+          @(negedge vif.pclk);
+          #10;
+          if (vif.presetn === 1'b1 && (vif.pready !== 1'b1 || vif.pslverr !== 1'b0))
+            fail($sformatf("%s: the write did not complete", label));
+          @(negedge vif.pclk);
+          vif.in_access = 0;
+          vif.psel = 0;
+          vif.penable = 0;
+          vif.pwrite = 0;
+        end
+      join
+      wait_pclk(3);
+      @(negedge vif.pclk);
+      vif.presetn = 1;
+      released = $realtime;
+      working = default_config();
+      write_all = 1;
+
+      // first access after the reset
+      renewed = 0;
+      if (write_first) begin
+        apb_write(CLEAR, 32'h3, error, 1, 1);
+        renewed = !error;
+        if (renewed)
+          note_window();
+      end else if (edges % 2 == 0) begin
+        reg_check(DROPPED, 32'h0, 1, 1);
+      end else begin
+        reg_check(QUEUE_FULL, 32'h0, 1, 1);
+      end
+
+      // losses after the reset show a clear applied twice
+      wait_edge(window_last + 1);
+      lose_due_samples(1);
+      wait_clearing(released, label, 0, 64);
+      reg_read(STATUS, status);
+      if (status[1:0] !== 2'b00)
+        fail($sformatf("%s: STATUS %h after the APB reset", label, status));
+      status_settle();
+      read_counters(dropped, queue_full);
+      losses = model.dropped_since(window_first);
+      if (losses == 0 || model.dropped_since(window_last + 1) != losses)
+        fail($sformatf("%s: %0d losses after the reset, %0d of them after the window", label, losses,
+                       model.dropped_since(window_last + 1)));
+      both = dropped == 32'(model.counter_value(losses)) && queue_full == 0;
+      neither = dropped == 32'(model.counter_value(dropped_before + losses)) && queue_full == queue_full_before;
+      if (renewed) begin
+        if (!both)
+          fail($sformatf("%s: DROPPED %0d and QUEUE_FULL %0d after a CLEAR in the first access, expected %0d and 0",
+                         label, dropped, queue_full, losses));
+      end else if (both) begin
+        applied++;
+      end else if (neither && !must_apply) begin
+        kept++;
+      end else begin
+        fail($sformatf("%s: DROPPED %0d and QUEUE_FULL %0d, from %0d and %0d with %0d losses since", label,
+                       dropped, queue_full, dropped_before, queue_full_before, losses));
+      end
+      if (renewed)
+        outcome = "cleared again by CLEAR in the first access";
+      else if (both)
+        outcome = "applied";
+      else if (neither)
+        outcome = "not applied";
+      else
+        outcome = "mixed";
+      if (write_first && !renewed)
+        outcome = {outcome, ", CLEAR in the first access refused"};
+      $display("%s (presetn %0.1f ns after pready rose): %s", label, fall - rise, outcome);
+    endtask
+
+    task test_clear_resets();
+      beam_config_t settings;
+      logic [31:0] value;
+      logic [31:0] status;
+      logic [31:0] dropped;
+      logic [31:0] queue_full;
+      symbol_plan_t plan;
+      realtime ready;
+      longint s;
+      int applied;
+      int kept;
+      bit error;
+
+      watchdog_edges = 140000;
+      init();
+      beams_start(core_edge + 4, 0);
+
+      // one short symbol per slot. Samples below OFFSET_MAX - 40 are never read
+      plan = make_plan(96, 1, 8, 16, 'h0);
+      settings = make_config(ALL_BEAMS, plan);
+      for (int b = 0; b < BEAMS; b++)
+        settings.offset[b] = 9'(OFFSET_MAX - 8 - (b * 5) % 32);
+      configure(settings);
+      slot_samples = plan_samples(plan);
+      strobe_now();
+      s = core_edge;
+      wait_edge(s + 125 * (DELAY + slot_samples) / 16 + 100);
+      loss_run(20000);
+
+      // presetn during a clear, from before the clearing edge to well after it
+      applied = 0;
+      kept = 0;
+      for (int k = 0; k < 24; k++) begin
+        clear_slot(k == 0 || queue_full != 0 ? 0 : 200, dropped, queue_full);
+        if (dropped == 0 || queue_full == 0)
+          fail($sformatf("DROPPED %0d and QUEUE_FULL %0d before the clear", dropped, queue_full));
+        if (k < 6)
+          clear_with_apb_reset(k / 3, k % 3 == 0 ? -10.0 : k % 3 == 1 ? -1.0 : 0.5, 0, dropped, queue_full, applied,
+                               kept);
+        else if (k < 22)
+          clear_with_apb_reset(k - 4, -2.0, 0, dropped, queue_full, applied, kept);
+        else
+          clear_with_apb_reset(3 * (k - 21), -2.0, 1, dropped, queue_full, applied, kept);
+        status_settle();
+        reg_read(QUEUE_FULL, queue_full);
+      end
+      $display("presetn during a clear: applied %0d times, not applied %0d times", applied, kept);
+      if (applied == 0 || kept == 0)
+        fail("the APB resets did not fall on both sides of the clearing edge");
+
+      // CLEAR in the first access after presetn
+      clear_slot(200, dropped, queue_full);
+      @(negedge vif.pclk);
+      vif.presetn = 0;
+      wait_pclk(3);
+      @(negedge vif.pclk);
+      vif.presetn = 1;
+      working = default_config();
+      write_all = 1;
+      reg_write(CLEAR, 32'h3, 0, 1, 1);
+      note_window();
+      wait_clearing(last_ready_time, "CLEAR in the first access after presetn", 1);
+      reg_check(DROPPED, 32'h0, 0, 1);
+      reg_check(QUEUE_FULL, 32'h0);
+      lose_due_samples(2);
+      status_settle();
+      read_counters(dropped, queue_full);
+      check_dropped_after(dropped, "CLEAR in the first access after presetn", 1);
+      if (queue_full != 0)
+        fail($sformatf("QUEUE_FULL %0d after the clear", queue_full));
+      configure(settings);
+
+      // rst_core_n during a clear
+      clear_slot(200, dropped, queue_full);
+      clear_with_core_reset(-1, dropped, queue_full, "rst_core_n just after the CLEAR write");
+      restart_traffic();
+      clear_slot(200, dropped, queue_full);
+      if (dropped == 0 || queue_full == 0)
+        fail("no loss after the core reset");
+      clear_with_core_reset(12, dropped, queue_full, "rst_core_n 12 edges after the CLEAR write");
+      restart_traffic();
+
+      // CLEAR while rst_core_n is low
+      clear_slot(200, dropped, queue_full);
+      core_reset_hold = 1;
+      wait (vif.rst_core_n === 1'b0);
+      wait_pclk(2);
+      reg_write(CLEAR, 32'h3);
+      reg_read(STATUS, status, 0, 0, 1);
+      if (status[3] !== 1'b1)
+        fail($sformatf("STATUS %h after CLEAR in the core reset", status));
+      wait_pclk(40);
+      reg_read(STATUS, status);
+      if (status[3] !== 1'b1)
+        fail($sformatf("STATUS %h 40 pclk cycles after CLEAR in the core reset", status));
+      check_copy_in_reset(dropped, queue_full, "CLEAR in the core reset");
+      core_reset_hold = 0;
+      wait (vif.rst_core_n === 1'b1);
+      wait_clearing($realtime, "CLEAR in the core reset");
+      restart_traffic();
+
+      // counter read in the first access after rst_core_n
+      clear_slot(200, dropped, queue_full);
+      if (dropped == 0 || queue_full == 0)
+        fail("no loss before the short core reset");
+      core_reset_pulse(4);
+      ready = $realtime;
+      reg_read(DROPPED, value);
+      if (value != dropped && value != 0)
+        fail($sformatf("DROPPED %0d in the first access after the core reset, expected %0d or 0", value, dropped));
+      reg_read(QUEUE_FULL, value);
+      if (value != queue_full && value != 0)
+        fail($sformatf("QUEUE_FULL %0d after the core reset, expected %0d or 0", value, queue_full));
+      #(32.0 * 25.0 - ($realtime - ready));
+      reg_check(DROPPED, 32'h0);
+      reg_check(QUEUE_FULL, 32'h0);
+      restart_traffic();
+
+      // CLEAR in the first access after rst_core_n
+      clear_slot(200, dropped, queue_full);
+      core_reset_pulse(4);
+      reg_write(CLEAR, 32'h3);
+      wait_clearing(last_ready_time, "CLEAR in the first access after the core reset", 1);
+      reg_check(DROPPED, 32'h0);
+      reg_check(QUEUE_FULL, 32'h0);
+      restart_traffic();
+      clear_slot(0, dropped, queue_full);
+      lose_due_samples(3);
+      status_settle();
+      read_counters(dropped, queue_full);
+      if (model.dropped() == 0 || dropped != 32'(model.dropped()))
+        fail($sformatf("DROPPED %0d after the core resets, model %0d", dropped, model.dropped()));
+    endtask
+
     // seeded mix of configurations, strobe spacings and input gaps
 
     function beam_config_t random_config();
@@ -2231,6 +2991,8 @@
         "strobes": test_strobes();
         "random": test_random();
         "status": test_status();
+        "clear": test_clear();
+        "clear_resets": test_clear_resets();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       finish();

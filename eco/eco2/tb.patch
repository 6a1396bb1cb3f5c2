--- a/tb/bta_bench_pkg.sv
+++ b/tb/bta_bench_pkg.sv
@@ -103,6 +103,15 @@
     longint strobe_at = -1;
     longint last_strobe = -1;
 
+    // wide strobes, each high from its first to its last edge
+    longint span_first [$];
+    longint span_last [$];
+    int release_strobe = -1;
+    int release_strobe_width = 0;
+
+    // a second model sees each wide strobe as one cycle at its first edge, under the rule of release 2.0
+    bit one_cycle_check = 0;
+
     // arrivals since the latest strobe
     longint arrival_edge [BEAM_ROWS][$];
     bit [31:0] arrival_data [BEAM_ROWS][$];
@@ -179,6 +188,17 @@
       end
     endfunction
 
+    function void check_one_cycle(east_t [PORTS-1:0] expected, logic [3:0] demod_valid, logic [3:0] demod_start,
+                                  logic [127:0] demod_data, logic [19:0] demod_beam, logic [15:0] demod_symbol);
+      for (int p = 0; p < PORTS; p++)
+        if ({demod_valid[p], demod_start[p], demod_data[32*p +: 32], demod_beam[5*p +: 5], demod_symbol[4*p +: 4]}
+            !== {expected[p].valid, expected[p].start, expected[p].data, expected[p].beam, expected[p].symbol})
+          fail($sformatf("port %0d differs from a one-cycle strobe (strobe +%0d): expected v%b s%b beam %0d symbol %0d data %h, got v%b s%b beam %0d symbol %0d data %h",
+                         p, core_edge - last_strobe, expected[p].valid, expected[p].start, expected[p].beam,
+                         expected[p].symbol, expected[p].data, demod_valid[p], demod_start[p], demod_beam[5*p +: 5],
+                         demod_symbol[4*p +: 4], demod_data[32*p +: 32]));
+    endfunction
+
     // waits
 
     task wait_core(int n);
@@ -210,6 +230,33 @@
       strobe_at_edge(e > core_edge + 2 ? e : core_edge + 2);
     endtask
 
+    // pin at edge e, with each wide strobe as one cycle at its first edge if first_only is set
+    function bit strobe_pin(longint e, bit first_only);
+      if (strobe_at == e)
+        return 1;
+      foreach (span_first[i])
+        if (e == span_first[i] || (!first_only && e > span_first[i] && e <= span_last[i]))
+          return 1;
+      return 0;
+    endfunction
+
+    function void strobe_span(longint first, longint width);
+      while (span_last.size() > 0 && span_last[0] < core_edge) begin
+        void'(span_first.pop_front());
+        void'(span_last.pop_front());
+      end
+      span_first.push_back(first);
+      span_last.push_back(first + width - 1);
+    endfunction
+
+    // pin high for width edges from edge e, returns once e has passed
+    task strobe_wide_at(longint e, longint width);
+      if (e <= core_edge + 1)
+        fail($sformatf("strobe for edge %0d scheduled too late", e));
+      strobe_span(e, width);
+      wait_edge(e);
+    endtask
+
     task wait_bist_idle();
       while (bist_queue.size() > 0)
         @(negedge vif.clk_core);
@@ -334,6 +381,7 @@
       held = working;
       wait_not_busy();
       model.stage(held);
+      one_cycle.stage(held);
     endtask
 
     task configure(beam_config_t settings);
@@ -2023,6 +2071,321 @@
       check_counters(1, dropped, queue_full);
     endtask
 
+    // wide strobes
+
+    // A wide-strobe run may follow another run in the same simulation, so it counts its edges and deliveries from
+    // its own start.
+    longint dut_before;
+    longint model_before;
+    longint one_cycle_before;
+
+    task strobe_run_start(longint edges);
+      watchdog_edges = core_edge + edges;
+      init();
+      one_cycle_check = 1;
+      dut_before = dut_delivered;
+      model_before = model.delivered_total;
+      one_cycle_before = one_cycle.delivered_total;
+      beams_start(core_edge + 4, 0);
+    endtask
+
+    // a slot, and time for a commit after it
+    function int slot_edges(symbol_plan_t plan);
+      return 125 * (DELAY + plan_samples(plan)) / 16 + 1000;
+    endfunction
+
+    // edge of plan position q after strobe s, plus a margin
+    function longint position_edge(longint s, int q);
+      return s + 125 * (DELAY + q) / 16 + 100;
+    endfunction
+
+    // every enabled beam gives each symbol of the slot of strobe s whole, with its starts where the rule puts them
+    task check_slot(beam_config_t settings, longint s, string label);
+      for (int b = 0; b < BEAMS; b++)
+        if (settings.enable[b])
+          check_whole_slot(b, s + 125 * DELAY / 16 + 60, core_edge + 1, settings.plan, label);
+      check_starts(settings, settings.plan.symbols, label);
+    endtask
+
+    // loss counters and deliveries against both models
+    task check_strobe_counters(bit exact, int least);
+      logic [31:0] dropped;
+      logic [31:0] queue_full;
+      longint delivered;
+      check_counters(exact, dropped, queue_full, 1);
+      delivered = dut_delivered - dut_before;
+      if (dropped != 32'(one_cycle.dropped()))
+        fail($sformatf("DROPPED %0d, with one-cycle strobes %0d", dropped, one_cycle.dropped()));
+      if (delivered != one_cycle.delivered_total - one_cycle_before ||
+          model.delivered_total - model_before != one_cycle.delivered_total - one_cycle_before)
+        fail($sformatf("%0d samples delivered, %0d by the model and %0d with one-cycle strobes", delivered,
+                       model.delivered_total - model_before, one_cycle.delivered_total - one_cycle_before));
+      if (model.delivered_total - model_before < least)
+        fail($sformatf("model delivered only %0d samples", model.delivered_total - model_before));
+      if (one_cycle.model_errors != 0)
+        fail($sformatf("%0d model errors with one-cycle strobes", one_cycle.model_errors));
+      $display("%s: DROPPED %0d, QUEUE_FULL %0d, %0d samples delivered", test_name, dropped, queue_full, delivered);
+    endtask
+
+    // strobes of 2, 3 and 8 cycles and one held for most of a slot, each against a one-cycle strobe at its first
+    // edge
+    task test_strobe_wide();
+      beam_config_t settings;
+      beam_config_t next;
+      symbol_plan_t plan;
+      int widths [3];
+      int period;
+      int switch_time;
+      int width;
+      longint s;
+      longint s_next;
+
+      strobe_run_start(80000);
+      widths = '{2, 3, 8};
+      plan = make_plan(64, 6, 8, 24, 'h1);
+      period = slot_edges(plan);
+      switch_time = 125 * DELAY / 16;
+      settings = make_config(ALL_BEAMS, plan);
+      for (int b = 0; b < BEAMS; b++)
+        settings.offset[b] = 9'(spread_offset(b, 29));
+      settings.offset[0] = 0;
+      settings.offset[LAST_BEAM] = 9'(OFFSET_MAX);
+      configure(settings);
+      strobe_now();
+      s = core_edge;
+
+      // each applies a new set, on time but for the last, which comes in the data of symbol 2
+      foreach (widths[i]) begin
+        if (i == 2) begin
+          wait_edge(position_edge(s, symbol_position(plan, 1)));
+          check_starts(settings, 2, $sformatf("strobe of %0d cycles", widths[1]));
+        end
+        for (int b = 1; b < LAST_BEAM; b++)
+          settings.offset[b] = 9'(spread_offset(b, 31 + 17 * i));
+        configure(settings);
+        if (i < 2)
+          strobe_wide_at(s + period, widths[i]);
+        else
+          strobe_wide_at(s + 125 * (DELAY + symbol_position(plan, 2) + 20) / 16, widths[i]);
+        s = core_edge;
+        if (i != 1) begin
+          wait_edge(s + period - 900);
+          check_slot(settings, s, $sformatf("strobe of %0d cycles", widths[i]));
+        end
+      end
+
+      // Held for four fifths of the time to the next strobe, most of the plan's slot. A set committed while the pin
+      // is high stays staged until the next strobe.
+      settings = make_config(ALL_BEAMS, make_plan(256, 8, 16, 32, 'h1));
+      for (int b = 0; b < BEAMS; b++)
+        settings.offset[b] = 9'(spread_offset(b, 37));
+      configure(settings);
+      period = slot_edges(settings.plan);
+      width = period * 4 / 5;
+      strobe_wide_at(s + slot_edges(plan), width);
+      s = core_edge;
+      wait_core(400);
+      next = settings;
+      next.enable[1] = 0;
+      for (int b = 2; b < BEAMS; b++)
+        next.offset[b] = 9'(spread_offset(b, 53));
+      configure(next);
+      status_settle();
+      reg_check(STATUS, 32'h6);
+      wait_edge(s + width + 20);
+      reg_check(STATUS, 32'h6);
+      wait_edge(s + period - 900);
+      check_starts(settings, settings.plan.symbols, $sformatf("strobe held for %0d cycles", width));
+      strobe_at_edge(s + period);
+      s_next = core_edge;
+      wait_edge(s_next + switch_time + 100);
+      for (int b = 0; b < BEAMS; b++)
+        check_whole_slot(b, s + switch_time + 60, core_edge + 1, settings.plan,
+                         $sformatf("strobe held for %0d cycles", width));
+      status_settle();
+      reg_check(STATUS, 32'h2);
+      wait_edge(position_edge(s_next, symbol_position(next.plan, 1)));
+      check_starts(next, 2, "set committed while the strobe was held");
+      check_strobe_counters(1, 1000 * BEAMS);
+    endtask
+
+    // two strobes one low cycle apart, of one and of three cycles each; the last pair comes in the data of symbol 2
+    task test_strobe_pair();
+      beam_config_t settings;
+      symbol_plan_t plan;
+      int widths [3];
+      int period;
+      longint s;
+      longint first;
+      longint second;
+
+      strobe_run_start(50000);
+      widths = '{1, 3, 1};
+      plan = make_plan(64, 6, 8, 24, 'h1);
+      period = slot_edges(plan);
+      settings = make_config(ALL_BEAMS, plan);
+      for (int b = 0; b < BEAMS; b++)
+        settings.offset[b] = 9'(spread_offset(b, 29));
+      configure(settings);
+      strobe_now();
+      s = core_edge;
+
+      // the first strobe of each pair applies a new set, the second restarts the counts
+      foreach (widths[i]) begin
+        if (i == 2) begin
+          wait_edge(position_edge(s, symbol_position(plan, 1)));
+          check_starts(settings, 2, $sformatf("second of two strobes of %0d cycles", widths[1]));
+        end
+        for (int b = 0; b < BEAMS; b++)
+          settings.offset[b] = 9'(spread_offset(b, 23 + 11 * i));
+        configure(settings);
+        if (i < 2)
+          first = s + period;
+        else
+          first = s + 125 * (DELAY + symbol_position(plan, 2) + 10) / 16;
+        second = first + widths[i] + 1;
+        strobe_span(second, widths[i]);
+        strobe_wide_at(first, widths[i]);
+        wait_edge(second + widths[i] + 2);
+        if (model.strobes.size() < 2 || model.strobes[0] != second || model.strobes[1] != first)
+          fail($sformatf("strobes of %0d cycles from edges %0d and %0d: the model took its last two at %0d and %0d",
+                         widths[i], first, second, model.strobes[0], model.strobes[1]));
+        s = second;
+        if (i != 1) begin
+          wait_edge(s + period - 900);
+          check_slot(settings, s, $sformatf("second of two strobes of %0d cycles", widths[i]));
+        end
+      end
+      check_strobe_counters(1, 1000 * BEAMS);
+    endtask
+
+    // the pin rises while rst_core_n is low, at one of the two edges after its release or at the first edge that
+    // takes inputs, and stays high until the resent set is staged
+    task test_strobe_reset();
+      beam_config_t settings;
+      symbol_plan_t plan;
+      int period;
+      int switch_time;
+      longint s;
+      string label;
+
+      strobe_run_start(70000);
+      plan = make_plan(64, 6, 8, 24, 'h1);
+      period = slot_edges(plan);
+      switch_time = 125 * DELAY / 16;
+      settings = make_config(ALL_BEAMS, plan);
+      for (int b = 0; b < BEAMS; b++)
+        settings.offset[b] = 9'(spread_offset(b, 29));
+      configure(settings);
+      strobe_now();
+      s = core_edge;
+      label = "slot before the first core reset";
+
+      for (int rise = -1; rise <= 2; rise++) begin
+        wait_edge(position_edge(s, symbol_position(plan, 1)));
+        check_starts(settings, 2, label);
+        if (rise < 0)
+          label = "strobe rising in reset";
+        else
+          label = $sformatf("strobe rising at edge %0d after the release", rise + 1);
+
+        // a new set, which the reset clears from the core and the core asks for again
+        for (int b = 1; b < BEAMS; b++)
+          settings.offset[b] = 9'(spread_offset(b, 26 + 7 * rise));
+        settings.enable[rise + 1] = 0;
+        configure(settings);
+
+        // core reset in mid-slot, with the pin rising at the edge given and falling 500 edges after the release
+        core_reset_hold = 1;
+        wait (vif.rst_core_n === 1'b0);
+        if (rise < 0) begin
+          wait_core(2);
+          strobe_span(core_edge + 2, 1000);
+          wait_core(6);
+        end else begin
+          release_strobe = rise;
+          release_strobe_width = 1000;
+          wait_core(8);
+        end
+        core_reset_hold = 0;
+        wait (vif.rst_core_n === 1'b1);
+        wait_core(1);
+        span_last[span_last.size() - 1] = release_edge + 500;
+
+        // the resent set stays staged while the pin is high
+        wait_not_busy();
+        model.stage(held);
+        one_cycle.stage(held);
+        status_settle();
+        reg_check(STATUS, 32'h6);
+        if (core_edge >= release_edge + 500)
+          fail($sformatf("%s: STATUS read only after the pin fell", label));
+
+        // the next rising edge comes after beams started by a strobe at the pin's last edge would have switched
+        strobe_at_edge(release_edge + 500 + switch_time + 600);
+        s = core_edge;
+        if (east_between(release_edge, s) != 0)
+          fail($sformatf("%s: %0d samples delivered before the next rising edge", label,
+                         east_between(release_edge, s)));
+        if (model.strobes.size() != (rise == 2 ? 2 : 1))
+          fail($sformatf("%s: the model took %0d strobes after the release", label, model.strobes.size()));
+        status_settle();
+        reg_check(STATUS, 32'h2);
+      end
+      wait_edge(s + period - 900);
+      check_slot(settings, s, label);
+      check_strobe_counters(1, 500 * BEAMS);
+    endtask
+
+    // strobes while bist_en is high in traffic: one cycle inside a memory test of about 12 cycles in the data of
+    // symbol 1, and eight cycles from inside one in the data of symbol 3 past its end, each applying a staged set
+    task test_strobe_bist();
+      beam_config_t settings;
+      symbol_plan_t plan;
+      int widths [2];
+      int period;
+      longint s;
+      longint first;
+      longint lost_before;
+
+      strobe_run_start(40000);
+      widths = '{1, 8};
+      plan = make_plan(64, 6, 8, 24, 'h1);
+      period = slot_edges(plan);
+      settings = make_config(ALL_BEAMS, plan);
+      for (int b = 0; b < BEAMS; b++)
+        settings.offset[b] = 9'(spread_offset(b, 29));
+      configure(settings);
+      strobe_now();
+      s = core_edge;
+
+      foreach (widths[i]) begin
+        if (i == 1) begin
+          wait_edge(position_edge(s, symbol_position(plan, 1)));
+          check_starts(settings, 2, $sformatf("strobe of %0d cycles while bist_en is high", widths[0]));
+        end
+        for (int b = 0; b < BEAMS; b++)
+          settings.offset[b] = 9'(spread_offset(b, 43 + 5 * i));
+        configure(settings);
+        first = s + 125 * (DELAY + symbol_position(plan, 1 + 2 * i) + 20) / 16;
+        lost_before = model.dropped();
+        wait_edge(first - 7);
+        bist_level = 1;
+        strobe_wide_at(first, widths[i]);
+        wait_edge(first + 5);
+        bist_level = 0;
+        wait_core(10);
+        if (model.dropped() == lost_before)
+          fail($sformatf("memory test with a strobe of %0d cycles: no due sample lost", widths[i]));
+        s = first;
+        status_settle();
+        reg_check(STATUS, 32'h2);
+      end
+      wait_edge(s + period - 900);
+      check_slot(settings, s, $sformatf("strobe of %0d cycles while bist_en is high", widths[1]));
+      check_strobe_counters(0, 1000 * BEAMS);
+    endtask
+
     // status read while the core is held in reset, with a staged set and losses counted before it
 
     task test_status();
@@ -2897,11 +3260,13 @@
 
     virtual bta_tb_if vif;
     bta_model model;
+    bta_model one_cycle;
     bta_memory_model memory;
 
     function new(virtual bta_tb_if vif);
       this.vif = vif;
       model = new();
+      one_cycle = new(0);
       memory = new();
       for (int b = 0; b < BEAMS; b++) begin
         beam_on[b] = 0;
@@ -2979,7 +3344,7 @@
       transfer(0, address, 32'h0, data, error, late, now);
     endtask
 
-    task run();
+    task run_test();
       case (test_name)
         "workload": test_workload();
         "offsets": test_offsets();
@@ -2989,12 +3354,32 @@
         "apb": test_apb();
         "bist": test_bist();
         "strobes": test_strobes();
+        "strobe_wide": test_strobe_wide();
+        "strobe_pair": test_strobe_pair();
+        "strobe_reset": test_strobe_reset();
+        "strobe_bist": test_strobe_bist();
         "random": test_random();
         "status": test_status();
         "clear": test_clear();
         "clear_resets": test_clear_resets();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
+    endtask
+
+    // +then= names further runs, separated by commas, for the same simulation
+    task run();
+      string more;
+      int from;
+      run_test();
+      if ($value$plusargs("then=%s", more)) begin
+        from = 0;
+        for (int i = 0; i <= more.len(); i++)
+          if (i == more.len() || more[i] == ",") begin
+            test_name = more.substr(from, i - 1);
+            from = i + 1;
+            run_test();
+          end
+      end
       finish();
     endtask
 
--- a/tb/bta_tb.sv
+++ b/tb/bta_tb.sv
@@ -31,6 +31,7 @@
   logic [BEAMS-1:0] beam_valid = '0;
   logic [32*BEAMS-1:0] beam_data = '0;
   logic slot_strobe = 0;
+  logic one_cycle_strobe = 0;
   logic bist_en = 0;
   logic [2:0] bist_bank = '0;
   logic bist_men = 0;
@@ -108,6 +109,7 @@
   // compare the edge that has just passed with the model, then drive the next one
   always @(negedge bus.clk_core) begin
     east_t [PORTS-1:0] expected;
+    east_t [PORTS-1:0] one_cycle_expected;
     bit [BEAMS-1:0][31:0] data;
     bist_request_t request;
     longint e;
@@ -124,9 +126,13 @@
     bench.inputs_taken = (bench.high_edges >= 3);
     data = beam_data;
     bench.model.step(bench.inputs_taken, slot_strobe, beam_valid, data, bist_en, expected);
+    if (bench.one_cycle_check)
+      bench.one_cycle.step(bench.inputs_taken, one_cycle_strobe, beam_valid, data, bist_en, one_cycle_expected);
     bench.memory.step(bench.inputs_taken, bist_en, bist_bank, bist_men, bist_wen, bist_ren, bist_addr, bist_din,
                       bist_bm);
     if (bench.checking) begin
+      if (bench.one_cycle_check)
+        bench.check_one_cycle(one_cycle_expected, demod_valid, demod_start, demod_data, demod_beam, demod_symbol);
       bench.check_east(expected, demod_valid, demod_start, demod_data, demod_beam, demod_symbol);
       if ($isunknown(bist_dout) || ((bist_dout ^ bench.memory.dout) & bench.memory.dout_known) != '0)
         bench.fail($sformatf("bist_dout %h, expected %h (known bits %h)", bist_dout, bench.memory.dout,
@@ -137,7 +143,7 @@
         bench.read_back[bench.memory.dout_bank][bench.memory.dout_address] = bist_dout;
     end
 
-    if (bench.inputs_taken && slot_strobe) begin
+    if (bench.model.strobe_edge) begin
       bench.last_strobe = e;
       for (int b = 0; b < BEAMS; b++) begin
         bench.arrival_edge[b].delete();
@@ -165,6 +171,7 @@
       bus.rst_core_n = 0;
       bench.checking = 1;
       bench.model.reset();
+      bench.one_cycle.reset();
       bench.memory.reset();
     end else if (!bench.core_reset_hold && !bus.rst_core_n) begin
       bus.rst_core_n = 1;
@@ -178,9 +185,16 @@
         bench.next_arrival[1] = e + 2;
         bench.bist_hold = 0;
       end
+
+      // strobe pin high from an edge counted from the first edge with rst_core_n high
+      if (bench.release_strobe >= 0) begin
+        bench.strobe_span(e + 1 + bench.release_strobe, bench.release_strobe_width);
+        bench.release_strobe = -1;
+      end
     end
 
-    slot_strobe = (bench.strobe_at == e + 1);
+    slot_strobe = bench.strobe_pin(e + 1, 0);
+    one_cycle_strobe = bench.strobe_pin(e + 1, 1);
 
     for (int b = 0; b < BEAMS; b++) begin
       beam_valid[b] = 0;

`timescale 1ns/1ps

package bta_bench_pkg;

  import bta_pkg::BEAMS;
  import bta_pkg::PORTS;
  import bta_pkg::BANKS;
  import bta_pkg::BANK_WORDS;
  import bta_pkg::SLOTS;
  import bta_pkg::DELAY;
  import bta_pkg::OFFSET_MAX;
  import bta_pkg::REGION;
  import bta_model_pkg::*;

  typedef struct packed {
    bit        en;
    bit [2:0]  bank;
    bit        men;
    bit        wen;
    bit        ren;
    bit [7:0]  addr;
    bit [63:0] din;
    bit [63:0] bm;
  } bist_request_t;

  typedef struct packed {
    longint    edge_number;
    bit [3:0]  symbol;
    bit        start;
    bit [31:0] data;
  } delivery_t;

  class bta_bench;

    // register map
    localparam logic [11:0] INFO = 12'h000;
    localparam logic [11:0] COMMIT = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] ENABLE = 12'h00C;
    localparam logic [11:0] PLAN_FFT = 12'h010;
    localparam logic [11:0] PLAN_SYMBOLS = 12'h014;
    localparam logic [11:0] PLAN_CP = 12'h018;
    localparam logic [11:0] PLAN_LONG = 12'h01C;
    localparam logic [11:0] DROPPED = 12'h020;
    localparam logic [11:0] QUEUE_FULL = 12'h024;
    localparam logic [11:0] CLEAR = 12'h028;
    localparam logic [11:0] OFFSET_BASE = 12'h100;

    localparam bit [BEAMS-1:0] ALL_BEAMS = '1;
    localparam int LAST_BEAM = BEAMS - 1;

    string test_name = "workload";
    real period_ns = 8.333;
    int seed = 1;
    int errors = 0;
    longint watchdog_edges = 60000;
    longint core_edge = 0;

    function void fail(string text);
      errors++;
      if (errors <= 30)
        $display("ERROR edge %0d: %s", core_edge, text);
      if (errors == 200) begin
        $display("BENCH FAIL %s: too many errors", test_name);
        $finish;
      end
    endfunction

    function bit [63:0] mix(bit [63:0] x);
      x = x ^ (x >> 33);
      x = x * 64'hFF51AFD7ED558CCD;
      x = x ^ (x >> 33);
      x = x * 64'hC4CEB9FE1A85EC53;
      x = x ^ (x >> 33);
      return x;
    endfunction

    function bit [31:0] sample_value(int b, longint n);
      bit [63:0] x = mix({24'(seed), 8'(b), 32'(n)});
      return x[31:0];
    endfunction
    // core-domain state, driven by the bench module at each falling edge of clk_core

    int high_edges = 0;
    bit inputs_taken = 0;
    bit core_reset_hold = 1;
    bit checking = 0;
    bit release_inputs = 0;
    longint release_edge = 0;
    realtime edge_time [64];

    bit beam_on [BEAM_ROWS];
    int burst_left [BEAM_ROWS];
    longint next_arrival [BEAM_ROWS];
    int accumulator [BEAM_ROWS];
    int gap_mode [BEAM_ROWS];
    longint sample_index [BEAM_ROWS];

    longint window_start = -1;
    longint window_end = -1;
    longint window_samples [BEAM_ROWS];

    longint strobe_at = -1;
    longint last_strobe = -1;

    // wide strobes, each high from its first to its last edge
    longint span_first [$];
    longint span_last [$];
    int release_strobe = -1;
    int release_strobe_width = 0;

    // a second model sees each wide strobe as one cycle at its first edge, under the rule of release 2.0
    bit one_cycle_check = 0;

    // arrivals since the latest strobe
    longint arrival_edge [BEAM_ROWS][$];
    bit [31:0] arrival_data [BEAM_ROWS][$];

    bist_request_t bist_queue [$];
    bit bist_level = 0;
    bit bist_hold = 0;
    bit bist_at [longint];
    longint bist_checks = 0;
    logic [63:0] read_back [BANKS][BANK_WORDS];
    bit stale [BEAM_ROWS][256];

    delivery_t trace [BEAM_ROWS][$];
    longint dut_delivered = 0;

    function int gap(int b);
      case (gap_mode[b])
        1: return 7 + int'($urandom_range(1));
        2: return 7;
        3: return 8;

        // burst: every edge but those whose due sample would enter the queue at an issue edge of the beam
        4: begin
          longint next = next_arrival[b] + 1;
          while ((next - last_strobe) % SLOTS == b % SLOTS)
            next++;
          burst_left[b]--;
          if (burst_left[b] <= 0)
            gap_mode[b] = 0;
          return int'(next - next_arrival[b]);
        end
        // burst: every edge, so that due samples also enter a full queue at the beam's issue edges
        5: begin
          burst_left[b]--;
          if (burst_left[b] <= 0)
            gap_mode[b] = 0;
          return 1;
        end
        default: begin
          accumulator[b] += 125;
          gap = accumulator[b] / 16;
          accumulator[b] = accumulator[b] % 16;
        end
      endcase
    endfunction

    function void check_east(east_t [PORTS-1:0] expected, logic [3:0] demod_valid, logic [3:0] demod_start,
                             logic [127:0] demod_data, logic [19:0] demod_beam, logic [15:0] demod_symbol);
      logic valid;
      logic start;
      logic [31:0] data;
      logic [4:0] beam;
      logic [3:0] symbol;
      for (int p = 0; p < PORTS; p++) begin
        valid = demod_valid[p];
        start = demod_start[p];
        data = demod_data[32*p +: 32];
        beam = demod_beam[5*p +: 5];
        symbol = demod_symbol[4*p +: 4];
        if ($isunknown({valid, start, data, beam, symbol})) begin
          fail($sformatf("port %0d unknown output valid %b data %h", p, valid, data));
          continue;
        end
        if ({valid, start, data, beam, symbol} !== {expected[p].valid, expected[p].start, expected[p].data,
                                                     expected[p].beam, expected[p].symbol})
          fail($sformatf("port %0d (strobe +%0d): expected v%b s%b beam %0d symbol %0d data %h, got v%b s%b beam %0d symbol %0d data %h",
                         p, core_edge - last_strobe, expected[p].valid, expected[p].start, expected[p].beam,
                         expected[p].symbol, expected[p].data, valid, start, beam, symbol, data));
        if (valid === 1'b1) begin
          dut_delivered++;
          if (beam < BEAMS)
            trace[beam].push_back('{core_edge, symbol, start, data});
        end
      end
    endfunction

    function void check_one_cycle(east_t [PORTS-1:0] expected, logic [3:0] demod_valid, logic [3:0] demod_start,
                                  logic [127:0] demod_data, logic [19:0] demod_beam, logic [15:0] demod_symbol);
      for (int p = 0; p < PORTS; p++)
        if ({demod_valid[p], demod_start[p], demod_data[32*p +: 32], demod_beam[5*p +: 5], demod_symbol[4*p +: 4]}
            !== {expected[p].valid, expected[p].start, expected[p].data, expected[p].beam, expected[p].symbol})
          fail($sformatf("port %0d differs from a one-cycle strobe (strobe +%0d): expected v%b s%b beam %0d symbol %0d data %h, got v%b s%b beam %0d symbol %0d data %h",
                         p, core_edge - last_strobe, expected[p].valid, expected[p].start, expected[p].beam,
                         expected[p].symbol, expected[p].data, demod_valid[p], demod_start[p], demod_beam[5*p +: 5],
                         demod_symbol[4*p +: 4], demod_data[32*p +: 32]));
    endfunction

    // waits

    task wait_core(int n);
      repeat (n) @(negedge vif.clk_core);
    endtask

    task wait_edge(longint e);
      while (core_edge < e)
        @(negedge vif.clk_core);
    endtask

    task wait_pclk(int n);
      repeat (n) @(negedge vif.pclk);
    endtask

    // strobe taken at edge e, returns once it has passed
    task strobe_at_edge(longint e);
      if (e <= core_edge + 1)
        fail($sformatf("strobe for edge %0d scheduled too late", e));
      strobe_at = e;
      wait_edge(e);
    endtask

    task strobe_now();
      strobe_at_edge(core_edge + 2);
    endtask

    task strobe_not_before(longint e);
      strobe_at_edge(e > core_edge + 2 ? e : core_edge + 2);
    endtask

    // pin at edge e, with each wide strobe as one cycle at its first edge if first_only is set
    function bit strobe_pin(longint e, bit first_only);
      if (strobe_at == e)
        return 1;
      foreach (span_first[i])
        if (e == span_first[i] || (!first_only && e > span_first[i] && e <= span_last[i]))
          return 1;
      return 0;
    endfunction

    function void strobe_span(longint first, longint width);
      while (span_last.size() > 0 && span_last[0] < core_edge) begin
        void'(span_first.pop_front());
        void'(span_last.pop_front());
      end
      span_first.push_back(first);
      span_last.push_back(first + width - 1);
    endfunction

    // pin high for width edges from edge e, returns once e has passed
    task strobe_wide_at(longint e, longint width);
      if (e <= core_edge + 1)
        fail($sformatf("strobe for edge %0d scheduled too late", e));
      strobe_span(e, width);
      wait_edge(e);
    endtask

    task wait_bist_idle();
      while (bist_queue.size() > 0)
        @(negedge vif.clk_core);
      wait_core(6);
    endtask

    // first edge after a time
    function longint edge_after(realtime t);
      longint e = core_edge;
      while (e > core_edge - 60 && edge_time[(e - 1) % 64] > t)
        e--;
      return e;
    endfunction

    // first clk_core edge after time t, also one still to come
    function longint next_edge(realtime t);
      longint e = core_edge + 1;
      while (edge_time[core_edge % 64] + real'(e - core_edge) * period_ns <= t)
        e++;
      return e;
    endfunction

    // beam sources

    task beams_start(longint first, bit pairs);
      for (int b = 0; b < BEAMS; b++) begin
        beam_on[b] = 1;
        gap_mode[b] = 0;
        next_arrival[b] = first + (b * 3) % 8;
        accumulator[b] = (b * 5) % 16;
        if (pairs && b % 2 == 1) begin
          next_arrival[b] = next_arrival[b - 1];
          accumulator[b] = accumulator[b - 1];
        end
      end
    endtask

    // same phase for every beam, no gap shorter than 7 cycles
    task align_beams();
      longint first = core_edge + 8;
      @(negedge vif.clk_core);
      for (int b = 0; b < BEAMS; b++)
        if (next_arrival[b] + 8 > first)
          first = next_arrival[b] + 8;
      for (int b = 0; b < BEAMS; b++) begin
        next_arrival[b] = first;
        accumulator[b] = 0;
        gap_mode[b] = 0;
      end
    endtask

    task beams_stop();
      for (int b = 0; b < BEAMS; b++)
        beam_on[b] = 0;
    endtask

    // registers

    beam_config_t working;
    beam_config_t held;
    bit write_all = 1;

    task reg_write(logic [11:0] address, logic [31:0] value, bit expect_error = 0, bit late = 0, bit now = 0);
      bit error;
      apb_write(address, value, error, late, now);
      if (error !== expect_error)
        fail($sformatf("write %h to %h: pslverr %b, expected %b", value, address, error, expect_error));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] value, input bit expect_error = 0,
                  input bit late = 0, input bit now = 0);
      bit error;
      apb_read(address, value, error, late, now);
      if (error !== expect_error)
        fail($sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
    endtask

    task reg_check(logic [11:0] address, logic [31:0] expected, bit late = 0, bit now = 0);
      logic [31:0] value;
      reg_read(address, value, 0, late, now);
      if (value !== expected)
        fail($sformatf("read of %h gave %h, expected %h", address, value, expected));
    endtask

    function logic [31:0] cp_word(symbol_plan_t plan);
      return {6'h0, plan.cp_long, 6'h0, plan.cp_short};
    endfunction

    task write_config(beam_config_t settings, bit all = 0);
      all = all || write_all;
      write_all = 0;
      if (all || settings.enable != working.enable)
        reg_write(ENABLE, 32'(settings.enable));
      if (all || settings.plan.fft != working.plan.fft)
        reg_write(PLAN_FFT, 32'(settings.plan.fft));
      if (all || settings.plan.symbols != working.plan.symbols)
        reg_write(PLAN_SYMBOLS, 32'(settings.plan.symbols));
      if (all || settings.plan.cp_short != working.plan.cp_short || settings.plan.cp_long != working.plan.cp_long)
        reg_write(PLAN_CP, cp_word(settings.plan));
      if (all || settings.plan.long_mask != working.plan.long_mask)
        reg_write(PLAN_LONG, 32'(settings.plan.long_mask));
      for (int b = 0; b < BEAMS; b++)
        if (all || settings.offset[b] != working.offset[b])
          reg_write(OFFSET_BASE + 12'(4 * b), 32'(settings.offset[b]));
      working = settings;
    endtask

    task wait_not_busy();
      logic [31:0] status;
      int polls = 0;
      do begin
        reg_read(STATUS, status);
        polls++;
      end while (status[0] === 1'b1 && polls < 100);
      if (status[0] !== 1'b0)
        fail("STATUS.BUSY stays 1");
    endtask

    // commit, wait until the core has taken the set, and stage it in the model
    task commit(bit late = 0, bit now = 0);
      reg_write(COMMIT, 32'h1, 0, late, now);
      held = working;
      wait_not_busy();
      model.stage(held);
      one_cycle.stage(held);
    endtask

    task configure(beam_config_t settings);
      write_config(settings);
      commit();
    endtask

    // status crosses back within 32 pclk cycles
    task status_settle();
      wait_pclk(40);
    endtask

    task init();
      working = default_config();
      held = default_config();
      // both resets are released and fall again, so that every asynchronous reset sees an edge also in a
      // simulator that starts its flops at 0
      wait_pclk(4);
      @(negedge vif.pclk);
      vif.presetn = 1;
      core_reset_hold = 0;
      wait_pclk(4);
      core_reset_hold = 1;
      vif.presetn = 0;
      wait_pclk(4);
      @(negedge vif.pclk);
      vif.presetn = 1;
      core_reset_hold = 0;
      wait_pclk(4);
      wait_core(8);
    endtask

    // configurations

    function beam_config_t make_config(bit [BEAMS-1:0] enable, symbol_plan_t plan);
      beam_config_t settings = default_config();
      settings.enable = enable;
      settings.plan = plan;
      return settings;
    endfunction

    function int clamp(int offset);
      if (offset > OFFSET_MAX)
        return OFFSET_MAX;
      if (offset < 0)
        return 0;
      return offset;
    endfunction

    // offset 0 or OFFSET_MAX so that every slot holds both
    function int extreme_offset(int b);
      if (b >= BEAMS - 2)
        return OFFSET_MAX;
      return ((b % SLOTS + b / SLOTS) % 2 == 1) ? OFFSET_MAX : 0;
    endfunction

    function int spread_offset(int b, int step);
      return (b * step) % (OFFSET_MAX + 1);
    endfunction

    // trace checks, independent of the model

    function int delivered_between(int b, longint from, longint to);
      int total = 0;
      for (int i = 0; i < trace[b].size(); i++)
        if (trace[b][i].edge_number >= from && trace[b][i].edge_number < to)
          total++;
      return total;
    endfunction

    function int east_between(longint from, longint to);
      int total = 0;
      for (int b = 0; b < BEAMS; b++)
        total += delivered_between(b, from, to);
      return total;
    endfunction

    // data samples per symbol, and start flags per symbol
    task symbol_counts(int b, longint from, longint to, output int counts [16], output int starts [16]);
      for (int j = 0; j < 16; j++) begin
        counts[j] = 0;
        starts[j] = 0;
      end
      for (int i = 0; i < trace[b].size(); i++)
        if (trace[b][i].edge_number >= from && trace[b][i].edge_number < to) begin
          counts[trace[b][i].symbol]++;
          if (trace[b][i].start)
            starts[trace[b][i].symbol]++;
        end
    endtask

    task check_whole_slot(int b, longint from, longint to, symbol_plan_t plan, string label);
      int counts [16];
      int starts [16];
      symbol_counts(b, from, to, counts, starts);
      for (int j = 0; j < 16; j++) begin
        if (j < plan.symbols && (counts[j] != plan.fft || starts[j] != 1))
          fail($sformatf("%s: beam %0d symbol %0d gave %0d samples and %0d starts, expected %0d and 1",
                         label, b, j, counts[j], starts[j], plan.fft));
        if (j >= plan.symbols && counts[j] != 0)
          fail($sformatf("%s: beam %0d symbol %0d past the plan gave %0d samples", label, b, j, counts[j]));
      end
    endtask

    // issue edge of a sample made due at arrival edge a, for the strobe at s
    function longint issue_edge(int b, longint a, longint s);
      longint c = a + 3;
      while ((c - s - 2) % SLOTS != b % SLOTS)
        c++;
      return c;
    endfunction

    // first data sample of symbol j, at plan position q, from the arrival log of the latest strobe
    task check_symbol_start(int b, int offset, int q, int j, string label);
      longint due_arrival;
      longint expected_edge;
      bit [31:0] expected_data;
      bit found = 0;
      if (DELAY + q >= arrival_edge[b].size()) begin
        fail($sformatf("%s: beam %0d has too few arrivals for position %0d", label, b, q));
        return;
      end
      due_arrival = arrival_edge[b][DELAY + q];
      expected_edge = issue_edge(b, due_arrival, last_strobe) + 6;
      expected_data = arrival_data[b][offset + q];
      for (int i = 0; i < trace[b].size(); i++)
        if (trace[b][i].edge_number == expected_edge) begin
          found = 1;
          if (!trace[b][i].start || trace[b][i].symbol != j || trace[b][i].data != expected_data)
            fail($sformatf("%s: beam %0d at edge %0d gave start %b symbol %0d data %h, expected symbol %0d start of data %h",
                           label, b, expected_edge, trace[b][i].start, trace[b][i].symbol, trace[b][i].data, j,
                           expected_data));
        end
      if (!found)
        fail($sformatf("%s: beam %0d delivered nothing at edge %0d (symbol %0d start)", label, b, expected_edge, j));
    endtask

    function int symbol_position(symbol_plan_t plan, int j);
      int q = 0;
      for (int i = 0; i < j; i++)
        q += plan.fft + (plan.long_mask[i] ? plan.cp_long : plan.cp_short);
      return q + (plan.long_mask[j] ? plan.cp_long : plan.cp_short);
    endfunction

    task check_starts(beam_config_t settings, int symbols, string label);
      for (int b = 0; b < BEAMS; b++)
        if (settings.enable[b])
          for (int j = 0; j < symbols; j++)
            check_symbol_start(b, settings.offset[b], symbol_position(settings.plan, j), j, label);
    endtask

    // counters over APB, compared with the losses that the model predicts
    // exact: DROPPED equals the model's losses and no write queue was ever full
    task check_counters(bit exact, output logic [31:0] dropped, output logic [31:0] queue_full,
                        input bit exact_dropped = 0);
      status_settle();
      reg_read(DROPPED, dropped);
      reg_read(QUEUE_FULL, queue_full);
      if ((exact || exact_dropped) && dropped != 32'(model.dropped()))
        fail($sformatf("DROPPED %0d, expected %0d", dropped, model.dropped()));
      if (exact && queue_full != 0)
        fail($sformatf("QUEUE_FULL %0d, expected 0", queue_full));
    endtask

    task finish();
      if (model.model_errors != 0)
        fail($sformatf("%0d model errors", model.model_errors));
      if (vif.protocol_errors != 0)
        fail($sformatf("%0d APB protocol errors", vif.protocol_errors));
      $display("run %s: %0d edges, %0d samples delivered, model %0d, dropped %0d", test_name, core_edge,
               dut_delivered, model.delivered_total, model.dropped());
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    endtask

    // workload: every beam at 15.36 Msps, both beams of each pair in the same symbol

    task test_workload();
      beam_config_t settings;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      real rate;
      real lowest;
      int step;

      watchdog_edges = 49000;
      init();
      beams_start(core_edge + 4, 0);
      settings = make_config(ALL_BEAMS, default_plan());
      step = OFFSET_MAX / (BEAMS / 2 - 1);
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'((b / 2) * step);
      configure(settings);
      strobe_now();

      window_start = core_edge + 100;
      window_end = window_start + 125 * 356;
      wait_edge(window_end);
      beams_stop();
      wait_core(20);
      check_counters(1, dropped, queue_full);
      check_starts(settings, 5, "workload");

      lowest = 1.0e9;
      for (int b = 0; b < BEAMS; b++) begin
        rate = 1000.0 * real'(window_samples[b]) / real'(window_end - window_start);
        if (rate < lowest)
          lowest = rate;
      end
      $display("FIGURE cycles %0d", core_edge);
      $display("FIGURE beam_rate_per_kcycle %0.3f", lowest);
      $display("FIGURE delivered_ratio %0.4f", model.delivered_total == 0 ? 0.0 :
               real'(dut_delivered) / real'(model.delivered_total));
      $display("FIGURE dropped_samples %0d", dropped);
      $display("FIGURE write_queue_full_cycles %0d", queue_full);
      if (model.delivered_total < 1000 * BEAMS)
        fail($sformatf("model delivered only %0d samples", model.delivered_total));
    endtask

    // offsets at both ends of the range, then 0, 40 and 200 on separate beams

    task test_offsets();
      beam_config_t settings;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      int low_beams [SLOTS];
      int high_beams [SLOTS];
      int beam_low;
      int beam_mid;
      int beam_high;
      longint s0;
      longint s1;

      watchdog_edges = 26000;
      init();
      beams_start(core_edge + 4, 1);

      // both ends, pairs of beams with synchronous valids
      settings = make_config(ALL_BEAMS, make_plan(200, 16, 20, 24, 'h0001));
      for (int i = 0; i < SLOTS; i++) begin
        low_beams[i] = 0;
        high_beams[i] = 0;
      end
      for (int b = 0; b < BEAMS; b++) begin
        settings.offset[b] = 9'(extreme_offset(b));
        if (settings.offset[b] == 0)
          low_beams[b % SLOTS]++;
        else
          high_beams[b % SLOTS]++;
      end
      for (int i = 0; i < SLOTS; i++)
        if (low_beams[i] == 0 || high_beams[i] == 0)
          fail($sformatf("slot %0d lacks an offset at one end of the range", i));
      configure(settings);
      strobe_now();
      s0 = core_edge;
      wait_edge(s0 + 2000 + 800 * 8);
      for (int b = 0; b < BEAMS; b++)
        if (delivered_between(b, s0, core_edge) < 600)
          fail($sformatf("beam %0d delivered only %0d samples at offset %0d", b, delivered_between(b, s0, core_edge),
                         settings.offset[b]));

      // 0, 40 and 200 on beams of different slots and ports, the 15 kHz plan
      beam_low = 1;
      beam_mid = SLOTS + 2;
      beam_high = 2 * SLOTS;
      settings = make_config(ALL_BEAMS, default_plan());
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(spread_offset(b, 29));
      settings.offset[beam_low] = 0;
      settings.offset[beam_mid] = 40;
      settings.offset[beam_high] = 9'(clamp(200));
      configure(settings);
      strobe_now();
      s1 = core_edge;
      wait_edge(s1 + 125 * (DELAY + 1176 + 16) / 16 + 200);
      check_symbol_start(beam_low, settings.offset[beam_low], 80, 0, "offset 0");
      check_symbol_start(beam_low, settings.offset[beam_low], 1176, 1, "offset 0");
      check_symbol_start(beam_mid, settings.offset[beam_mid], 80, 0, "offset 40");
      check_symbol_start(beam_mid, settings.offset[beam_mid], 1176, 1, "offset 40");
      check_symbol_start(beam_high, settings.offset[beam_high], 80, 0, "offset 200");
      check_symbol_start(beam_high, settings.offset[beam_high], 1176, 1, "offset 200");
      check_starts(settings, 2, "offsets");
      check_counters(1, dropped, queue_full);
    endtask

    // enables and disables at both ends of the range, and an offset moved from 10 to 30 with a new plan

    task test_enables();
      beam_config_t first;
      beam_config_t second;
      beam_config_t third;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      symbol_plan_t plan_one;
      symbol_plan_t plan_two;
      int beam_x;
      int beam_y;
      int beam_z;
      int beam_w;
      int beam_r;
      int period_one;
      int period_two;
      int counts [16];
      int starts [16];
      longint s0;
      longint s1;
      longint s2;
      longint s3;
      longint s4;
      longint s5;
      beam_config_t fourth;
      int beam_v;
      longint switch_time;

      watchdog_edges = 30000;
      plan_one = make_plan(128, 4, 16, 32, 'h1);
      plan_two = make_plan(96, 5, 32, 40, 'h3);
      period_one = plan_samples(plan_one) * 125 / 16;
      period_two = plan_samples(plan_two) * 125 / 16;
      switch_time = 125 * DELAY / 16;
      beam_x = 0;
      beam_y = SLOTS + 1;
      beam_z = 2 * SLOTS + 2;
      beam_w = BEAMS - 1;
      beam_r = 3;
      beam_v = 2 * SLOTS + 1;

      init();
      beams_start(core_edge + 4, 0);

      first = make_config(ALL_BEAMS, plan_one);
      for (int b = 0; b < BEAMS; b++)
        first.offset[b] = 9'(spread_offset(b, 13));
      first.offset[beam_x] = 0;
      first.offset[beam_z] = 0;
      first.offset[beam_y] = 9'(OFFSET_MAX);
      first.offset[beam_w] = 9'(OFFSET_MAX);
      first.offset[beam_r] = 10;
      first.enable[beam_x] = 0;
      first.enable[beam_y] = 0;
      configure(first);
      strobe_now();
      s0 = core_edge;

      second = first;
      second.plan = plan_two;
      second.offset[beam_r] = 30;
      second.enable[beam_x] = 1;
      second.enable[beam_y] = 1;
      second.enable[beam_z] = 0;
      second.enable[beam_w] = 0;
      configure(second);
      strobe_at_edge(s0 + period_one);
      s1 = core_edge;
      wait_edge(s1 + switch_time + 200 + 125 * 70 / 16);
      check_symbol_start(beam_r, 30, 40, 0, "offset 10 to 30");

      third = second;
      third.enable[beam_x] = 0;
      third.enable[beam_y] = 0;
      third.enable[beam_z] = 1;
      third.enable[beam_w] = 1;
      configure(third);
      strobe_at_edge(s1 + period_two);
      s2 = core_edge;

      wait_edge(s2 + period_two - 100);
      strobe_at_edge(s2 + period_two);
      s3 = core_edge;
      wait_edge(s3 + switch_time + 600);

      // slots before a disable and before the change of plan are whole
      check_whole_slot(beam_z, s0, s1 + switch_time + 100, plan_one, "disabled at the second strobe");
      check_whole_slot(beam_w, s0, s1 + switch_time + 100, plan_one, "disabled at the second strobe");
      check_whole_slot(beam_r, s0, s1 + switch_time + 100, plan_one, "slot before the change of offset");
      check_whole_slot(beam_x, s1, s2 + switch_time + 100, plan_two, "enabled for one slot");
      check_whole_slot(beam_y, s1, s2 + switch_time + 100, plan_two, "enabled for one slot");
      check_whole_slot(beam_r, s1 + switch_time + 100, s2 + switch_time + 100, plan_two, "slot after the change");
      check_whole_slot(beam_w, s2 + switch_time - 20, s3 + switch_time + 100, plan_two, "enabled again");
      if (delivered_between(beam_x, 0, s1 + switch_time) != 0 || delivered_between(beam_y, 0, s1 + switch_time) != 0)
        fail("a beam delivered before its enable");
      if (delivered_between(beam_z, s1 + switch_time + 100, s2 + switch_time) != 0 ||
          delivered_between(beam_w, s1 + switch_time + 100, s2 + switch_time) != 0)
        fail("a disabled beam delivered after its switchover");
      if (delivered_between(beam_x, s2 + switch_time + 100, core_edge + 1) != 0)
        fail("a disabled beam delivered after its switchover");
      check_counters(1, dropped, queue_full);

      // a beam disabled in mid-slot, then enabled again: nothing until the switchover of its enable
      fourth = third;
      fourth.enable[beam_v] = 0;
      configure(fourth);
      strobe_at_edge(s3 + 125 * (DELAY + plan_samples(plan_two)) / 32);
      s4 = core_edge;
      wait_edge(s4 + switch_time + 300);
      fourth.enable[beam_v] = 1;
      configure(fourth);
      strobe_now();
      s5 = core_edge;
      wait_edge(s5 + switch_time + 125 * plan_samples(plan_two) / 16 + 100);
      symbol_counts(beam_v, s3 + switch_time + 20, s4 + switch_time + 20, counts, starts);
      if (starts[0] != 1 || counts[plan_two.symbols - 1] != 0)
        fail($sformatf("beam %0d was not stopped in mid-slot by its disable", beam_v));
      if (delivered_between(beam_v, s4 + switch_time + 100, s5 + switch_time) != 0)
        fail($sformatf("beam %0d delivered %0d samples between its enable and its switchover", beam_v,
                       delivered_between(beam_v, s4 + switch_time + 100, s5 + switch_time)));
      check_whole_slot(beam_v, s5 + switch_time - 20, core_edge + 1, plan_two, "enabled after a mid-slot disable");
    endtask

    // the 15 kHz and 30 kHz plans

    task test_plans();
      beam_config_t settings;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      symbol_plan_t plan_30;
      longint s0;
      longint s1;
      int length;
      int counts [16];
      int starts [16];

      watchdog_edges = 100000;
      init();
      beams_start(core_edge + 4, 0);

      settings = make_config(ALL_BEAMS, default_plan());
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(spread_offset(b, 16));
      configure(settings);
      strobe_now();
      s0 = core_edge;

      // symbols 0 to 8, the long prefixes of symbols 0 and 7 among them
      length = symbol_position(settings.plan, 8) + 40;
      wait_edge(s0 + 125 * (DELAY + length) / 16 + 20);
      check_starts(settings, 9, "15 kHz");
      for (int b = 0; b < BEAMS; b++) begin
        symbol_counts(b, s0, core_edge + 1, counts, starts);
        for (int j = 0; j < 8; j++)
          if (counts[j] != 1024 || starts[j] != 1)
            fail($sformatf("15 kHz: beam %0d symbol %0d gave %0d samples and %0d starts", b, j, counts[j], starts[j]));
      end

      // 30 kHz from an early strobe, symbols 0 to 3
      plan_30 = make_plan(512, 14, 36, 44, 'h1);
      settings.plan = plan_30;
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(OFFSET_MAX - spread_offset(b, 16));
      configure(settings);
      strobe_now();
      s1 = core_edge;
      length = symbol_position(plan_30, 3) + 40;
      wait_edge(s1 + 125 * (DELAY + length) / 16 + 20);
      check_starts(settings, 4, "30 kHz");
      check_counters(1, dropped, queue_full);
    endtask

    // each reset alone in mid-traffic

    task core_reset_pulse(int hold_edges);
      core_reset_hold = 1;
      wait_core(hold_edges);
      core_reset_hold = 0;
      wait (vif.rst_core_n === 1'b1);
    endtask

    task test_resets();
      beam_config_t first;
      beam_config_t second;
      beam_config_t third;
      beam_config_t fourth;
      beam_config_t fifth;
      beam_config_t sixth;
      beam_config_t seventh;
      beam_config_t edited;
      logic [31:0] value;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      bist_request_t request;
      bit error;
      longint s;
      symbol_plan_t plan;
      int commits = 0;

      watchdog_edges = 50000;
      plan = make_plan(128, 16, 16, 24, 'h0101);
      init();
      beams_start(core_edge + 4, 0);

      // known words in a bank region that no enabled beam writes
      request = '{en: 1, bank: 7, men: 1, wen: 1, ren: 0, addr: 250, din: 64'h0123_4567_89AB_CDEF, bm: '1};
      bist_queue.push_back(request);
      request.addr = 251;
      request.din = 64'hFEDC_BA98_7654_3210;
      bist_queue.push_back(request);
      wait_core(6);

      first = make_config(ALL_BEAMS, plan);
      first.enable[LAST_BEAM] = 0;
      for (int b = 0; b < BEAMS; b++)
        first.offset[b] = 9'(spread_offset(b, 11));
      configure(first);
      commits++;
      strobe_now();
      s = core_edge;
      wait_edge(s + 125 * DELAY / 16 + 800);

      // APB reset after an odd number of commits, then a read in the first cycle
      @(negedge vif.pclk);
      vif.presetn = 0;
      wait_pclk(3);
      @(negedge vif.pclk);
      vif.presetn = 1;
      reg_check(PLAN_FFT, 32'd1024, 1, 1);
      working = default_config();
      reg_check(STATUS, 32'h0);
      reg_check(ENABLE, 32'h0);
      reg_check(OFFSET_BASE + 4, 32'h0);
      wait_core(80);
      strobe_now();
      s = core_edge;

      second = first;
      for (int b = 0; b < BEAMS; b++)
        second.offset[b] = 9'(OFFSET_MAX - spread_offset(b, 11));
      second.enable[2] = 0;
      configure(second);
      commits++;
      status_settle();
      reg_check(STATUS, 32'h6);
      strobe_not_before(s + 125 * DELAY / 16 + 400);
      s = core_edge;
      wait_edge(s + 125 * DELAY / 16 + 800);

      // APB reset after an even number of commits, then a commit in the first cycle
      @(negedge vif.pclk);
      vif.presetn = 0;
      wait_pclk(3);
      @(negedge vif.pclk);
      vif.presetn = 1;
      working = default_config();
      commit(1, 1);
      commits++;
      status_settle();
      reg_check(STATUS, 32'h6);
      wait_core(80);
      strobe_now();
      s = core_edge;

      third = make_config(ALL_BEAMS, plan);
      third.enable[LAST_BEAM] = 0;
      for (int b = 0; b < BEAMS; b++)
        third.offset[b] = 9'(spread_offset(b, 23));
      configure(third);
      commits++;
      strobe_not_before(s + 125 * (DELAY + 20) / 16);
      s = core_edge;
      wait_edge(s + 125 * DELAY / 16 + 800);

      // core reset after an even number of commits, a commit in the first pclk cycle after release,
      // memory-test requests at the second (ignored) and third edges after release
      fourth = third;
      for (int b = 0; b < BEAMS; b++)
        fourth.offset[b] = 9'(spread_offset(b + 3, 17));
      fourth.enable[0] = 0;
      write_config(fourth);
      @(negedge vif.clk_core);
      core_reset_hold = 1;
      wait_core(6);
      bist_hold = 1;
      request = '{en: 0, bank: 0, men: 0, wen: 0, ren: 0, addr: 0, din: 0, bm: 0};
      bist_queue.push_back(request);
      request = '{en: 1, bank: 7, men: 1, wen: 1, ren: 1, addr: 250, din: 64'h5555_0000_AAAA_FFFF, bm: '1};
      bist_queue.push_back(request);
      request = '{en: 1, bank: 7, men: 1, wen: 1, ren: 1, addr: 252, din: 64'h0F0F_3C3C_A5A5_9669, bm: '1};
      bist_queue.push_back(request);
      request = '{en: 1, bank: 7, men: 1, wen: 0, ren: 1, addr: 250, din: 0, bm: 0};
      bist_queue.push_back(request);
      request.addr = 251;
      bist_queue.push_back(request);
      release_inputs = 1;
      core_reset_hold = 0;
      @(posedge vif.rst_core_n);
      apb_write(COMMIT, 32'h1, error);
      if (!error) begin
        held = working;
        commits++;
      end
      wait_not_busy();
      if (error) begin
        commit();
        commits++;
      end else begin
        model.stage(held);
      end
      wait_bist_idle();
      if (memory.reads != 3)
        fail($sformatf("memory model took %0d reads after the core reset, expected 3", memory.reads));
      wait_edge(release_edge + 70);
      reg_check(DROPPED, 32'h0);
      reg_check(ENABLE, 32'(fourth.enable));
      reg_check(OFFSET_BASE + 4, 32'(fourth.offset[1]));
      status_settle();
      reg_check(STATUS, 32'h6);
      strobe_now();
      s = core_edge;
      wait_edge(s + 125 * DELAY / 16 + 800);

      // core reset after an odd number of commits, a read and a commit in the first cycles after release
      fifth = fourth;
      fifth.enable[0] = 1;
      fifth.enable[1] = 0;
      fifth.offset[5] = 9'(OFFSET_MAX);
      write_config(fifth);
      if (commits % 2 != 1)
        fail("commit count is not odd before the second core reset");
      core_reset_pulse(4);
      reg_check(ENABLE, 32'(fifth.enable));
      apb_write(COMMIT, 32'h1, error);
      if (error) begin
        wait_not_busy();
        reg_write(COMMIT, 32'h1);
      end
      held = working;
      wait_not_busy();
      model.stage(held);
      wait_edge(release_edge + 70);
      strobe_now();
      s = core_edge;
      wait_edge(s + 125 * DELAY / 16 + 800);

      // core resets 2, 5 and 9 edges after a commit completes, while the core takes the set; the
      // last resend is applied by a strobe 64 edges after the release
      sixth = fifth;
      for (int i = 0; i < 3; i++) begin
        sixth.offset[2] = 9'(OFFSET_MAX - 40 * i);
        sixth.enable[1] = i[0];
        write_config(sixth);
        reg_write(COMMIT, 32'h1);
        held = working;
        wait_core(2 + i * i + 2 * i);
        core_reset_pulse(4);
        if (i < 2)
          wait_not_busy();
      end
      model.stage(held);
      strobe_at_edge(release_edge + 64);
      s = core_edge;
      wait_not_busy();
      status_settle();
      reg_check(STATUS, 32'h2);
      wait_edge(s + 125 * DELAY / 16 + 800);

      // core reset while new offsets are written for half of the beams and not committed: the resend carries
      // the last committed set, and the working registers keep the edits
      edited = held;
      for (int b = 0; b < BEAMS / 2; b++)
        edited.offset[b] = 9'((held.offset[b] + 50) % (OFFSET_MAX + 1));
      write_config(edited);
      core_reset_pulse(6);
      wait_not_busy();
      model.stage(held);
      for (int b = 0; b < BEAMS / 2; b++)
        reg_check(OFFSET_BASE + 12'(4 * b), 32'(edited.offset[b]));
      strobe_not_before(release_edge + 64);
      s = core_edge;
      wait_edge(s + 125 * DELAY / 16 + 800);

      // core reset 1 to 141 ns after the edge that completed a commit, with clk_core stopped while it lasts,
      // then an APB reset. The core side of the handshake falls with its reset, so the APB side is idle once
      // presetn has passed, and a commit made while the core is still in reset is accepted and taken after it
      for (int i = 0; i < 8; i++) begin
        edited = held;
        for (int b = 0; b < BEAMS; b++)
          edited.offset[b] = 9'(spread_offset(b + i, 13 + 4 * i));
        write_config(edited);
        fork
          begin
            // the reset falls after a delay rather than on the pready event, because the simulator carries a write
            // made on that event through logic ahead of an asynchronous reset only at its next timed event
            @(posedge vif.pready);
            #(1.0 + 20.0 * i);
            vif.rst_core_n = 0;
            core_reset_hold = 1;
            vif.core_clock_stop = 1;
            model.reset();
            memory.reset();
          end
        join_none
        reg_write(COMMIT, 32'h1);
        wait (vif.rst_core_n === 1'b0);
        wait_pclk(4);
        @(negedge vif.pclk);
        vif.presetn = 0;
        wait_pclk(3);
        @(negedge vif.pclk);
        vif.presetn = 1;
        working = default_config();
        wait_pclk(4);
        reg_check(STATUS, 32'h0);
        edited.offset[0] = 9'(OFFSET_MAX - i);
        write_config(edited, 1);
        reg_write(COMMIT, 32'h1);
        held = working;
        reg_check(STATUS, 32'h3);
        vif.core_clock_stop = 0;
        wait_pclk(2);
        core_reset_hold = 0;
        wait (vif.rst_core_n === 1'b1);
        wait_not_busy();
        model.stage(held);
      end
      strobe_not_before(release_edge + 64);
      s = core_edge;
      wait_edge(s + 125 * DELAY / 16 + 800);

      // APB reset at the falling edge of pclk after a commit: the set is applied only if the core took it
      seventh = sixth;
      seventh.enable[1] = 1;
      seventh.offset[4] = 9'(OFFSET_MAX);
      write_config(seventh);
      reg_write(COMMIT, 32'h1);
      vif.presetn = 0;
      wait_pclk(3);
      @(negedge vif.pclk);
      vif.presetn = 1;
      working = default_config();
      status_settle();
      reg_read(STATUS, value);
      if (value[1:0] != 2'b00)
        fail($sformatf("STATUS %h after an APB reset", value));
      if (value[2])
        model.stage(seventh);
      if (value[2])
        $display("APB reset after a commit: the core took the set");
      else
        $display("APB reset after a commit: the core did not take the set");
      strobe_now();
      s = core_edge;
      wait_edge(s + 125 * DELAY / 16 + 800);
      check_counters(1, dropped, queue_full);
    endtask

    // registers, errors, commit outcomes and wait states

    task test_apb();
      beam_config_t settings;
      beam_config_t other;
      logic [31:0] value;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      bit error;
      symbol_plan_t plan;
      longint s;
      longint ready_edge;
      logic [11:0] unmapped [$];
      int switch_time;

      watchdog_edges = 80000;
      switch_time = 125 * DELAY / 16;
      init();
      beams_start(core_edge + 4, 0);

      // defaults and INFO
      reg_check(INFO, {16'(DELAY), 8'(SLOTS), 8'(BEAMS)});
      reg_check(COMMIT, 32'h0);
      reg_check(STATUS, 32'h0);
      reg_check(ENABLE, 32'h0);
      reg_check(PLAN_FFT, 32'd1024);
      reg_check(PLAN_SYMBOLS, 32'd14);
      reg_check(PLAN_CP, 32'h0050_0048);
      reg_check(PLAN_LONG, 32'h0000_0081);
      reg_check(DROPPED, 32'h0);
      reg_check(QUEUE_FULL, 32'h0);
      for (int b = 0; b < BEAMS; b++)
        reg_check(OFFSET_BASE + 12'(4 * b), 32'h0);

      // fields, bits outside them, legal ends
      reg_write(ENABLE, 32'hFFFF_FFFF);
      reg_check(ENABLE, 32'(ALL_BEAMS));
      reg_write(ENABLE, 32'h0000_0000);
      reg_check(ENABLE, 32'h0);
      reg_write(ENABLE, 32'hA5A5_A5A5);
      reg_check(ENABLE, 32'hA5A5_A5A5 & 32'(ALL_BEAMS));
      reg_write(PLAN_FFT, 32'hFFFF_F800);
      reg_check(PLAN_FFT, 32'd2048);
      reg_write(PLAN_FFT, 32'h0000_1001);
      reg_check(PLAN_FFT, 32'd1);
      reg_write(PLAN_FFT, 32'd0, 1);
      reg_write(PLAN_FFT, 32'd2049, 1);
      reg_write(PLAN_FFT, 32'h0000_0FFF, 1);
      reg_write(PLAN_FFT, 32'hFFFF_F000, 1);
      reg_check(PLAN_FFT, 32'd1);
      reg_write(PLAN_FFT, 32'd1024);
      reg_write(PLAN_SYMBOLS, 32'd16);
      reg_check(PLAN_SYMBOLS, 32'd16);
      reg_write(PLAN_SYMBOLS, 32'hFFFF_FFE1);
      reg_check(PLAN_SYMBOLS, 32'd1);
      reg_write(PLAN_SYMBOLS, 32'd0, 1);
      reg_write(PLAN_SYMBOLS, 32'd17, 1);
      reg_write(PLAN_SYMBOLS, 32'd31, 1);
      reg_write(PLAN_SYMBOLS, 32'hFFFF_FFE0, 1);
      reg_check(PLAN_SYMBOLS, 32'd1);
      reg_write(PLAN_SYMBOLS, 32'd14);
      reg_write(PLAN_CP, 32'hFFFF_FFFF);
      reg_check(PLAN_CP, 32'h03FF_03FF);
      reg_write(PLAN_CP, 32'h0000_0000);
      reg_check(PLAN_CP, 32'h0);
      reg_write(PLAN_CP, 32'h0050_0048);
      reg_write(PLAN_LONG, 32'hFFFF_FFFF);
      reg_check(PLAN_LONG, 32'h0000_FFFF);
      reg_write(PLAN_LONG, 32'h0000_0081);
      for (int b = 0; b < BEAMS; b++) begin
        reg_write(OFFSET_BASE + 12'(4 * b), 32'(OFFSET_MAX));
        reg_check(OFFSET_BASE + 12'(4 * b), 32'(OFFSET_MAX));
        reg_write(OFFSET_BASE + 12'(4 * b), 32'(OFFSET_MAX + 1), 1);
        reg_check(OFFSET_BASE + 12'(4 * b), 32'(OFFSET_MAX));
      end
      reg_write(OFFSET_BASE, 32'd511, 1);
      reg_write(OFFSET_BASE, 32'hFFFF_FE05);
      reg_check(OFFSET_BASE, 32'd5);
      reg_write(OFFSET_BASE, 32'hFFFF_FFFF, 1);
      reg_check(OFFSET_BASE, 32'd5);
      for (int b = 0; b < BEAMS; b++)
        reg_write(OFFSET_BASE + 12'(4 * b), 32'h0);
      working = default_config();
      working.enable = ALL_BEAMS & BEAMS'(32'hA5A5_A5A5);
      reg_write(ENABLE, 32'h0);
      working.enable = '0;

      // unmapped and misaligned addresses
      unmapped.push_back(12'h02A);
      unmapped.push_back(12'h02C);
      unmapped.push_back(12'h080);
      unmapped.push_back(12'h0FC);
      unmapped.push_back(OFFSET_BASE + 12'(4 * BEAMS));
      unmapped.push_back(12'h150);
      unmapped.push_back(12'h200);
      unmapped.push_back(12'h800);
      unmapped.push_back(12'hFFC);
      unmapped.push_back(12'h001);
      unmapped.push_back(12'h002);
      unmapped.push_back(12'h003);
      unmapped.push_back(12'h00D);
      unmapped.push_back(12'h00E);
      unmapped.push_back(12'h012);
      unmapped.push_back(12'h101);
      unmapped.push_back(12'h106);
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], value, 1);
        reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
      end
      reg_write(12'h005, 32'h1, 1);

      // 0x028 is CLEAR on this build: it reads 0, and a write with bits 1 and 0 at 0 does nothing
      reg_check(CLEAR, 32'h0);
      reg_write(CLEAR, 32'hFFFF_FFFC);
      reg_check(STATUS, 32'h0);
      reg_check(ENABLE, 32'h0);
      reg_check(PLAN_FFT, 32'd1024);
      reg_check(OFFSET_BASE, 32'h0);
      reg_check(OFFSET_BASE + 4, 32'h0);
      reg_check(STATUS, 32'h0);

      // read-only registers
      reg_write(INFO, 32'h0, 1);
      reg_write(STATUS, 32'hFFFF_FFFF, 1);
      reg_write(DROPPED, 32'hFFFF_FFFF, 1);
      reg_write(QUEUE_FULL, 32'hFFFF_FFFF, 1);
      reg_check(INFO, {16'(DELAY), 8'(SLOTS), 8'(BEAMS)});
      reg_check(STATUS, 32'h0);
      reg_check(DROPPED, 32'h0);
      reg_check(QUEUE_FULL, 32'h0);

      // a commit of 0 does nothing
      reg_write(COMMIT, 32'h0);
      reg_write(COMMIT, 32'hFFFF_FFFE);
      reg_check(STATUS, 32'h0);

      // commit while the core is in reset, and a second commit while busy
      plan = make_plan(64, 16, 8, 16, 'h5555);
      settings = make_config(ALL_BEAMS, plan);
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(spread_offset(b, 31));
      write_config(settings);
      core_reset_hold = 1;
      wait_core(4);
      reg_write(COMMIT, 32'h1);
      held = working;
      reg_check(STATUS, 32'h3);
      other = settings;
      other.enable = '0;
      write_config(other);
      reg_write(COMMIT, 32'h1, 1);
      wait_pclk(20);
      reg_check(STATUS, 32'h3);
      core_reset_hold = 0;
      @(posedge vif.rst_core_n);
      s = core_edge;
      wait_not_busy();
      model.stage(held);
      wait_edge(s + 70);
      status_settle();
      reg_check(STATUS, 32'h6);
      strobe_now();
      s = core_edge;
      status_settle();
      reg_check(STATUS, 32'h2);
      wait_edge(s + switch_time + 500);
      if (east_between(s, core_edge) == 0)
        fail("nothing delivered after the commit made in reset");

      // a working register written while the commit is in flight
      settings = make_config(ALL_BEAMS, plan);
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(OFFSET_MAX - spread_offset(b, 31));
      settings.enable[3] = 0;
      write_config(settings);
      reg_write(COMMIT, 32'h1);
      held = working;
      reg_write(ENABLE, 32'h0);
      working.enable = '0;
      wait_not_busy();
      model.stage(held);
      reg_check(ENABLE, 32'h0);
      strobe_not_before(s + switch_time + 700);
      s = core_edge;
      wait_edge(s + switch_time + 500);

      // two commits before one strobe, the later one applies
      other = settings;
      other.enable = ALL_BEAMS;
      other.enable[0] = 0;
      configure(other);
      other.enable[0] = 1;
      other.enable[1] = 0;
      other.offset[4] = 9'(OFFSET_MAX);
      configure(other);
      strobe_not_before(s + switch_time + 700);
      s = core_edge;
      wait_edge(s + switch_time + 500);

      // strobe 16 clk_core edges after the edge that completed the commit
      other.offset[4] = 0;
      other.enable[1] = 1;
      other.plan = make_plan(48, 16, 12, 4, 'hAAAA);
      write_config(other);
      reg_write(COMMIT, 32'h1);
      held = working;
      model.stage(held);
      ready_edge = edge_after(last_ready_time);
      strobe_at_edge(ready_edge + 15);
      s = core_edge;
      wait_not_busy();
      status_settle();
      reg_check(STATUS, 32'h2);

      // commit twice in a row: the second is refused only while the first is in flight
      reg_write(PLAN_LONG, 32'h0000_0001);
      working.plan.long_mask = 16'h0001;
      apb_write(COMMIT, 32'h1, error);
      apb_write(COMMIT, 32'h1, error);
      held = working;
      wait_not_busy();
      model.stage(held);
      strobe_not_before(s + switch_time + 700);
      s = core_edge;
      wait_edge(s + switch_time + 500);

      // strobes 2 to 9 edges after the pclk edge that completed a commit. Such a strobe applies the set or leaves
      // it staged for the next strobe, STATUS.STAGED tells which, and the switchover shows the offsets in force
      for (int k = 1; k <= 8; k++) begin
        for (int b = 0; b < BEAMS; b++)
          other.offset[b] = 9'(spread_offset(b + 3 * k, 7 + 6 * k));
        write_config(other);
        fork
          begin
            @(posedge vif.pready);
            strobe_at = next_edge($realtime) + k;
          end
        join_none
        reg_write(COMMIT, 32'h1);
        held = working;
        s = strobe_at;
        wait_edge(s);
        wait_not_busy();
        status_settle();
        reg_read(STATUS, value);
        model.stage(held);
        if (value[1:0] != 2'b10)
          fail($sformatf("STATUS %h after a commit and a strobe", value));
        if (!value[2])
          model.apply_staged();
        if (value[2])
          $display("strobe %0d edges after a commit: staged for the next strobe", k + 1);
        else
          $display("strobe %0d edges after a commit: applied", k + 1);
        wait_edge(s + switch_time + 300);
        if (value[2]) begin
          strobe_now();
          s = core_edge;
          wait_edge(s + switch_time + 300);
        end
      end

      // clk_core stopped just after a commit, so that the transfer stays in flight: a working register written
      // meanwhile changes, a second commit is refused, and the core takes the first set once its clock runs
      for (int b = 0; b < BEAMS; b += 2)
        other.offset[b] = 9'(OFFSET_MAX - spread_offset(b, 17));
      write_config(other);
      @(negedge vif.clk_core);
      vif.core_clock_stop = 1;
      reg_write(COMMIT, 32'h1);
      held = working;
      reg_check(STATUS, 32'h3);
      other.offset[1] = 9'(OFFSET_MAX / 2);
      write_config(other);
      reg_check(OFFSET_BASE + 4, 32'(OFFSET_MAX / 2));
      reg_write(COMMIT, 32'h1, 1);
      reg_check(STATUS, 32'h3);
      vif.core_clock_stop = 0;
      wait_not_busy();
      model.stage(held);
      strobe_now();
      s = core_edge;
      wait_edge(s + switch_time + 300);

      // the next commit carries the register written while the transfer was in flight
      commit();
      strobe_now();
      s = core_edge;
      wait_edge(s + switch_time + 300);
      check_counters(1, dropped, queue_full);
    endtask


    // delay-line contents through the memory-test port

    // written number of the even sample of the newest whole pair at ring word k of beam b, or -1
    function longint newest_pair(int b, int k);
      longint total = model.written[b];
      if (total < 2 * k + 2)
        return -1;
      return 2 * k + (total - 2 - 2 * k) / (2 * REGION) * (2 * REGION);
    endfunction

    function bit [63:0] written_pair(int b, longint n);
      return {model.history[b][(n + 1) % HISTORY], model.history[b][n % HISTORY]};
    endfunction

    task read_delay_line();
      bist_request_t request;
      for (int k = 0; k < BANKS; k++)
        for (int a = 0; a < BANK_WORDS; a++)
          read_back[k][a] = 'x;
      bist_level = 1;
      wait_core(3);
      for (int k = 0; k < BANKS; k++)
        for (int a = 0; a < BANK_WORDS; a++) begin
          request = '{en: 1, bank: 3'(k), men: 1, wen: 0, ren: 1, addr: 8'(a), din: 0, bm: 0};
          bist_queue.push_back(request);
        end
      wait_bist_idle();
      bist_level = 0;
    endtask

    // every word of a stopped beam's region holds the newest whole pair that it wrote, or, for a pair written
    // between the written numbers from and to, the pair one window older (a word lost), which stale records
    task check_delay_line(longint from [BEAM_ROWS], longint to [BEAM_ROWS], output int lost);
      longint n;
      int address;
      logic [63:0] value;
      lost = 0;
      for (int b = 0; b < BEAMS; b++)
        for (int k = 0; k < REGION; k++) begin
          stale[b][k] = 0;
          n = newest_pair(b, k);
          if (n < 0)
            continue;
          address = b * REGION + k;
          value = read_back[address / BANK_WORDS][address % BANK_WORDS];
          if (value === written_pair(b, n))
            continue;
          if (n >= from[b] && n < to[b] && n >= 2 * REGION && value === written_pair(b, n - 2 * REGION)) begin
            stale[b][k] = 1;
            lost++;
            continue;
          end
          fail($sformatf("beam %0d ring word %0d (bank %0d word %0d) holds %h, expected %h from samples %0d and %0d",
                         b, k, address / BANK_WORDS, address % BANK_WORDS, value, written_pair(b, n), n, n + 1));
        end
    endtask

    // beams whose ring words k lie in one bank take turns there, so each loses about as many as the other
    task check_turns(longint from [BEAM_ROWS], longint to [BEAM_ROWS], output int pairs);
      int bank_one;
      int bank_two;
      int shared;
      int lost_one;
      int lost_two;
      longint n;
      pairs = 0;
      for (int one = 0; one < BEAMS; one++)
        for (int two = one + 1; two < BEAMS; two++)
          for (int bank = 0; bank < BANKS; bank++) begin
            shared = 0;
            lost_one = 0;
            lost_two = 0;
            for (int k = 0; k < REGION; k++) begin
              bank_one = (one * REGION + k) / BANK_WORDS;
              bank_two = (two * REGION + k) / BANK_WORDS;
              n = newest_pair(one, k);
              if (bank_one != bank || bank_two != bank || n < from[one] || n >= to[one])
                continue;
              n = newest_pair(two, k);
              if (n < from[two] || n >= to[two])
                continue;
              shared++;
              lost_one += stale[one][k];
              lost_two += stale[two][k];
            end
            if (shared < 16)
              continue;
            pairs++;
            $display("bank %0d, beams %0d and %0d: %0d and %0d of %0d shared words lost", bank, one, two, lost_one,
                     lost_two, shared);
            if (lost_one - lost_two > 3 + shared / 16 || lost_two - lost_one > 3 + shared / 16)
              fail($sformatf("bank %0d: beams %0d and %0d lost %0d and %0d of %0d words written in turn", bank, one,
                             two, lost_one, lost_two, shared));
          end
    endtask

    // memory test, return to traffic, and memory test entered while beams run

    function bit [63:0] pattern(int bank, int address, int pass);
      return mix({8'(pass), 16'(bank), 16'(address), 24'h5A3C96});
    endfunction

    task bist_pass(bit wen, bit ren, int pass, int mask_kind);
      bist_request_t request;
      for (int k = 0; k < BANKS; k++)
        for (int a = 0; a < BANK_WORDS; a++) begin
          request.en = 1;
          request.bank = 3'(k);
          request.men = 1;
          request.wen = wen;
          request.ren = ren;
          request.addr = 8'(a);
          case (mask_kind)
            1: request.bm = a % 2 == 0 ? 64'hFF00_FF00_F0F0_0F0F : 64'h00FF_00FF_0F0F_F0F0;
            2: request.bm = pattern(k, a, pass + 100);
            default: request.bm = '1;
          endcase
          case (pass)
            1: request.din = 64'h5555_5555_5555_5555 ^ {64{a[0]}};
            2: request.din = 64'h0;
            3: request.din = 64'hFFFF_FFFF_FFFF_FFFF;
            default: request.din = pattern(k, a, pass);
          endcase
          bist_queue.push_back(request);
        end
      wait_bist_idle();
    endtask

    // most beams whose regions meet one bank, so that beams this many apart never share a bank
    function int bank_sharers();
      int most = 1;
      for (int bank = 0; bank < BANKS; bank++) begin
        int sharing = 0;
        for (int b = 0; b < BEAMS; b++)
          if (b * REGION / BANK_WORDS <= bank && ((b + 1) * REGION - 1) / BANK_WORDS >= bank)
            sharing++;
        if (sharing > most)
          most = sharing;
      end
      return most;
    endfunction

    // bist_en is high while a word waits and low only in the cycle before the next word of its beam enters, so the
    // head leaves its write queue at the same edge as the next word enters, twice on every beam. The queue then
    // holds one word and never fills. Beams that share a bank take separate turns, and no read side runs, so nothing
    // may be lost and the delay line must hold every word.
    task queue_handover();
      beam_config_t settings;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      longint first;
      longint words [3];
      longint none [BEAM_ROWS];
      int groups;
      int lost;

      wait_not_busy();
      beams_stop();
      settings = make_config(ALL_BEAMS, default_plan());
      configure(settings);
      strobe_now();
      groups = bank_sharers();
      for (int g = 0; g < groups; g++) begin
        first = core_edge + 10;
        for (int j = 0; j < 3; j++)
          words[j] = first + 7 + 14 * j;
        for (int b = g; b < BEAMS; b += groups) begin
          beam_on[b] = 1;
          gap_mode[b] = 2;
          next_arrival[b] = first + (model.written[b] % 2 == 0 ? 0 : 7);
        end
        for (longint e = words[0] + 2; e <= words[2]; e++)
          if (e != words[1] + 1)
            bist_at[e] = 1;
        wait_edge(words[2] + 8);
        for (int b = g; b < BEAMS; b += groups)
          beam_on[b] = 0;
        wait_core(20);
      end
      bist_at.delete();
      check_counters(1, dropped, queue_full);
      $display("write queue handover on %0d groups of beams: DROPPED %0d, QUEUE_FULL %0d", groups, dropped,
               queue_full);
      for (int b = 0; b < BEAMS; b++)
        none[b] = 0;
      read_delay_line();
      check_delay_line(none, none, lost);
    endtask

    task test_bist();
      beam_config_t settings;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      logic [31:0] dropped_before;
      logic [31:0] queue_full_before;
      bist_request_t request;
      symbol_plan_t plan;
      longint s;
      longint checks;
      longint lost_before;
      longint window_from;
      longint window_to;
      longint written_from [BEAM_ROWS];
      longint written_to [BEAM_ROWS];
      int lost_words;
      int pairs;
      int reads;
      longint corner_before;
      int lag;
      int counts [16];
      int starts [16];

      watchdog_edges = 150000;
      plan = make_plan(64, 4, 16, 32, 'h1);
      init();
      beams_start(core_edge + 4, 0);
      settings = make_config(ALL_BEAMS, plan);
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(spread_offset(b, 41));
      configure(settings);
      strobe_now();
      s = core_edge;
      wait_edge(s + 125 * (DELAY + plan_samples(plan)) / 16 + 100);

      // disable. Until their switchover the beams write, past the end of the plan, under a memory-test pattern
      // that leaves one bank cycle in ten, so the queues that share a bank overflow and take turns
      settings.enable = '0;
      configure(settings);
      strobe_now();
      s = core_edge;
      check_counters(0, dropped_before, queue_full_before);
      for (int b = 0; b < BEAMS; b++)
        written_from[b] = model.written[b];
      for (int i = 0; i < 125 * DELAY / 16 - 600; i++) begin
        request = '{en: (i % 10 != 0), bank: 0, men: 0, wen: 0, ren: 0, addr: 0, din: 0, bm: 0};
        bist_queue.push_back(request);
      end
      while (bist_queue.size() > 0)
        @(negedge vif.clk_core);
      wait_core(20);
      for (int b = 0; b < BEAMS; b++)
        written_to[b] = model.written[b];

      // after every switchover, each word holds what its beam wrote last before sample D, or the word before it
      // where a write was lost, and DROPPED counts two samples for each word lost
      wait_edge(s + 125 * DELAY / 16 + 100);
      read_delay_line();
      check_delay_line(written_from, written_to, lost_words);
      check_turns(written_from, written_to, pairs);
      check_counters(0, dropped, queue_full);
      $display("memory-test pattern: %0d words lost, DROPPED %0d, QUEUE_FULL %0d", lost_words, dropped, queue_full);
      if (dropped - dropped_before != 32'(2 * lost_words))
        fail($sformatf("DROPPED grew by %0d, with %0d words lost", dropped - dropped_before, lost_words));
      if (lost_words < BEAMS || queue_full == queue_full_before || pairs == 0)
        fail($sformatf("the memory-test pattern lost %0d words in %0d pairs of beams", lost_words, pairs));

      // counters restart at a core reset, and the resent set keeps every beam disabled
      core_reset_pulse(4);
      wait_not_busy();
      model.stage(held);

      // test the banks
      memory.forget();
      bist_level = 1;
      wait_core(3);
      checks = bist_checks;
      reads = memory.reads;
      bist_pass(1, 0, 0, 0);
      bist_pass(0, 1, 0, 0);
      bist_pass(1, 1, 1, 0);
      bist_pass(1, 0, 2, 1);
      bist_pass(1, 1, 3, 2);

      // disabled requests change nothing
      request = '{en: 1, bank: 3, men: 0, wen: 1, ren: 1, addr: 17, din: 64'h0, bm: '1};
      bist_queue.push_back(request);
      request = '{en: 0, bank: 3, men: 1, wen: 1, ren: 0, addr: 17, din: 64'h0, bm: '1};
      bist_queue.push_back(request);
      request = '{en: 1, bank: 3, men: 1, wen: 0, ren: 1, addr: 17, din: 64'h0, bm: '0};
      bist_queue.push_back(request);
      wait_bist_idle();

      // beams that are disabled write nothing while their samples keep arriving
      bist_level = 0;
      wait_core(600);
      bist_level = 1;
      wait_core(3);
      bist_pass(0, 1, 3, 0);
      if (memory.reads - reads != 4 * BANKS * BANK_WORDS + 1)
        fail($sformatf("memory model counted %0d reads", memory.reads - reads));
      if (bist_checks - checks < 4 * BANKS * BANK_WORDS)
        fail($sformatf("only %0d memory-test reads checked", bist_checks - checks));
      bist_level = 0;
      wait_core(4);
      memory.forget();

      // back to traffic with a fresh commit
      settings = make_config(ALL_BEAMS, plan);
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(extreme_offset(b));
      configure(settings);
      strobe_now();
      s = core_edge;
      wait_edge(s + 125 * (DELAY + plan_samples(plan)) / 16 + 100);
      check_whole_slot(0, s, core_edge, plan, "after the memory test");
      check_whole_slot(LAST_BEAM, s, core_edge, plan, "after the memory test");
      check_counters(1, dropped, queue_full);

      // bist_en while beams run, in a plan whose symbols 1 and 2 have prefixes of 300 samples
      lag = 60;
      plan = make_plan(120, 3, 20, 300, 'h6);
      settings = make_config(ALL_BEAMS, plan);
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(DELAY - lag);
      configure(settings);
      strobe_not_before(s + 125 * (DELAY + plan_samples(make_plan(64, 4, 16, 32, 'h1))) / 16 + 300);
      s = core_edge;

      // 24 cycles at position 40: due samples are lost, no queue gets a third word, and the
      // words that waited are read at position 100
      lost_before = model.dropped();
      window_from = s + 125 * (DELAY + 40) / 16;
      wait_edge(window_from);
      bist_level = 1;
      wait_edge(window_from + 24);
      bist_level = 0;
      wait_edge(s + 125 * (DELAY + 110) / 16);
      check_counters(0, dropped, queue_full, 1);
      if (model.dropped() - lost_before < BEAMS)
        fail($sformatf("model lost only %0d due samples in a short memory test", model.dropped() - lost_before));
      $display("short memory test in traffic: DROPPED %0d, QUEUE_FULL %0d", dropped, queue_full);
      dropped_before = dropped;
      queue_full_before = queue_full;

      // about 90 cycles at position 200, in the prefix of symbol 1: queues overflow, and the samples
      // lost are due at positions 260 to 275, also in the prefix
      lost_before = model.dropped();
      window_from = s + 125 * (DELAY + 200) / 16;
      window_to = s + 125 * (DELAY + 211) / 16;
      wait_edge(window_from);
      bist_level = 1;
      wait_edge(window_to);
      bist_level = 0;
      wait_edge(s + 125 * (DELAY + 400) / 16);
      check_counters(0, dropped, queue_full);
      if (model.dropped() != lost_before)
        fail("due samples lost in a prefix");
      if (dropped <= dropped_before)
        fail($sformatf("DROPPED %0d did not grow while the write queues overflowed", dropped));
      if (dropped > dropped_before + 2 * BEAMS * (window_to - window_from) / 7)
        fail($sformatf("DROPPED %0d above what the blocked writes can lose", dropped));
      if (queue_full <= queue_full_before)
        fail("QUEUE_FULL did not grow while bist_en blocked the writes");
      $display("long memory test in traffic: DROPPED %0d, QUEUE_FULL %0d", dropped, queue_full);
      dropped_before = dropped;

      // a burst on each beam in turn, faster than its slot, at the end of symbol 1: due samples that find
      // two waiting are lost. The burst samples are due in the prefix of symbol 2, since a write queue may
      // also overflow, which loses whole words
      lost_before = model.dropped();
      queue_full_before = queue_full;
      for (int b = 0; b < BEAMS; b++) begin
        wait_edge(s + 125 * (DELAY + 500 + b * 40 / BEAMS) / 16);
        burst_left[b] = 2 * SLOTS;
        gap_mode[b] = 4;
      end
      wait_edge(s + 125 * (DELAY + plan_samples(plan)) / 16 + 200);
      check_counters(0, dropped, queue_full);
      if (model.dropped() - lost_before < 2 * BEAMS)
        fail($sformatf("the bursts lost only %0d due samples in the model", model.dropped() - lost_before));
      $display("bursts: DROPPED grew by %0d, %0d of them due samples, QUEUE_FULL by %0d", dropped - dropped_before,
               model.dropped() - lost_before, queue_full - queue_full_before);
      if (dropped - dropped_before < 32'(model.dropped() - lost_before) ||
          (dropped - dropped_before - 32'(model.dropped() - lost_before)) % 2 != 0 ||
          dropped - dropped_before > 32'(model.dropped() - lost_before + 2 * SLOTS * BEAMS))
        fail($sformatf("DROPPED grew by %0d in the bursts, with %0d due samples lost", dropped - dropped_before,
                       model.dropped() - lost_before));
      if (dropped - dropped_before > 32'(model.dropped() - lost_before) && queue_full == queue_full_before)
        fail("words lost in the bursts while QUEUE_FULL stayed");
      for (int b = 0; b < BEAMS; b++) begin
        symbol_counts(b, s + 125 * (DELAY + 600) / 16, core_edge + 1, counts, starts);
        if (counts[2] != plan.fft || starts[2] != 1)
          fail($sformatf("beam %0d: symbol 2 after the bursts gave %0d samples", b, counts[2]));
      end

      // in the next slot a burst at every edge on each beam in turn, late in symbol 2, so that due samples enter
      // at issue edges of their beam and find two waiting while the head leaves. The burst samples themselves
      // fall past the end of the plan
      strobe_now();
      s = core_edge;
      check_counters(0, dropped_before, queue_full_before);
      lost_before = model.dropped();
      corner_before = model.lost_at_issue;
      for (int b = 0; b < BEAMS; b++) begin
        wait_edge(s + 125 * (DELAY + 925 + b * 40 / BEAMS) / 16);
        burst_left[b] = 4;
        gap_mode[b] = 5;
      end
      wait_edge(s + 125 * (DELAY + plan_samples(plan)) / 16 + 200);
      check_counters(0, dropped, queue_full);
      $display("bursts at every edge: DROPPED grew by %0d, model lost %0d due samples, %0d of them at an issue edge",
               dropped - dropped_before, model.dropped() - lost_before, model.lost_at_issue - corner_before);
      if (model.lost_at_issue - corner_before < BEAMS / 2)
        fail($sformatf("only %0d due samples were lost at an issue edge", model.lost_at_issue - corner_before));
      if (queue_full == queue_full_before && dropped - dropped_before != 32'(model.dropped() - lost_before))
        fail($sformatf("DROPPED grew by %0d in the bursts at every edge, expected %0d", dropped - dropped_before,
                       model.dropped() - lost_before));
      if (queue_full != queue_full_before && (dropped - dropped_before < 32'(model.dropped() - lost_before) ||
                                              (dropped - dropped_before - 32'(model.dropped() - lost_before)) % 2 != 0))
        fail($sformatf("DROPPED grew by %0d in the bursts at every edge, with %0d due samples lost",
                       dropped - dropped_before, model.dropped() - lost_before));

      // memory test held while the beams run, until both counters saturate
      bist_level = 1;
      wait_core(66500);
      check_counters(0, dropped, queue_full);
      if (dropped != 32'hFFFF || queue_full != 32'hFFFF)
        fail($sformatf("DROPPED %0d and QUEUE_FULL %0d after 66,500 cycles of memory test in traffic", dropped,
                       queue_full));

      // counters restart at a core reset
      core_reset_hold = 1;
      wait_core(4);
      core_reset_hold = 0;
      wait_core(8);
      status_settle();
      reg_check(DROPPED, 32'h0);
      reg_check(QUEUE_FULL, 32'h0);
      bist_level = 0;

      queue_handover();
    endtask

    // early, late and missing strobes, and two strobes less than D samples apart

    task test_strobes();
      beam_config_t first;
      beam_config_t second;
      beam_config_t third;
      beam_config_t fourth;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      symbol_plan_t plan_a;
      symbol_plan_t plan_b;
      symbol_plan_t plan_c;
      int period;
      int counts [16];
      int starts [16];
      int switch_time;
      int slot_time;
      int cut;
      int cut_symbol;
      int early;
      int reached;
      int last_symbol;
      int beam_q;
      int beam_r;
      longint s0;
      longint s1;
      longint s2;
      longint s3;
      longint s4;
      longint s5;
      longint s6;
      longint s7;
      longint s8;
      longint s9;
      longint t1;
      longint t2;
      longint t3;
      longint t4;
      longint t5;
      longint t6;
      longint t7;

      watchdog_edges = 70000;
      plan_a = make_plan(64, 6, 8, 24, 'h1);
      plan_b = make_plan(64, 2, 8, 24, 'h3);
      period = plan_samples(plan_a) * 125 / 16;
      switch_time = 125 * DELAY / 16;
      slot_time = period;
      beam_q = 2;
      beam_r = SLOTS + 3;

      // early strobe: after s1's switchover, in the middle of the data of the first symbol past sample D + 10
      cut_symbol = 0;
      while (symbol_position(plan_a, cut_symbol) - plan_a.cp_short < DELAY + 10)
        cut_symbol++;
      early = symbol_position(plan_a, cut_symbol) + plan_a.fft / 2;

      // plan c ends before the first symbol that the beams reach after s6
      reached = plan_samples(plan_a) + 100 - DELAY + 20;
      last_symbol = 0;
      while (symbol_position(plan_a, last_symbol) - plan_a.cp_short < reached)
        last_symbol++;
      plan_c = plan_a;
      plan_c.symbols = 5'(last_symbol);

      init();
      beams_start(core_edge + 4, 0);

      first = make_config(ALL_BEAMS, plan_a);
      for (int b = 0; b < BEAMS; b++)
        first.offset[b] = 9'(spread_offset(b, 19));
      first.offset[0] = 0;
      first.offset[LAST_BEAM] = 9'(OFFSET_MAX);
      first.enable[beam_r] = 0;
      configure(first);
      strobe_now();
      s0 = core_edge;

      // on time, then early in mid-symbol
      strobe_at_edge(s0 + period);
      s1 = core_edge;
      strobe_at_edge(s1 + 125 * early / 16);
      s2 = core_edge;
      wait_edge(s2 + switch_time + 300);
      cut = 0;
      for (int b = 0; b < BEAMS; b++)
        if (first.enable[b]) begin
          symbol_counts(b, s1 + switch_time + 20, s2 + switch_time - 50, counts, starts);
          if (counts[cut_symbol] > 0 && counts[cut_symbol] < plan_a.fft && counts[cut_symbol + 1] == 0 &&
              counts[cut_symbol - 1] == plan_a.fft)
            cut++;
          symbol_counts(b, s2 + switch_time + 20, core_edge + 1, counts, starts);
          if (starts[0] != 1)
            fail($sformatf("beam %0d did not restart at symbol 0 after the early strobe", b));
        end
      if (cut < BEAMS / 2)
        fail($sformatf("only %0d beams had symbol %0d cut by the early strobe", cut, cut_symbol));

      // late, then two strobes missing
      strobe_at_edge(s2 + 2 * period);
      s3 = core_edge;
      wait_edge(s3 + switch_time + 10);
      if (east_between(s2 + switch_time + slot_time + 60, s3 + switch_time - 10) != 0)
        fail("samples delivered after the end of the plan before a late strobe");
      strobe_at_edge(s3 + 3 * period);
      s4 = core_edge;
      wait_edge(s4 + switch_time + 10);
      if (east_between(s3 + switch_time + slot_time + 60, s4 + switch_time - 10) != 0)
        fail("samples delivered after the end of the plan while strobes were missing");

      // two configurations at strobes 100 samples apart
      second = first;
      second.plan = plan_b;
      second.enable[beam_q] = 0;
      second.enable[beam_r] = 1;
      second.offset[1] = 9'(OFFSET_MAX);
      configure(second);
      strobe_at_edge(s4 + period);
      s5 = core_edge;
      third = second;
      third.plan = plan_c;
      third.enable[beam_q] = 1;
      third.offset[1] = 7;
      third.offset[beam_q] = 9'(OFFSET_MAX - 3);
      configure(third);
      strobe_at_edge(s5 + 125 * 100 / 16);
      s6 = core_edge;
      wait_edge(s6 + switch_time + slot_time + 300);

      // the slot of s4 ends with the symbol count of plan c, which overwrote the bank in force
      for (int b = 0; b < BEAMS; b++)
        if (first.enable[b]) begin
          symbol_counts(b, s4 + switch_time + 20, s6 + switch_time - 20, counts, starts);
          for (int j = 0; j < plan_a.symbols; j++)
            if (counts[j] != (j < plan_c.symbols ? plan_a.fft : 0))
              fail($sformatf("beam %0d: symbol %0d of the overwritten plan gave %0d samples", b, j, counts[j]));
        end
      check_whole_slot(beam_q, s6 + switch_time - 20, core_edge, plan_c, "re-enabled before its switchover");
      check_whole_slot(beam_r, s6 + switch_time - 20, core_edge, plan_c, "enabled at two strobes");
      if (delivered_between(beam_r, 0, s6 + switch_time - 20) != 0)
        fail("a beam delivered before the switchover of its enable");

      // every beam in step, then a strobe taken with their sample D: that sample is number 0, and no beam
      // switches
      align_beams();
      strobe_now();
      s7 = core_edge;
      while (arrival_edge[0].size() < DELAY)
        wait_core(1);
      strobe_at_edge(next_arrival[0]);
      s8 = core_edge;
      for (int b = 0; b < BEAMS; b++)
        if (arrival_edge[b].size() != 1 || arrival_edge[b][0] != s8)
          fail($sformatf("the strobe missed sample D of beam %0d", b));
      wait_edge(s8 + switch_time + 400);
      if (east_between(s7, s8 + switch_time - 10) != 0)
        fail("a beam switched at the sample taken with a strobe");

      // sixteen symbols, then no strobe: nothing after symbol 15
      fourth = third;
      fourth.plan = make_plan(12, 16, 4, 10, 'h8001);
      configure(fourth);
      strobe_now();
      s9 = core_edge;
      wait_edge(s9 + switch_time + 125 * plan_samples(fourth.plan) / 16 + 1500);
      for (int b = 0; b < BEAMS; b++)
        if (fourth.enable[b])
          check_whole_slot(b, s9 + switch_time + 30, core_edge + 1, fourth.plan, "sixteen symbols");
      if (east_between(s9 + switch_time + 125 * plan_samples(fourth.plan) / 16 + 60, core_edge + 1) != 0)
        fail("samples delivered after symbol 15");

      // past the end is kept until the next switchover, when later plans overwrite the bank in force:
      // first after walking past the last symbol, then after a one-symbol plan cut the slot short
      fourth = third;
      fourth.plan = make_plan(64, 2, 8, 24, 'h1);
      configure(fourth);
      strobe_now();
      t1 = core_edge;
      fourth.plan = plan_b;
      configure(fourth);
      strobe_not_before(t1 + switch_time + 125 * (plan_samples(fourth.plan) + 40) / 16);
      t2 = core_edge;
      fourth.plan = make_plan(64, 16, 8, 24, 'h1);
      configure(fourth);
      strobe_at_edge(t2 + 125 * 90 / 16);
      t3 = core_edge;
      wait_edge(t3 + switch_time);
      if (east_between(t3 + 30, t3 + switch_time - 20) != 0)
        fail($sformatf("%0d samples delivered past the end of the plan after its bank was overwritten",
                       east_between(t3 + 30, t3 + switch_time - 20)));

      fourth.plan = plan_b;
      configure(fourth);
      strobe_at_edge(t3 + switch_time + 125 * 250 / 16);
      t4 = core_edge;
      fourth.plan = make_plan(64, 1, 8, 24, 'h1);
      configure(fourth);
      strobe_at_edge(t4 + 125 * 90 / 16);
      t5 = core_edge;
      fourth.plan = plan_b;
      configure(fourth);
      strobe_at_edge(t5 + 125 * 90 / 16);
      t6 = core_edge;
      fourth.plan = make_plan(64, 16, 8, 24, 'h1);
      configure(fourth);
      strobe_at_edge(t6 + 125 * 90 / 16);
      t7 = core_edge;
      wait_edge(t7 + switch_time + 400);
      if (east_between(t5 + 30, t7 + switch_time - 20) != 0)
        fail($sformatf("%0d samples delivered past the end of a one-symbol plan before the next switchover",
                       east_between(t5 + 30, t7 + switch_time - 20)));

      check_counters(1, dropped, queue_full);
    endtask

    // wide strobes

    // A wide-strobe run may follow another run in the same simulation, so it counts its edges and deliveries from
    // its own start.
    longint dut_before;
    longint model_before;
    longint one_cycle_before;

    task strobe_run_start(longint edges);
      watchdog_edges = core_edge + edges;
      init();
      one_cycle_check = 1;
      dut_before = dut_delivered;
      model_before = model.delivered_total;
      one_cycle_before = one_cycle.delivered_total;
      beams_start(core_edge + 4, 0);
    endtask

    // a slot, and time for a commit after it
    function int slot_edges(symbol_plan_t plan);
      return 125 * (DELAY + plan_samples(plan)) / 16 + 1000;
    endfunction

    // edge of plan position q after strobe s, plus a margin
    function longint position_edge(longint s, int q);
      return s + 125 * (DELAY + q) / 16 + 100;
    endfunction

    // every enabled beam gives each symbol of the slot of strobe s whole, with its starts where the rule puts them
    task check_slot(beam_config_t settings, longint s, string label);
      for (int b = 0; b < BEAMS; b++)
        if (settings.enable[b])
          check_whole_slot(b, s + 125 * DELAY / 16 + 60, core_edge + 1, settings.plan, label);
      check_starts(settings, settings.plan.symbols, label);
    endtask

    // loss counters and deliveries against both models
    task check_strobe_counters(bit exact, int least);
      logic [31:0] dropped;
      logic [31:0] queue_full;
      longint delivered;
      check_counters(exact, dropped, queue_full, 1);
      delivered = dut_delivered - dut_before;
      if (dropped != 32'(one_cycle.dropped()))
        fail($sformatf("DROPPED %0d, with one-cycle strobes %0d", dropped, one_cycle.dropped()));
      if (delivered != one_cycle.delivered_total - one_cycle_before ||
          model.delivered_total - model_before != one_cycle.delivered_total - one_cycle_before)
        fail($sformatf("%0d samples delivered, %0d by the model and %0d with one-cycle strobes", delivered,
                       model.delivered_total - model_before, one_cycle.delivered_total - one_cycle_before));
      if (model.delivered_total - model_before < least)
        fail($sformatf("model delivered only %0d samples", model.delivered_total - model_before));
      if (one_cycle.model_errors != 0)
        fail($sformatf("%0d model errors with one-cycle strobes", one_cycle.model_errors));
      $display("%s: DROPPED %0d, QUEUE_FULL %0d, %0d samples delivered", test_name, dropped, queue_full, delivered);
    endtask

    // strobes of 2, 3 and 8 cycles and one held for most of a slot, each against a one-cycle strobe at its first
    // edge
    task test_strobe_wide();
      beam_config_t settings;
      beam_config_t next;
      symbol_plan_t plan;
      int widths [3];
      int period;
      int switch_time;
      int width;
      longint s;
      longint s_next;

      strobe_run_start(80000);
      widths = '{2, 3, 8};
      plan = make_plan(64, 6, 8, 24, 'h1);
      period = slot_edges(plan);
      switch_time = 125 * DELAY / 16;
      settings = make_config(ALL_BEAMS, plan);
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(spread_offset(b, 29));
      settings.offset[0] = 0;
      settings.offset[LAST_BEAM] = 9'(OFFSET_MAX);
      configure(settings);
      strobe_now();
      s = core_edge;

      // each applies a new set, on time but for the last, which comes in the data of symbol 2
      foreach (widths[i]) begin
        if (i == 2) begin
          wait_edge(position_edge(s, symbol_position(plan, 1)));
          check_starts(settings, 2, $sformatf("strobe of %0d cycles", widths[1]));
        end
        for (int b = 1; b < LAST_BEAM; b++)
          settings.offset[b] = 9'(spread_offset(b, 31 + 17 * i));
        configure(settings);
        if (i < 2)
          strobe_wide_at(s + period, widths[i]);
        else
          strobe_wide_at(s + 125 * (DELAY + symbol_position(plan, 2) + 20) / 16, widths[i]);
        s = core_edge;
        if (i != 1) begin
          wait_edge(s + period - 900);
          check_slot(settings, s, $sformatf("strobe of %0d cycles", widths[i]));
        end
      end

      // Held for four fifths of the time to the next strobe, most of the plan's slot. A set committed while the pin
      // is high stays staged until the next strobe.
      settings = make_config(ALL_BEAMS, make_plan(256, 8, 16, 32, 'h1));
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(spread_offset(b, 37));
      configure(settings);
      period = slot_edges(settings.plan);
      width = period * 4 / 5;
      strobe_wide_at(s + slot_edges(plan), width);
      s = core_edge;
      wait_core(400);
      next = settings;
      next.enable[1] = 0;
      for (int b = 2; b < BEAMS; b++)
        next.offset[b] = 9'(spread_offset(b, 53));
      configure(next);
      status_settle();
      reg_check(STATUS, 32'h6);
      wait_edge(s + width + 20);
      reg_check(STATUS, 32'h6);
      wait_edge(s + period - 900);
      check_starts(settings, settings.plan.symbols, $sformatf("strobe held for %0d cycles", width));
      strobe_at_edge(s + period);
      s_next = core_edge;
      wait_edge(s_next + switch_time + 100);
      for (int b = 0; b < BEAMS; b++)
        check_whole_slot(b, s + switch_time + 60, core_edge + 1, settings.plan,
                         $sformatf("strobe held for %0d cycles", width));
      status_settle();
      reg_check(STATUS, 32'h2);
      wait_edge(position_edge(s_next, symbol_position(next.plan, 1)));
      check_starts(next, 2, "set committed while the strobe was held");
      check_strobe_counters(1, 1000 * BEAMS);
    endtask

    // two strobes one low cycle apart, of one and of three cycles each; the last pair comes in the data of symbol 2
    task test_strobe_pair();
      beam_config_t settings;
      symbol_plan_t plan;
      int widths [3];
      int period;
      longint s;
      longint first;
      longint second;

      strobe_run_start(50000);
      widths = '{1, 3, 1};
      plan = make_plan(64, 6, 8, 24, 'h1);
      period = slot_edges(plan);
      settings = make_config(ALL_BEAMS, plan);
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(spread_offset(b, 29));
      configure(settings);
      strobe_now();
      s = core_edge;

      // the first strobe of each pair applies a new set, the second restarts the counts
      foreach (widths[i]) begin
        if (i == 2) begin
          wait_edge(position_edge(s, symbol_position(plan, 1)));
          check_starts(settings, 2, $sformatf("second of two strobes of %0d cycles", widths[1]));
        end
        for (int b = 0; b < BEAMS; b++)
          settings.offset[b] = 9'(spread_offset(b, 23 + 11 * i));
        configure(settings);
        if (i < 2)
          first = s + period;
        else
          first = s + 125 * (DELAY + symbol_position(plan, 2) + 10) / 16;
        second = first + widths[i] + 1;
        strobe_span(second, widths[i]);
        strobe_wide_at(first, widths[i]);
        wait_edge(second + widths[i] + 2);
        if (model.strobes.size() < 2 || model.strobes[0] != second || model.strobes[1] != first)
          fail($sformatf("strobes of %0d cycles from edges %0d and %0d: the model took its last two at %0d and %0d",
                         widths[i], first, second, model.strobes[0], model.strobes[1]));
        s = second;
        if (i != 1) begin
          wait_edge(s + period - 900);
          check_slot(settings, s, $sformatf("second of two strobes of %0d cycles", widths[i]));
        end
      end
      check_strobe_counters(1, 1000 * BEAMS);
    endtask

    // the pin rises while rst_core_n is low, at one of the two edges after its release or at the first edge that
    // takes inputs, and stays high until the resent set is staged
    task test_strobe_reset();
      beam_config_t settings;
      symbol_plan_t plan;
      int period;
      int switch_time;
      longint s;
      string label;

      strobe_run_start(70000);
      plan = make_plan(64, 6, 8, 24, 'h1);
      period = slot_edges(plan);
      switch_time = 125 * DELAY / 16;
      settings = make_config(ALL_BEAMS, plan);
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(spread_offset(b, 29));
      configure(settings);
      strobe_now();
      s = core_edge;
      label = "slot before the first core reset";

      for (int rise = -1; rise <= 2; rise++) begin
        wait_edge(position_edge(s, symbol_position(plan, 1)));
        check_starts(settings, 2, label);
        if (rise < 0)
          label = "strobe rising in reset";
        else
          label = $sformatf("strobe rising at edge %0d after the release", rise + 1);

        // a new set, which the reset clears from the core and the core asks for again
        for (int b = 1; b < BEAMS; b++)
          settings.offset[b] = 9'(spread_offset(b, 26 + 7 * rise));
        settings.enable[rise + 1] = 0;
        configure(settings);

        // core reset in mid-slot, with the pin rising at the edge given and falling 500 edges after the release
        core_reset_hold = 1;
        wait (vif.rst_core_n === 1'b0);
        if (rise < 0) begin
          wait_core(2);
          strobe_span(core_edge + 2, 1000);
          wait_core(6);
        end else begin
          release_strobe = rise;
          release_strobe_width = 1000;
          wait_core(8);
        end
        core_reset_hold = 0;
        wait (vif.rst_core_n === 1'b1);
        wait_core(1);
        span_last[span_last.size() - 1] = release_edge + 500;

        // the resent set stays staged while the pin is high
        wait_not_busy();
        model.stage(held);
        one_cycle.stage(held);
        status_settle();
        reg_check(STATUS, 32'h6);
        if (core_edge >= release_edge + 500)
          fail($sformatf("%s: STATUS read only after the pin fell", label));

        // the next rising edge comes after beams started by a strobe at the pin's last edge would have switched
        strobe_at_edge(release_edge + 500 + switch_time + 600);
        s = core_edge;
        if (east_between(release_edge, s) != 0)
          fail($sformatf("%s: %0d samples delivered before the next rising edge", label,
                         east_between(release_edge, s)));
        if (model.strobes.size() != (rise == 2 ? 2 : 1))
          fail($sformatf("%s: the model took %0d strobes after the release", label, model.strobes.size()));
        status_settle();
        reg_check(STATUS, 32'h2);
      end
      wait_edge(s + period - 900);
      check_slot(settings, s, label);
      check_strobe_counters(1, 500 * BEAMS);
    endtask

    // strobes while bist_en is high in traffic: one cycle inside a memory test of about 12 cycles in the data of
    // symbol 1, and eight cycles from inside one in the data of symbol 3 past its end, each applying a staged set
    task test_strobe_bist();
      beam_config_t settings;
      symbol_plan_t plan;
      int widths [2];
      int period;
      longint s;
      longint first;
      longint lost_before;

      strobe_run_start(40000);
      widths = '{1, 8};
      plan = make_plan(64, 6, 8, 24, 'h1);
      period = slot_edges(plan);
      settings = make_config(ALL_BEAMS, plan);
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(spread_offset(b, 29));
      configure(settings);
      strobe_now();
      s = core_edge;

      foreach (widths[i]) begin
        if (i == 1) begin
          wait_edge(position_edge(s, symbol_position(plan, 1)));
          check_starts(settings, 2, $sformatf("strobe of %0d cycles while bist_en is high", widths[0]));
        end
        for (int b = 0; b < BEAMS; b++)
          settings.offset[b] = 9'(spread_offset(b, 43 + 5 * i));
        configure(settings);
        first = s + 125 * (DELAY + symbol_position(plan, 1 + 2 * i) + 20) / 16;
        lost_before = model.dropped();
        wait_edge(first - 7);
        bist_level = 1;
        strobe_wide_at(first, widths[i]);
        wait_edge(first + 5);
        bist_level = 0;
        wait_core(10);
        if (model.dropped() == lost_before)
          fail($sformatf("memory test with a strobe of %0d cycles: no due sample lost", widths[i]));
        s = first;
        status_settle();
        reg_check(STATUS, 32'h2);
      end
      wait_edge(s + period - 900);
      check_slot(settings, s, $sformatf("strobe of %0d cycles while bist_en is high", widths[1]));
      check_strobe_counters(0, 1000 * BEAMS);
    endtask

    // status read while the core is held in reset, with a staged set and losses counted before it

    task test_status();
      beam_config_t settings;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      logic [31:0] value;
      longint s;

      watchdog_edges = 40000;
      init();
      beams_start(core_edge + 4, 0);
      settings = make_config(ALL_BEAMS, make_plan(64, 16, 8, 24, 'h1));

      // the reset clears the staged set and the counters, and status shows the core within 32 pclk cycles,
      // whatever the phase of the status crossing at the reset
      for (int i = 0; i < 6; i++) begin
        configure(settings);
        strobe_now();
        s = core_edge;
        wait_edge(s + 125 * DELAY / 16 + 100);
        settings.offset[0] = 9'(i);
        configure(settings);
        bist_level = 1;
        wait_core(300);
        check_counters(0, dropped, queue_full);
        reg_read(STATUS, value);
        if (value != 32'h6 || dropped == 0 || queue_full == 0)
          fail($sformatf("STATUS %h, DROPPED %0d and QUEUE_FULL %0d before the core reset", value, dropped,
                         queue_full));
        wait_core(5 * i);
        core_reset_hold = 1;
        wait_pclk(40);
        reg_read(STATUS, value);
        reg_read(DROPPED, dropped);
        reg_read(QUEUE_FULL, queue_full);
        if (value[2] !== 1'b0 || dropped !== 0 || queue_full !== 0)
          fail($sformatf("STATUS %h, DROPPED %0d and QUEUE_FULL %0d 40 pclk cycles into a core reset", value,
                         dropped, queue_full));
        bist_level = 0;
        core_reset_hold = 0;
        wait (vif.rst_core_n === 1'b1);
        wait_not_busy();
        model.stage(held);
        status_settle();
        reg_check(STATUS, 32'h6);
        reg_check(DROPPED, 32'h0);
        reg_check(QUEUE_FULL, 32'h0);
      end
    endtask

    // loss counter clear

    // clk_core edges around the clear of the last write: a loss from window_first on may count on either side of
    // the clear, and one after window_last always counts after it. The edge that raises pready is taken as the one
    // before the edge at which the write completes, and the 12 edges are counted from the later one
    longint window_first;
    longint window_last;
    int clearing_cycles;

    // first clk_core edge after time t, recorded or still to come
    function longint edge_past(realtime t);
      longint e = core_edge;
      if (edge_time[e % 64] <= t)
        return next_edge(t);
      while (e > core_edge - 60 && edge_time[(e - 1) % 64] > t)
        e--;
      return e;
    endfunction

    function realtime edge_time_of(longint e);
      return edge_time[core_edge % 64] + real'(e - core_edge) * period_ns;
    endfunction

    function void note_window();
      window_first = edge_past(last_ready_time - 25.0);
      window_last = edge_past(last_ready_time) + 11;
    endfunction

    // polls STATUS until CLEARING falls. A read that starts more than limit pclk cycles after from must find it
    // 0. With rising set, the caller has just written CLEAR and the first read must find CLEARING at 1
    task wait_clearing(realtime from, string label, bit rising = 0, int limit = 32);
      logic [31:0] status;
      realtime setup;
      int polls = 0;
      if (!rising)
        @(negedge vif.pclk);
      forever begin
        setup = $realtime + 12.5;
        reg_read(STATUS, status, 0, 0, 1);
        polls++;
        if (polls == 1 && rising && status[3] !== 1'b1)
          fail($sformatf("%s: STATUS %h, CLEARING did not rise", label, status));
        if (status[3] !== 1'b1)
          break;
        if (setup > from + 25.0 * limit + 1.0) begin
          fail($sformatf("%s: CLEARING still 1 %0d pclk cycles after the write or release", label,
                         int'((setup - from) / 25.0)));
          break;
        end
      end
      clearing_cycles = int'((setup - from) / 25.0);
    endtask

    task read_counters(output logic [31:0] dropped, output logic [31:0] queue_full);
      reg_read(DROPPED, dropped);
      reg_read(QUEUE_FULL, queue_full);
    endtask

    // DROPPED after the clear of the last window, where every loss is one that the model counts
    task check_dropped_after(logic [31:0] value, string label, bit exact = 0);
      longint low = model.counter_value(model.dropped_since(window_last + 1));
      longint high = model.counter_value(model.dropped_since(window_first));
      if (exact && low != high)
        fail($sformatf("%s: %0d losses inside the window of a clear meant to have none", label, high - low));
      if (value[31:16] != 0 || longint'(value) < low || longint'(value) > high)
        fail($sformatf("%s: DROPPED %0d after the clear, expected %0d to %0d", label, value, low, high));
    endtask

    // bist_en taken at length edges from first. Due samples that reach their issue edge meanwhile are lost, and no
    // write queue takes a third word in 24 cycles, so the model counts every loss
    function void bist_pulse(longint first, int length);
      for (longint e = first; e < first + length; e++)
        bist_at[e] = 1;
    endfunction

    task lose_due_samples(int pulses);
      longint first = core_edge + 4;
      for (int i = 0; i < pulses; i++)
        bist_pulse(first + 40 * i, 10);
      wait_edge(first + 40 * pulses + 20);
    endtask

    // bist_en held from edge first to edge last, set between two falling edges so that the edges are exact
    task bist_hold_start(output longint first);
      @(posedge vif.clk_core);
      bist_level = 1;
      first = core_edge + 2;
    endtask

    task bist_hold_end(output longint last);
      @(posedge vif.clk_core);
      bist_level = 0;
      last = core_edge + 1;
    endtask

    task loss_run(int cycles);
      longint first;
      longint last;
      bist_hold_start(first);
      wait_core(cycles);
      bist_hold_end(last);
      wait_core(40);
    endtask

    // pairs completed by arrivals at edges from to to, over every beam, since the latest strobe
    function int pairs_between(longint from, longint to);
      int total = 0;
      longint base;
      for (int b = 0; b < BEAMS; b++) begin
        base = model.written[b] - arrival_edge[b].size();
        for (int i = 0; i < arrival_edge[b].size(); i++)
          if ((base + i) % 2 == 1 && arrival_edge[b][i] >= from && arrival_edge[b][i] <= to)
            total++;
      end
      return total;
    endfunction

    // pairs that find their write queue full while writes are blocked from edge first to edge last: a beam's
    // third pair and later ones completed in the block, entering its queue within 5 edges, counted from edge from
    function int pairs_lost(longint first, longint last, longint from);
      int total = 0;
      int pairs;
      longint base;
      longint a;
      for (int b = 0; b < BEAMS; b++) begin
        base = model.written[b] - arrival_edge[b].size();
        pairs = 0;
        for (int i = 0; i < arrival_edge[b].size(); i++) begin
          a = arrival_edge[b][i];
          if ((base + i) % 2 == 1 && a >= first && a + 6 <= last) begin
            pairs++;
            if (pairs > 2 && a >= from)
              total++;
          end
        end
      end
      return total;
    endfunction

    // QUEUE_FULL after a clear inside a block of writes from edge first to edge last. Every queue is full 40
    // edges into the block, and empties within 30 edges after it
    task check_queue_full_after(logic [31:0] value, longint first, longint last, string label);
      longint from = window_last + 1 > first + 40 ? window_last + 1 : first + 40;
      longint low = last - from + 1;
      longint high = last + 30 - window_first + 1;
      if (low < 0)
        low = 0;
      if (value[31:16] != 0 || longint'(value) < low || longint'(value) > high)
        fail($sformatf("%s: QUEUE_FULL %0d after the clear, expected %0d to %0d", label, value, low, high));
    endtask

    task check_dropped_block(logic [31:0] value, longint first, longint last, string label);
      longint low = 2 * pairs_lost(first, last, window_last + 1);
      longint high = 2 * pairs_between(window_first - 5, last + 30) + model.dropped_since(window_first);
      if (value[31:16] != 0 || longint'(value) < low || longint'(value) > high)
        fail($sformatf("%s: DROPPED %0d after the clear, expected %0d to %0d", label, value, low, high));
    endtask

    task test_clear();
      beam_config_t settings;
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      logic [31:0] dropped_before;
      logic [31:0] queue_full_before;
      bist_request_t request;
      symbol_plan_t plan;
      realtime ready;
      longint s;
      longint first;
      longint last;
      longint checks;
      int switch_time;

      watchdog_edges = 120000;
      switch_time = 125 * DELAY / 16;
      init();

      // clears without traffic
      reg_check(CLEAR, 32'h0);
      reg_write(CLEAR, 32'h0);
      reg_check(STATUS, 32'h0, 0, 1);
      reg_write(CLEAR, 32'hFFFF_FFFC);
      reg_check(STATUS, 32'h0, 0, 1);
      wait_pclk(40);
      reg_check(STATUS, 32'h0);
      reg_write(CLEAR, 32'h1);
      ready = last_ready_time;
      wait_clearing(ready, "clear of DROPPED without traffic", 1);
      $display("clear without traffic: CLEARING fell %0d pclk cycles after the write", clearing_cycles);
      reg_check(STATUS, 32'h0);
      reg_check(DROPPED, 32'h0);
      reg_check(QUEUE_FULL, 32'h0);
      reg_write(CLEAR, 32'hFFFF_FFFE);
      ready = last_ready_time;
      reg_check(CLEAR, 32'h0, 0, 1);
      reg_write(CLEAR, 32'h0, 0, 0, 1);
      wait_clearing(ready, "clear of QUEUE_FULL without traffic", 0);
      reg_write(CLEAR, 32'hFFFF_FFFF);
      ready = last_ready_time;
      wait_clearing(ready, "clear of both without traffic", 1);
      reg_check(STATUS, 32'h0);
      reg_check(DROPPED, 32'h0);
      reg_check(QUEUE_FULL, 32'h0);

      // traffic, four symbols a slot
      beams_start(core_edge + 4, 0);
      plan = make_plan(96, 4, 8, 16, 'h1);
      settings = make_config(ALL_BEAMS, plan);
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(spread_offset(b, 37) % (OFFSET_MAX - 40));
      configure(settings);
      strobe_now();
      s = core_edge;
      wait_edge(s + switch_time + 150);

      // due samples lost in short pulses
      lose_due_samples(3);
      status_settle();
      read_counters(dropped, queue_full_before);
      if (model.dropped() < BEAMS || dropped != 32'(model.dropped()))
        fail($sformatf("DROPPED %0d after the first pulses, model %0d", dropped, model.dropped()));

      // writes of 0
      reg_write(CLEAR, 32'h0);
      reg_write(CLEAR, 32'h8000_0000);
      reg_read(STATUS, status, 0, 0, 1);
      if (status[3] !== 1'b0)
        fail($sformatf("STATUS %h after writes of 0 to CLEAR", status));
      status_settle();
      reg_check(DROPPED, dropped);

      // clear of DROPPED with no loss near it
      reg_write(CLEAR, 32'h1);
      note_window();
      ready = last_ready_time;
      wait_clearing(ready, "clear of DROPPED in traffic", 1);
      reg_read(DROPPED, value, 0, 0, 1);
      check_dropped_after(value, "read after CLEARING fell", 1);
      lose_due_samples(2);
      status_settle();
      read_counters(dropped, queue_full);
      if (model.dropped_since(window_first) == 0)
        fail("no loss after the clear of DROPPED");
      check_dropped_after(dropped, "clear of DROPPED in traffic", 1);
      if (queue_full < queue_full_before)
        fail($sformatf("QUEUE_FULL fell from %0d to %0d in a clear of DROPPED", queue_full_before, queue_full));
      $display("clear in traffic: DROPPED %0d after the clear, model %0d", dropped,
               model.dropped_since(window_first));

      // clear inside a pulse, with losses before, inside and after the window
      for (int i = 0; i < 2; i++) begin
        @(negedge vif.pclk);
        first = next_edge($realtime + 20.0 + 4.0 * i);
        last = next_edge($realtime + 87.5) + 13;
        bist_pulse(first, int'(last - first + 1));
        reg_write(CLEAR, 32'h1, 0, 0, 1);
        note_window();
        ready = last_ready_time;
        wait_clearing(ready, "clear of DROPPED during losses", 1);
        wait_edge(last + 10);
        status_settle();
        read_counters(dropped, queue_full);
        if (model.dropped_since(first) == model.dropped_since(window_first) ||
            model.dropped_since(window_first) == model.dropped_since(window_last + 1) ||
            model.dropped_since(window_last + 1) == 0)
          fail($sformatf("pulse %0d: the losses did not fall before, inside and after the window", i));
        check_dropped_after(dropped, "clear of DROPPED during losses");
        $display("clear during losses: DROPPED %0d, window %0d to %0d, %0d before it", dropped,
                 model.dropped_since(window_last + 1), model.dropped_since(window_first),
                 model.dropped_since(first) - model.dropped_since(window_first));
      end

      // past the end of the plan every loss is a pair that finds its write queue full, and no sample lost is
      // ever due
      wait_edge(s + 125 * (DELAY + plan_samples(plan)) / 16 + 100);
      if (model.dropped_since(window_last + 1) == 0)
        fail("the plan ended before the pulses");
      loss_run(300);
      status_settle();
      read_counters(dropped_before, queue_full_before);
      if (queue_full_before == 0 || dropped_before <= dropped)
        fail($sformatf("write queues overflowed with DROPPED %0d and QUEUE_FULL %0d", dropped_before,
                       queue_full_before));

      // clear held by a stopped clk_core
      @(negedge vif.clk_core);
      vif.core_clock_stop = 1;
      reg_write(CLEAR, 32'h2);
      reg_read(STATUS, status, 0, 0, 1);
      if (status[3] !== 1'b1)
        fail($sformatf("STATUS %h with a clear held by a stopped clock", status));
      reg_write(CLEAR, 32'h1, 1);
      reg_write(CLEAR, 32'h3, 1);
      reg_write(CLEAR, 32'hFFFF_FFFD, 1);
      reg_write(CLEAR, 32'h0);
      reg_write(CLEAR, 32'hFFFF_FFFC);
      reg_check(CLEAR, 32'h0);
      wait_pclk(40);
      reg_read(STATUS, status);
      if (status[3] !== 1'b1)
        fail($sformatf("STATUS %h after 40 pclk cycles with a clear held by a stopped clock", status));
      vif.core_clock_stop = 0;
      wait_clearing($realtime, "clear held by a stopped clock", 0, 64);
      reg_check(QUEUE_FULL, 32'h0, 0, 1);
      status_settle();
      reg_check(QUEUE_FULL, 32'h0);
      reg_check(DROPPED, dropped_before);

      // second CLEAR at once
      loss_run(200);
      status_settle();
      read_counters(dropped_before, queue_full_before);
      if (queue_full_before == 0)
        fail("no write queue was full before the second CLEAR");
      reg_write(CLEAR, 32'h1);
      ready = last_ready_time;
      reg_write(CLEAR, 32'h2, 1, 0, 1);
      reg_write(CLEAR, 32'h3, 1, 0, 1);
      wait_clearing(ready, "clear with a second CLEAR refused");
      reg_check(DROPPED, 32'h0, 0, 1);
      status_settle();
      reg_check(DROPPED, 32'h0);
      reg_check(QUEUE_FULL, queue_full_before);

      // clear of QUEUE_FULL while queues stay full
      bist_hold_start(first);
      wait_core(200);
      reg_write(CLEAR, 32'h2);
      note_window();
      wait_clearing(last_ready_time, "clear of QUEUE_FULL while queues are full", 1);
      wait_core(60);
      bist_hold_end(last);
      wait_core(60);
      status_settle();
      read_counters(dropped, queue_full);
      check_queue_full_after(queue_full, first + 1, last + 1, "clear of QUEUE_FULL while queues are full");
      if (longint'(dropped) < 2 * pairs_lost(first + 1, last + 1, 0))
        fail($sformatf("DROPPED %0d, with %0d pairs surely lost and not cleared", dropped,
                       pairs_lost(first + 1, last + 1, 0)));

      // both counters while queues overflow, in a memory test
      memory.forget();
      checks = bist_checks;
      bist_hold_start(first);
      wait_core(120);
      for (int a = 0; a < 16; a++) begin
        request = '{en: 1, bank: 3'(a % BANKS), men: 1, wen: 1, ren: 0, addr: 8'(a), din: pattern(a, a, 7),
                    bm: '1};
        bist_queue.push_back(request);
      end
      reg_write(CLEAR, 32'h3);
      note_window();
      for (int a = 0; a < 16; a++) begin
        request = '{en: 1, bank: 3'(a % BANKS), men: 1, wen: a[0], ren: 1, addr: 8'(a), din: pattern(a, a, 8),
                    bm: 64'hFFFF_0000_FFFF_0000};
        bist_queue.push_back(request);
      end
      wait_clearing(last_ready_time, "clear of both while queues overflow", 1);
      wait_bist_idle();
      wait_core(40);
      bist_hold_end(last);
      wait_core(60);
      status_settle();
      read_counters(dropped, queue_full);
      check_queue_full_after(queue_full, first + 1, last + 1, "clear of both while queues overflow");
      check_dropped_block(dropped, first + 1, last + 1, "clear of both while queues overflow");
      if (bist_checks - checks != 16)
        fail($sformatf("%0d memory-test reads checked during the clear, expected 16", bist_checks - checks));
      memory.forget();
      $display("clear of both while queues overflow: DROPPED %0d, QUEUE_FULL %0d", dropped, queue_full);

      // both counters with no loss near them
      if (dropped == 0 || queue_full == 0)
        fail("a counter is 0 before the clear of both");
      reg_write(CLEAR, 32'h3);
      wait_clearing(last_ready_time, "clear of both without losses", 1);
      reg_check(DROPPED, 32'h0, 0, 1);
      reg_check(QUEUE_FULL, 32'h0);
      status_settle();
      reg_check(DROPPED, 32'h0);
      reg_check(QUEUE_FULL, 32'h0);

      // clears at saturation
      bist_hold_start(first);
      wait_core(66000);
      read_counters(dropped, queue_full);
      if (dropped != 32'hFFFF || queue_full != 32'hFFFF)
        fail($sformatf("DROPPED %0d and QUEUE_FULL %0d after 66,000 cycles of blocked writes", dropped,
                       queue_full));
      reg_write(CLEAR, 32'h2);
      note_window();
      wait_clearing(last_ready_time, "clear of QUEUE_FULL at saturation", 1);
      wait_core(100);
      bist_hold_end(last);
      wait_core(60);
      status_settle();
      read_counters(dropped, queue_full);
      if (dropped != 32'hFFFF)
        fail($sformatf("DROPPED %0d after a clear of QUEUE_FULL alone, expected 65535", dropped));
      check_queue_full_after(queue_full, first + 1, last + 1, "clear of QUEUE_FULL at saturation");
      reg_write(CLEAR, 32'h1);
      note_window();
      wait_clearing(last_ready_time, "clear of DROPPED at saturation", 1);
      reg_check(DROPPED, 32'h0, 0, 1);
      reg_check(QUEUE_FULL, queue_full);
      $display("clear at saturation: QUEUE_FULL restarted at %0d", queue_full);

      // losses after the clear at saturation
      strobe_now();
      s = core_edge;
      wait_edge(s + switch_time + 150);
      lose_due_samples(3);
      status_settle();
      read_counters(dropped, value);
      check_dropped_after(dropped, "losses after the clear at saturation", 1);
      if (dropped == 0)
        fail("no loss after the clear at saturation");
      if (value < queue_full)
        fail($sformatf("QUEUE_FULL fell from %0d to %0d", queue_full, value));
    endtask

    // CLEAR and each reset alone

    // strobe, then a loss run in samples that the slot never reads, and the counters once they are stable. Returns
    // once the beams deliver
    longint slot_end = 0;
    int slot_samples = 0;

    task clear_slot(int run, output logic [31:0] dropped, output logic [31:0] queue_full);
      longint s;
      wait_edge(slot_end);
      strobe_now();
      s = core_edge;
      slot_end = s + 125 * (DELAY + slot_samples) / 16 + 60;
      wait_core(40);
      if (run > 0)
        loss_run(run);
      status_settle();
      read_counters(dropped, queue_full);
      if (core_edge > s + 125 * DELAY / 16 + 60)
        fail("slot set up too late");
      wait_edge(s + 125 * DELAY / 16 + 80);
    endtask

    // in a core reset the counters read the last copy taken before it, or 0, the core's own state
    task check_copy_in_reset(logic [31:0] dropped_before, logic [31:0] queue_full_before, string label);
      logic [31:0] dropped;
      logic [31:0] queue_full;
      read_counters(dropped, queue_full);
      if ((dropped != dropped_before && dropped != 0) || (queue_full != queue_full_before && queue_full != 0))
        fail($sformatf("%s: DROPPED %0d and QUEUE_FULL %0d in the core reset, from %0d and %0d", label, dropped,
                       queue_full, dropped_before, queue_full_before));
    endtask

    // the core takes the resent set, and a strobe 64 edges after the release starts the beams again
    task restart_traffic();
      wait_not_busy();
      model.stage(held);
      strobe_not_before(release_edge + 64);
      slot_end = core_edge;
    endtask

    // CLEAR of both counters with rst_core_n falling 1 ns after the pclk edge that raises pready, or after clk_core
    // edge edges from it
    task clear_with_core_reset(int edges, logic [31:0] dropped_before, logic [31:0] queue_full_before, string label);
      logic [31:0] status;
      realtime released;
      fork
        begin
          @(posedge vif.pready);
          if (edges >= 0)
            #(edge_time_of(next_edge($realtime) + edges) - $realtime);
          #1.0;
          vif.rst_core_n = 0;
          core_reset_hold = 1;
          model.reset();
          memory.reset();
        end
      join_none
      reg_write(CLEAR, 32'h3);
      wait (vif.rst_core_n === 1'b0);

      // CLEARING holds while the core is in reset
      for (int i = 0; i < 3; i++) begin
        reg_read(STATUS, status, 0, 0, i > 0);
        if (status[3] !== 1'b1)
          fail($sformatf("%s: STATUS %h in the core reset", label, status));
      end
      wait_pclk(28);
      reg_read(STATUS, status);
      if (status[3] !== 1'b1)
        fail($sformatf("%s: STATUS %h 40 pclk cycles into the core reset", label, status));
      check_copy_in_reset(dropped_before, queue_full_before, label);
      core_reset_hold = 0;
      wait (vif.rst_core_n === 1'b1);
      released = $realtime;
      wait_clearing(released, label);
      status_settle();
      reg_check(DROPPED, 32'h0);
      reg_check(QUEUE_FULL, 32'h0);
    endtask

    // CLEAR of both counters with presetn falling shift ns from the clk_core edge edges after the pclk edge that
    // raises pready, or halfway from that pclk edge to the first clk_core edge if this time comes before it. The
    // clear in flight is applied to both counters or to neither, and always once presetn falls 12 edges after the
    // write completes. The first access after the reset reads a counter, or writes CLEAR when write_first is set
    task clear_with_apb_reset(int edges, realtime shift, bit write_first, logic [31:0] dropped_before,
                              logic [31:0] queue_full_before, inout int applied, inout int kept);
      logic [31:0] status;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      realtime rise;
      realtime fall;
      realtime released;
      longint losses;
      bit must_apply;
      bit error;
      bit both;
      bit neither;
      bit renewed;
      string label;
      string outcome;

      label = $sformatf("presetn %0.1f ns from edge %0d of a clear", shift, edges);
      @(negedge vif.pclk);
      vif.paddr = CLEAR;
      vif.pwrite = 1;
      vif.pwdata = 32'h3;
      vif.psel = 1;
      vif.penable = 0;
      @(negedge vif.pclk);
      vif.penable = 1;
      vif.in_access = 1;
      @(posedge vif.pready);
      rise = $realtime;
      window_first = next_edge(rise);
      window_last = next_edge(rise + 25.0) + 11;
      fall = edge_time_of(window_first + edges) + shift;
      if (fall < rise)
        fall = (rise + edge_time_of(window_first)) / 2.0;
      must_apply = fall > edge_time_of(window_last);
      fork
        begin
          #(fall - $realtime);
          vif.presetn = 0;
        end
        begin
          @(negedge vif.pclk);
          #10;
          if (vif.presetn === 1'b1 && (vif.pready !== 1'b1 || vif.pslverr !== 1'b0))
            fail($sformatf("%s: the write did not complete", label));
          @(negedge vif.pclk);
          vif.in_access = 0;
          vif.psel = 0;
          vif.penable = 0;
          vif.pwrite = 0;
        end
      join
      wait_pclk(3);
      @(negedge vif.pclk);
      vif.presetn = 1;
      released = $realtime;
      working = default_config();
      write_all = 1;

      // first access after the reset
      renewed = 0;
      if (write_first) begin
        apb_write(CLEAR, 32'h3, error, 1, 1);
        renewed = !error;
        if (renewed)
          note_window();
      end else if (edges % 2 == 0) begin
        reg_check(DROPPED, 32'h0, 1, 1);
      end else begin
        reg_check(QUEUE_FULL, 32'h0, 1, 1);
      end

      // losses after the reset show a clear applied twice
      wait_edge(window_last + 1);
      lose_due_samples(1);
      wait_clearing(released, label, 0, 64);
      reg_read(STATUS, status);
      if (status[1:0] !== 2'b00)
        fail($sformatf("%s: STATUS %h after the APB reset", label, status));
      status_settle();
      read_counters(dropped, queue_full);
      losses = model.dropped_since(window_first);
      if (losses == 0 || model.dropped_since(window_last + 1) != losses)
        fail($sformatf("%s: %0d losses after the reset, %0d of them after the window", label, losses,
                       model.dropped_since(window_last + 1)));
      both = dropped == 32'(model.counter_value(losses)) && queue_full == 0;
      neither = dropped == 32'(model.counter_value(dropped_before + losses)) && queue_full == queue_full_before;
      if (renewed) begin
        if (!both)
          fail($sformatf("%s: DROPPED %0d and QUEUE_FULL %0d after a CLEAR in the first access, expected %0d and 0",
                         label, dropped, queue_full, losses));
      end else if (both) begin
        applied++;
      end else if (neither && !must_apply) begin
        kept++;
      end else begin
        fail($sformatf("%s: DROPPED %0d and QUEUE_FULL %0d, from %0d and %0d with %0d losses since", label,
                       dropped, queue_full, dropped_before, queue_full_before, losses));
      end
      if (renewed)
        outcome = "cleared again by CLEAR in the first access";
      else if (both)
        outcome = "applied";
      else if (neither)
        outcome = "not applied";
      else
        outcome = "mixed";
      if (write_first && !renewed)
        outcome = {outcome, ", CLEAR in the first access refused"};
      $display("%s (presetn %0.1f ns after pready rose): %s", label, fall - rise, outcome);
    endtask

    task test_clear_resets();
      beam_config_t settings;
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      symbol_plan_t plan;
      realtime ready;
      longint s;
      int applied;
      int kept;
      bit error;

      watchdog_edges = 140000;
      init();
      beams_start(core_edge + 4, 0);

      // one short symbol per slot. Samples below OFFSET_MAX - 40 are never read
      plan = make_plan(96, 1, 8, 16, 'h0);
      settings = make_config(ALL_BEAMS, plan);
      for (int b = 0; b < BEAMS; b++)
        settings.offset[b] = 9'(OFFSET_MAX - 8 - (b * 5) % 32);
      configure(settings);
      slot_samples = plan_samples(plan);
      strobe_now();
      s = core_edge;
      wait_edge(s + 125 * (DELAY + slot_samples) / 16 + 100);
      loss_run(20000);

      // presetn during a clear, from before the clearing edge to well after it
      applied = 0;
      kept = 0;
      for (int k = 0; k < 24; k++) begin
        clear_slot(k == 0 || queue_full != 0 ? 0 : 200, dropped, queue_full);
        if (dropped == 0 || queue_full == 0)
          fail($sformatf("DROPPED %0d and QUEUE_FULL %0d before the clear", dropped, queue_full));
        if (k < 6)
          clear_with_apb_reset(k / 3, k % 3 == 0 ? -10.0 : k % 3 == 1 ? -1.0 : 0.5, 0, dropped, queue_full, applied,
                               kept);
        else if (k < 22)
          clear_with_apb_reset(k - 4, -2.0, 0, dropped, queue_full, applied, kept);
        else
          clear_with_apb_reset(3 * (k - 21), -2.0, 1, dropped, queue_full, applied, kept);
        status_settle();
        reg_read(QUEUE_FULL, queue_full);
      end
      $display("presetn during a clear: applied %0d times, not applied %0d times", applied, kept);
      if (applied == 0 || kept == 0)
        fail("the APB resets did not fall on both sides of the clearing edge");

      // CLEAR in the first access after presetn
      clear_slot(200, dropped, queue_full);
      @(negedge vif.pclk);
      vif.presetn = 0;
      wait_pclk(3);
      @(negedge vif.pclk);
      vif.presetn = 1;
      working = default_config();
      write_all = 1;
      reg_write(CLEAR, 32'h3, 0, 1, 1);
      note_window();
      wait_clearing(last_ready_time, "CLEAR in the first access after presetn", 1);
      reg_check(DROPPED, 32'h0, 0, 1);
      reg_check(QUEUE_FULL, 32'h0);
      lose_due_samples(2);
      status_settle();
      read_counters(dropped, queue_full);
      check_dropped_after(dropped, "CLEAR in the first access after presetn", 1);
      if (queue_full != 0)
        fail($sformatf("QUEUE_FULL %0d after the clear", queue_full));
      configure(settings);

      // rst_core_n during a clear
      clear_slot(200, dropped, queue_full);
      clear_with_core_reset(-1, dropped, queue_full, "rst_core_n just after the CLEAR write");
      restart_traffic();
      clear_slot(200, dropped, queue_full);
      if (dropped == 0 || queue_full == 0)
        fail("no loss after the core reset");
      clear_with_core_reset(12, dropped, queue_full, "rst_core_n 12 edges after the CLEAR write");
      restart_traffic();

      // CLEAR while rst_core_n is low
      clear_slot(200, dropped, queue_full);
      core_reset_hold = 1;
      wait (vif.rst_core_n === 1'b0);
      wait_pclk(2);
      reg_write(CLEAR, 32'h3);
      reg_read(STATUS, status, 0, 0, 1);
      if (status[3] !== 1'b1)
        fail($sformatf("STATUS %h after CLEAR in the core reset", status));
      wait_pclk(40);
      reg_read(STATUS, status);
      if (status[3] !== 1'b1)
        fail($sformatf("STATUS %h 40 pclk cycles after CLEAR in the core reset", status));
      check_copy_in_reset(dropped, queue_full, "CLEAR in the core reset");
      core_reset_hold = 0;
      wait (vif.rst_core_n === 1'b1);
      wait_clearing($realtime, "CLEAR in the core reset");
      restart_traffic();

      // counter read in the first access after rst_core_n
      clear_slot(200, dropped, queue_full);
      if (dropped == 0 || queue_full == 0)
        fail("no loss before the short core reset");
      core_reset_pulse(4);
      ready = $realtime;
      reg_read(DROPPED, value);
      if (value != dropped && value != 0)
        fail($sformatf("DROPPED %0d in the first access after the core reset, expected %0d or 0", value, dropped));
      reg_read(QUEUE_FULL, value);
      if (value != queue_full && value != 0)
        fail($sformatf("QUEUE_FULL %0d after the core reset, expected %0d or 0", value, queue_full));
      #(32.0 * 25.0 - ($realtime - ready));
      reg_check(DROPPED, 32'h0);
      reg_check(QUEUE_FULL, 32'h0);
      restart_traffic();

      // CLEAR in the first access after rst_core_n
      clear_slot(200, dropped, queue_full);
      core_reset_pulse(4);
      reg_write(CLEAR, 32'h3);
      wait_clearing(last_ready_time, "CLEAR in the first access after the core reset", 1);
      reg_check(DROPPED, 32'h0);
      reg_check(QUEUE_FULL, 32'h0);
      restart_traffic();
      clear_slot(0, dropped, queue_full);
      lose_due_samples(3);
      status_settle();
      read_counters(dropped, queue_full);
      if (model.dropped() == 0 || dropped != 32'(model.dropped()))
        fail($sformatf("DROPPED %0d after the core resets, model %0d", dropped, model.dropped()));
    endtask

    // seeded mix of configurations, strobe spacings and input gaps

    function beam_config_t random_config();
      beam_config_t settings;
      int choice;
      settings.plan = make_plan($urandom_range(160, 16), $urandom_range(16, 1), $urandom_range(40, 0),
                                $urandom_range(64, 0), $urandom_range(16'hFFFF, 0));
      for (int b = 0; b < BEAMS; b++) begin
        settings.enable[b] = ($urandom_range(9) < 8);
        choice = $urandom_range(9);
        if (choice == 0)
          settings.offset[b] = 0;
        else if (choice == 1)
          settings.offset[b] = 9'(OFFSET_MAX);
        else
          settings.offset[b] = 9'($urandom_range(OFFSET_MAX, 0));
      end
      return settings;
    endfunction

    task configure_random();
      beam_config_t settings = random_config();
      configure(settings);
      $display("edge %0d: staged enable %h fft %0d symbols %0d prefixes %0d and %0d long %h", core_edge,
               settings.enable, settings.plan.fft, settings.plan.symbols, settings.plan.cp_short,
               settings.plan.cp_long, settings.plan.long_mask);
    endtask

    task test_random();
      beam_config_t settings;
      logic [31:0] dropped;
      logic [31:0] queue_full;
      longint s;
      int action;

      watchdog_edges = 34000;
      init();
      beams_start(core_edge + 4, 0);
      for (int b = 0; b < BEAMS; b++)
        gap_mode[b] = $urandom_range(3);
      configure_random();
      strobe_now();
      s = core_edge;
      while (core_edge < 20000) begin
        action = $urandom_range(9);
        if (action < 5) begin
          configure_random();
        end else if (action == 5) begin
          configure_random();
          configure_random();
        end else if (action == 6) begin
          configure_random();
          strobe_at_edge(core_edge + $urandom_range(1500, 100));
          configure_random();
        end
        strobe_at_edge(core_edge + $urandom_range(4000, 300));
        s = core_edge;
        $display("edge %0d: strobe", s);
      end
      wait_edge(s + 125 * DELAY / 16 + 800);
      beams_stop();
      wait_core(20);
      check_counters(1, dropped, queue_full);
      if (model.delivered_total < 200)
        fail($sformatf("model delivered only %0d samples", model.delivered_total));
    endtask

    virtual bta_tb_if vif;
    bta_model model;
    bta_model one_cycle;
    bta_memory_model memory;

    function new(virtual bta_tb_if vif);
      this.vif = vif;
      model = new();
      one_cycle = new(0);
      memory = new();
      for (int b = 0; b < BEAMS; b++) begin
        beam_on[b] = 0;
        next_arrival[b] = 0;
        accumulator[b] = 0;
        gap_mode[b] = 0;
        burst_left[b] = 0;
        sample_index[b] = 0;
        window_samples[b] = 0;
      end
    endfunction

    // APB master: inputs change at the falling edge of pclk, outputs are sampled 2.5 ns before the rising edge

    realtime last_ready_time = 0;

    // late allows a longer wait (first access after a reset release); now starts the setup phase at once
    task transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                  output logic [31:0] read_data, output bit error, input bit late = 0, input bit now = 0);
      int waits;
      bit done;
      string kind;

      kind = write ? "write" : "read";
      if (!now)
        @(negedge vif.pclk);
      vif.paddr = address;
      vif.pwrite = write;
      vif.pwdata = write ? data : 32'h0;
      vif.psel = 1;
      vif.penable = 0;
      @(negedge vif.pclk);
      vif.penable = 1;
      vif.in_access = 1;
      waits = 0;
      done = 0;
      while (!done) begin
        #10;
        if (vif.pready === 1'b1) begin
          done = 1;
          read_data = vif.prdata;
          error = vif.pslverr;
          last_ready_time = $realtime + 2.5;
        end else begin
          waits++;
          if (waits > 40) begin
            fail($sformatf("no pready on %s of %h", kind, address));
            done = 1;
            read_data = 'x;
            error = 1;
          end else begin
            @(negedge vif.pclk);
          end
        end
      end
      if (!late && waits != 2)
        fail($sformatf("%0d wait states on %s of %h, not 2", waits, kind, address));
      if (late && waits < 2)
        fail($sformatf("%0d wait states on %s of %h after a reset", waits, kind, address));
      @(negedge vif.pclk);
      vif.in_access = 0;
      vif.psel = 0;
      vif.penable = 0;
      vif.pwrite = 0;
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] data, output bit error, input bit late = 0,
                   input bit now = 0);
      logic [31:0] unused;
      transfer(1, address, data, unused, error, late, now);
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data, output bit error, input bit late = 0,
                  input bit now = 0);
      transfer(0, address, 32'h0, data, error, late, now);
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "offsets": test_offsets();
        "enables": test_enables();
        "plans": test_plans();
        "resets": test_resets();
        "apb": test_apb();
        "bist": test_bist();
        "strobes": test_strobes();
        "strobe_wide": test_strobe_wide();
        "strobe_pair": test_strobe_pair();
        "strobe_reset": test_strobe_reset();
        "strobe_bist": test_strobe_bist();
        "random": test_random();
        "status": test_status();
        "clear": test_clear();
        "clear_resets": test_clear_resets();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    // +then= names further runs, separated by commas, for the same simulation
    task run();
      string more;
      int from;
      run_test();
      if ($value$plusargs("then=%s", more)) begin
        from = 0;
        for (int i = 0; i <= more.len(); i++)
          if (i == more.len() || more[i] == ",") begin
            test_name = more.substr(from, i - 1);
            from = i + 1;
            run_test();
          end
      end
      finish();
    endtask

  endclass

endpackage

`timescale 1ns/1ps

module bta_tb;

  import bta_pkg::BEAMS;
  import bta_pkg::PORTS;
  import bta_model_pkg::*;
  import bta_bench_pkg::*;

  bta_tb_if bus ();

  real period_ns = 8.333;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever begin
      #(period_ns / 2.0);
      if (bus.clk_core || !bus.core_clock_stop)
        bus.clk_core = ~bus.clk_core;
    end
  end

  // pclk phase is unrelated to clk_core
  initial begin
    #3.7;
    forever #12.5 bus.pclk = ~bus.pclk;
  end

  // clk_core inputs, driven at the falling edge
  logic [BEAMS-1:0] beam_valid = '0;
  logic [32*BEAMS-1:0] beam_data = '0;
  logic slot_strobe = 0;
  logic one_cycle_strobe = 0;
  logic bist_en = 0;
  logic [2:0] bist_bank = '0;
  logic bist_men = 0;
  logic bist_wen = 0;
  logic bist_ren = 0;
  logic [7:0] bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;

  logic [3:0] demod_valid;
  logic [3:0] demod_start;
  logic [127:0] demod_data;
  logic [19:0] demod_beam;
  logic [15:0] demod_symbol;
  logic [63:0] bist_dout;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bta dut (
    .clk_core(bus.clk_core),
    .rst_core_n(bus.rst_core_n),
    .pclk(bus.pclk),
    .presetn(bus.presetn),
    .beam_valid(beam_valid),
    .beam_data(beam_data),
    .slot_strobe(slot_strobe),
    .paddr(bus.paddr),
    .psel(bus.psel),
    .penable(bus.penable),
    .pwrite(bus.pwrite),
    .pwdata(bus.pwdata),
    .prdata(bus.prdata),
    .pready(bus.pready),
    .pslverr(bus.pslverr),
    .demod_valid(demod_valid),
    .demod_start(demod_start),
    .demod_data(demod_data),
    .demod_beam(demod_beam),
    .demod_symbol(demod_symbol),
    .bist_en(bist_en),
    .bist_bank(bist_bank),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bta_bench bench;

  // both resets fall before the first clock edge
  initial begin
    #1;
    bus.presetn = 0;
    bus.rst_core_n = 0;
  end

  initial begin
    bench = new(bus);
    bench.period_ns = period_ns;
    void'($value$plusargs("test=%s", bench.test_name));
    void'($value$plusargs("seed=%d", bench.seed));
    void'($urandom(bench.seed));
  end

  // compare the edge that has just passed with the model, then drive the next one
  always @(negedge bus.clk_core) begin
    east_t [PORTS-1:0] expected;
    east_t [PORTS-1:0] one_cycle_expected;
    bit [BEAMS-1:0][31:0] data;
    bist_request_t request;
    longint e;

    bench.core_edge++;
    e = bench.core_edge;
    bench.edge_time[e % 64] = $realtime - period_ns / 2.0;
    if (bus.rst_core_n) begin
      if (bench.high_edges < 3)
        bench.high_edges++;
    end else begin
      bench.high_edges = 0;
    end
    bench.inputs_taken = (bench.high_edges >= 3);
    data = beam_data;
    bench.model.step(bench.inputs_taken, slot_strobe, beam_valid, data, bist_en, expected);
    if (bench.one_cycle_check)
      bench.one_cycle.step(bench.inputs_taken, one_cycle_strobe, beam_valid, data, bist_en, one_cycle_expected);
    bench.memory.step(bench.inputs_taken, bist_en, bist_bank, bist_men, bist_wen, bist_ren, bist_addr, bist_din,
                      bist_bm);
    if (bench.checking) begin
      if (bench.one_cycle_check)
        bench.check_one_cycle(one_cycle_expected, demod_valid, demod_start, demod_data, demod_beam, demod_symbol);
      bench.check_east(expected, demod_valid, demod_start, demod_data, demod_beam, demod_symbol);
      if ($isunknown(bist_dout) || ((bist_dout ^ bench.memory.dout) & bench.memory.dout_known) != '0)
        bench.fail($sformatf("bist_dout %h, expected %h (known bits %h)", bist_dout, bench.memory.dout,
                             bench.memory.dout_known));
      else if (bench.memory.fresh && bench.memory.dout_known == '1)
        bench.bist_checks++;
      if (bench.memory.fresh)
        bench.read_back[bench.memory.dout_bank][bench.memory.dout_address] = bist_dout;
    end

    if (bench.model.strobe_edge) begin
      bench.last_strobe = e;
      for (int b = 0; b < BEAMS; b++) begin
        bench.arrival_edge[b].delete();
        bench.arrival_data[b].delete();
      end
    end
    if (bench.inputs_taken)
      for (int b = 0; b < BEAMS; b++)
        if (beam_valid[b] && bench.last_strobe >= 0) begin
          bench.arrival_edge[b].push_back(e);
          bench.arrival_data[b].push_back(data[b]);
        end
    for (int b = 0; b < BEAMS; b++)
      if (beam_valid[b] && e >= bench.window_start && e < bench.window_end)
        bench.window_samples[b]++;

    if (e > bench.watchdog_edges) begin
      $display("ERROR watchdog at edge %0d", e);
      $display("BENCH FAIL %s: watchdog", bench.test_name);
      $finish;
    end

    // reset, asserted at once and released at a falling edge
    if (bench.core_reset_hold && bus.rst_core_n) begin
      bus.rst_core_n = 0;
      bench.checking = 1;
      bench.model.reset();
      bench.one_cycle.reset();
      bench.memory.reset();
    end else if (!bench.core_reset_hold && !bus.rst_core_n) begin
      bus.rst_core_n = 1;
      bench.release_edge = e + 1;

      // strobe and beam samples at the third edge with rst_core_n high, the first that takes inputs
      if (bench.release_inputs) begin
        bench.release_inputs = 0;
        bench.strobe_at = e + 3;
        bench.next_arrival[0] = e + 3;
        bench.next_arrival[1] = e + 2;
        bench.bist_hold = 0;
      end

      // strobe pin high from an edge counted from the first edge with rst_core_n high
      if (bench.release_strobe >= 0) begin
        bench.strobe_span(e + 1 + bench.release_strobe, bench.release_strobe_width);
        bench.release_strobe = -1;
      end
    end

    slot_strobe = bench.strobe_pin(e + 1, 0);
    one_cycle_strobe = bench.strobe_pin(e + 1, 1);

    for (int b = 0; b < BEAMS; b++) begin
      beam_valid[b] = 0;
      beam_data[32*b +: 32] = bench.sample_value(b + 32, e);
      if (bench.beam_on[b] && bench.next_arrival[b] <= e)
        bench.next_arrival[b] = e + 1;
      if (bench.beam_on[b] && bench.next_arrival[b] == e + 1) begin
        beam_valid[b] = 1;
        beam_data[32*b +: 32] = bench.sample_value(b, bench.sample_index[b]);
        bench.sample_index[b]++;
        bench.next_arrival[b] += bench.gap(b);
      end
    end

    if (!bench.bist_hold && bench.bist_queue.size() > 0) begin
      request = bench.bist_queue.pop_front();
    end else begin
      request = '0;
      request.en = bench.bist_level || bench.bist_at.exists(e + 1);
    end
    bist_en = request.en;
    bist_bank = request.bank;
    bist_men = request.men;
    bist_wen = request.wen;
    bist_ren = request.ren;
    bist_addr = request.addr;
    bist_din = request.din;
    bist_bm = request.bm;
  end

  // outputs fall with the reset itself
  always @(negedge bus.rst_core_n) begin
    #1;
    if (demod_valid !== '0 || demod_start !== '0 || demod_data !== '0 || demod_beam !== '0 ||
        demod_symbol !== '0 || bist_dout !== '0)
      bench.fail("east or memory-test outputs not 0 at once in reset");
  end

  initial begin
    #1;
    bench.run();
  end

  // time limit beside the edge watchdog
  initial begin
    #(3.0e6);
    $display("ERROR watchdog at %t", $realtime);
    $display("BENCH FAIL %s: time limit", bench.test_name);
    $finish;
  end

endmodule

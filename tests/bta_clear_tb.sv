`timescale 1ns/1ps

module bta_clear_tb;

  import bta_pkg::BEAMS;

  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ENABLE = 12'h00C;
  localparam logic [11:0] DROPPED = 12'h020;
  localparam logic [11:0] QUEUE_FULL = 12'h024;
  localparam logic [11:0] CLEAR = 12'h028;

  // the specification's bounds, in clk_core edges and pclk cycles
  localparam int CLEARING_EDGE_BOUND = 12;
  localparam int CLEARING_CYCLES = 32;
  localparam int COPY_CYCLES = 32;

  bta_tb_if bus ();

  string test_name = "clear_stale";
  real period_ns = 8.333;
  int errors = 0;

  // clk_core runs while core_run is set, else stays low and gives core_pulses single edges
  bit core_run = 1;
  int core_pulses = 0;
  longint core_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever begin
      #(period_ns / 2.0);
      if (bus.clk_core) begin
        bus.clk_core = 0;
      end else if (core_run) begin
        bus.clk_core = 1;
      end else if (core_pulses > 0) begin
        core_pulses--;
        bus.clk_core = 1;
      end
    end
  end

  always @(posedge bus.clk_core)
    core_edges++;

  // pclk phase is unrelated to clk_core
  initial begin
    #3.7;
    forever #12.5 bus.pclk = ~bus.pclk;
  end

  // test_mode is static, so each run sets it once
  logic test_mode = 0;

  // clk_core inputs, driven at the falling edge
  logic [BEAMS-1:0] beam_valid = '0;
  logic [32*BEAMS-1:0] beam_data = '0;
  logic slot_strobe = 0;
  logic bist_en = 0;
  bit sources_on = 0;
  bit strobe_pending = 0;
  bit bist_level = 0;

  always @(negedge bus.clk_core) begin
    slot_strobe = strobe_pending;
    strobe_pending = 0;
    for (int b = 0; b < BEAMS; b++) begin
      beam_valid[b] = sources_on && ((core_edges + b) % 8 == 0);
      beam_data[32*b +: 32] = {8'(b), 24'(core_edges)};
    end
    bist_en = bist_level;
  end

  logic [3:0] demod_valid;
  logic [3:0] demod_start;
  logic [127:0] demod_data;
  logic [19:0] demod_beam;
  logic [15:0] demod_symbol;
  logic [63:0] bist_dout;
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
    .bist_bank(3'd0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(8'd0),
    .bist_din(64'd0),
    .bist_bm(64'd0),
    .bist_dout(bist_dout),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // every failure is listed, and the run stops with an error once it ends
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s: %s", test_name, text);
    if (errors >= 50) begin
      $error("%0d failures", errors);
      $finish;
    end
  endfunction

  // waits

  task automatic wait_pclk(int n);
    repeat (n) @(negedge bus.pclk);
  endtask

  task automatic wait_core(int n);
    repeat (n) @(negedge bus.clk_core);
  endtask

  task automatic stop_core();
    core_run = 0;
    wait (bus.clk_core === 1'b0);
  endtask

  task automatic resume_core();
    core_run = 1;
    @(posedge bus.clk_core);
  endtask

  // single clk_core edges while the clock is stopped
  task automatic pulse_core(int n);
    core_pulses = n;
    wait (core_pulses == 0);
    wait (bus.clk_core === 1'b0);
  endtask

  // clk_core stops after the stop_after_ready-th rising edge that follows the pclk edge at which pready rises
  int stop_after_ready = -1;

  always @(posedge bus.pready)
    if (stop_after_ready >= 0) begin
      repeat (stop_after_ready)
        @(posedge bus.clk_core);
      core_run = 0;
      stop_after_ready = -1;
    end

  // APB master: inputs change at the falling edge of pclk, outputs are sampled 2.5 ns before the rising edge.
  // A first access after presetn starts its setup phase at the edge that releases the reset and may wait longer.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, input bit first = 0);
    int waits = 0;
    if (!first)
      @(negedge bus.pclk);
    bus.paddr = address;
    bus.pwrite = write;
    bus.pwdata = write ? data : 32'h0;
    bus.psel = 1;
    bus.penable = 0;
    @(negedge bus.pclk);
    bus.penable = 1;
    bus.in_access = 1;
    forever begin
      #10;
      if (bus.pready === 1'b1)
        break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("no pready on access to %h", address));
        break;
      end
      @(negedge bus.pclk);
    end
    read_data = bus.prdata;
    error = bus.pslverr;
    if (!first && waits != 2)
      fail($sformatf("%0d wait states on access to %h, not 2", waits, address));
    if (first && waits < 2)
      fail($sformatf("%0d wait states on the first access after a reset", waits));
    @(negedge bus.pclk);
    bus.in_access = 0;
    bus.psel = 0;
    bus.penable = 0;
    bus.pwrite = 0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, bit expect_error = 0, bit first = 0);
    logic [31:0] unused;
    bit error;
    transfer(1, address, value, unused, error, first);
    if (error !== expect_error)
      fail($sformatf("write of %h to %h: pslverr %b, expected %b", value, address, error, expect_error));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value, input bit expect_error = 0,
                          input bit first = 0);
    bit error;
    transfer(0, address, 32'h0, value, error, first);
    if (error !== expect_error)
      fail($sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, bit first = 0);
    logic [31:0] value;
    reg_read(address, value, 0, first);
    if (value !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic check_clearing(bit expected, string label);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[3] !== expected)
      fail($sformatf("%s: STATUS %h, CLEARING expected %b", label, status, expected));
  endtask

  task automatic read_counters(output logic [31:0] dropped, output logic [31:0] queue_full);
    reg_read(DROPPED, dropped);
    reg_read(QUEUE_FULL, queue_full);
  endtask

  // polls STATUS from time from until CLEARING reads 0, which must happen within limit pclk cycles
  task automatic wait_clearing(realtime from, string label, int limit = CLEARING_CYCLES);
    logic [31:0] status;
    realtime start;
    forever begin
      start = $realtime;
      reg_read(STATUS, status);
      if (status[3] === 1'b0)
        break;
      if (start > from + 25.0 * limit) begin
        fail($sformatf("%s: CLEARING still 1 %0d pclk cycles later", label, int'((start - from) / 25.0)));
        break;
      end
    end
  endtask

  // resets

  // presetn falls at a falling edge of pclk and rises three cycles later, where the next access may start at once
  task automatic apb_reset_pulse();
    @(negedge bus.pclk);
    bus.presetn = 0;
    wait_pclk(3);
    @(negedge bus.pclk);
    bus.presetn = 1;
  endtask

  // both resets fall and rise twice, so that every asynchronous reset sees an edge whatever the flops start at
  task automatic init();
    #1;
    bus.presetn = 0;
    bus.rst_core_n = 0;
    wait_pclk(4);
    bus.presetn = 1;
    bus.rst_core_n = 1;
    wait_pclk(4);
    bus.presetn = 0;
    bus.rst_core_n = 0;
    wait_pclk(4);
    bus.presetn = 1;
    bus.rst_core_n = 1;
    wait_pclk(COPY_CYCLES + 12);
    reg_check(STATUS, 32'h0);
    reg_check(DROPPED, 32'h0);
    reg_check(QUEUE_FULL, 32'h0);
  endtask

  // losses

  task automatic strobe();
    strobe_pending = 1;
    wait (strobe_pending == 0);
    wait_core(2);
  endtask

  task automatic wait_not_busy(string label);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 40);
    if (status[0] !== 1'b0)
      fail($sformatf("%s: STATUS.BUSY stays 1 after a commit", label));
  endtask

  // every beam enabled, applied by one strobe and its write side started by the next
  task automatic start_write_sides();
    reg_write(ENABLE, 32'(BEAMS'('1)));
    reg_write(COMMIT, 32'h1);
    wait_not_busy("enable");
    wait_core(20);
    strobe();
    wait_core(20);
    strobe();
  endtask

  // Each run starts with a strobe, so no beam reaches its switchover and no sample becomes due. Losses come only
  // from pairs that find their write queue full while bist_en blocks the writes, and end when the sources stop.
  task automatic make_losses(output logic [31:0] dropped, output logic [31:0] queue_full);
    logic [31:0] dropped_again;
    logic [31:0] queue_full_again;
    strobe();
    sources_on = 1;
    wait_core(24);
    bist_level = 1;
    wait_core(160);
    bist_level = 0;
    wait_core(24);
    sources_on = 0;
    wait_core(40);
    wait_pclk(COPY_CYCLES + 8);
    read_counters(dropped, queue_full);
    wait_pclk(COPY_CYCLES + 8);
    read_counters(dropped_again, queue_full_again);
    if (dropped == 0 || queue_full == 0 || dropped_again != dropped || queue_full_again != queue_full)
      fail($sformatf("losses: DROPPED %0d then %0d, QUEUE_FULL %0d then %0d, expected stable and above 0",
                     dropped, dropped_again, queue_full, queue_full_again));
  endtask

  // clear_stale run

  // clk_core stops one edge after a CLEAR, presetn withdraws it and CLEARING reads 0, then rst_core_n returns the
  // core to its defaults. After two more clk_core edges the first access after rst_core_n must find no clear in
  // flight. In test mode, where no reset synchronizer flushes the core's crossing, this is the only sequence that
  // tells whether that crossing forgets a request in the core reset.
  task automatic stale_request_round(bit write_first, string label);
    logic [31:0] status;
    logic [31:0] read_value;
    bit error;
    int errors_before = errors;
    realtime resumed;

    wait_pclk(COPY_CYCLES + 8);
    check_clearing(0, {label, ", before CLEAR"});
    stop_core();
    reg_write(CLEAR, 32'h3);
    check_clearing(1, {label, ", CLEAR written"});
    pulse_core(1);

    apb_reset_pulse();
    reg_read(STATUS, status, 0, 1);
    if (status[3] !== 1'b0)
      fail($sformatf("%s: STATUS %h after presetn, one clk_core edge after CLEAR: case not reached", label,
                     status));
    wait_pclk(4);
    check_clearing(0, {label, ", after presetn"});

    bus.rst_core_n = 0;
    wait_pclk(4);
    bus.rst_core_n = 1;
    wait_pclk(4);
    pulse_core(2);
    wait_pclk(4);

    if (write_first) begin
      transfer(1, CLEAR, 32'h1, read_value, error);
      if (error !== 1'b0)
        fail($sformatf("%s: CLEAR refused in the first access after rst_core_n", label));
      check_clearing(1, {label, ", CLEAR written after rst_core_n"});
    end else begin
      check_clearing(0, {label, ", first access after rst_core_n"});
    end

    resume_core();
    resumed = $realtime;
    wait_clearing(resumed, label);
    wait_pclk(COPY_CYCLES + 8);
    check_clearing(0, label);
    reg_check(DROPPED, 32'h0);
    reg_check(QUEUE_FULL, 32'h0);
    if (errors == errors_before)
      $display("%s: passed", label);
  endtask

  task automatic test_clear_stale();
    init();
    stale_request_round(0, "STATUS read first after rst_core_n, test mode");
    stale_request_round(1, "CLEAR written first after rst_core_n, test mode");

    // a clear with the clock running is untouched by the rounds
    reg_write(CLEAR, 32'h3);
    reg_check(STATUS, 32'h8);
    wait_clearing($realtime, "clear after the rounds");
  endtask

  // clear_first_access run

  // clk_core stops a given number of edges after a CLEAR of QUEUE_FULL, which freezes the core's side of the
  // handshake across two presetn pulses. CLEARING, read first after one pulse, tells whether the core still
  // acknowledges a clear, and a CLEAR of DROPPED written first after the other must then be refused, else accepted.
  task automatic test_clear_first_access();
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] queue_full;
    logic [31:0] dropped_before;
    logic [31:0] queue_full_before;
    logic [31:0] read_value;
    bit acknowledged;
    bit error;
    int refused = 0;
    int accepted = 0;
    realtime resumed;
    string label;
    string outcome;

    init();
    start_write_sides();
    for (int stop = 0; stop <= 20; stop++) begin
      label = $sformatf("clk_core stopped %0d edges after CLEAR", stop);
      make_losses(dropped_before, queue_full_before);

      stop_after_ready = stop;
      reg_write(CLEAR, 32'h2);
      wait (core_run == 0);
      wait (bus.clk_core === 1'b0);
      wait_pclk(2);

      apb_reset_pulse();
      reg_read(STATUS, status, 0, 1);
      acknowledged = status[3];
      if (status[2:0] !== 3'b000)
        fail($sformatf("%s: STATUS %h in the first access after presetn", label, status));

      apb_reset_pulse();
      transfer(1, CLEAR, 32'h1, read_value, error, 1);
      if (error !== acknowledged)
        fail($sformatf("%s: CLEAR in the first access after presetn gave pslverr %b, CLEARING read %b there",
                       label, error, acknowledged));
      if (error)
        refused++;
      else
        accepted++;

      // either way CLEARING is 1 while the clock stays stopped, and the counters read 0 or a copy of the core's
      reg_check(STATUS, 32'h8);
      read_counters(dropped, queue_full);
      if ((dropped != 0 && dropped != dropped_before) || (queue_full != 0 && queue_full != queue_full_before))
        fail($sformatf("%s: DROPPED %0d and QUEUE_FULL %0d after presetn, from %0d and %0d", label, dropped,
                       queue_full, dropped_before, queue_full_before));

      resume_core();
      resumed = $realtime;
      wait_clearing(resumed, label);
      wait_pclk(COPY_CYCLES + 8);
      read_counters(dropped, queue_full);

      // no loss follows either clear, so a counter holds its full count or 0
      if (error && dropped != dropped_before)
        fail($sformatf("%s: DROPPED %0d after a refused CLEAR, expected %0d", label, dropped, dropped_before));
      if (!error && dropped != 0)
        fail($sformatf("%s: DROPPED %0d after CLEAR was accepted in the first access, expected 0", label, dropped));
      if (queue_full != 0 && (queue_full != queue_full_before || stop >= CLEARING_EDGE_BOUND))
        fail($sformatf("%s: QUEUE_FULL %0d after its clear, from %0d", label, queue_full, queue_full_before));
      outcome = error ? "refused" : "accepted";
      $display("%s: CLEARING %b after presetn, CLEAR %s, DROPPED %0d of %0d, QUEUE_FULL %0d of %0d", label,
               acknowledged, outcome, dropped, dropped_before, queue_full, queue_full_before);

      // a new clear of both restarts them from 0
      reg_write(CLEAR, 32'h3);
      wait_clearing($realtime, {label, ", clear of both"});
      read_counters(dropped, queue_full);
      if (dropped != 0 || queue_full != 0)
        fail($sformatf("%s: DROPPED %0d and QUEUE_FULL %0d after a clear of both", label, dropped, queue_full));
    end
    $display("first access after presetn: CLEAR refused %0d times, accepted %0d times", refused, accepted);
    if (refused == 0)
      fail("no stop point kept the core acknowledging a clear across presetn");
    if (accepted == 0)
      fail("every stop point kept the core acknowledging a clear across presetn");
  endtask

  // clear_meet run

  task automatic test_clear_meet();
    logic [31:0] status;
    logic [11:0] aliases [6] = '{12'h029, 12'h02A, 12'h02B, 12'h02C, 12'h0A8, 12'h828};
    realtime released;
    string label;

    init();

    // With clk_core stopped an accepted clear keeps CLEARING at 1, so an address near CLEAR that is refused must
    // leave it at 0
    stop_core();
    foreach (aliases[i]) begin
      reg_write(aliases[i], 32'hFFFF_FFFF, 1);
      reg_read(aliases[i], status, 1);
    end
    reg_check(STATUS, 32'h0);

    // COMMIT and CLEAR are refused only by their own flags
    reg_write(COMMIT, 32'h1);
    reg_check(STATUS, 32'h3);
    reg_write(CLEAR, 32'h3);
    reg_check(STATUS, 32'hB);
    reg_write(COMMIT, 32'h1, 1);
    reg_write(CLEAR, 32'h1, 1);
    reg_write(CLEAR, 32'h0);
    reg_check(STATUS, 32'hB);
    resume_core();
    released = $realtime;
    wait_clearing(released, "commit then clear");
    wait_not_busy("commit then clear");
    wait_pclk(COPY_CYCLES + 8);
    reg_check(STATUS, 32'h6);

    stop_core();
    reg_write(CLEAR, 32'h3);
    reg_check(STATUS, 32'hE);
    reg_write(COMMIT, 32'h1);
    reg_check(STATUS, 32'hF);
    reg_write(CLEAR, 32'h2, 1);
    reg_write(COMMIT, 32'h1, 1);
    resume_core();
    released = $realtime;
    wait_clearing(released, "clear then commit");
    wait_not_busy("clear then commit");
    wait_pclk(COPY_CYCLES + 8);
    reg_check(STATUS, 32'h6);

    // rst_core_n with clk_core stopped while the request is in flight: before the core sees it, in its crossing,
    // and while it acknowledges. CLEARING stays 1 in the reset and falls within 32 pclk cycles of the release.
    for (int edges = 0; edges <= 6; edges++) begin
      label = $sformatf("rst_core_n %0d clk_core edges after CLEAR, clock stopped", edges);
      stop_core();
      reg_write(CLEAR, 32'h3);
      pulse_core(edges);
      bus.rst_core_n = 0;
      reg_read(STATUS, status);
      if (status[3] !== 1'b1)
        fail($sformatf("%s: STATUS %h in the core reset", label, status));
      wait_pclk(COPY_CYCLES + 8);
      reg_read(STATUS, status);
      if (status[3] !== 1'b1)
        fail($sformatf("%s: STATUS %h 40 pclk cycles into the core reset", label, status));
      bus.rst_core_n = 1;
      released = $realtime;
      resume_core();
      wait_clearing(released, label);
      wait_pclk(COPY_CYCLES + 8);
      reg_check(DROPPED, 32'h0);
      reg_check(QUEUE_FULL, 32'h0);
    end

    // the sequence of the test-mode run, in functional mode: the core reset's synchronizer takes two clk_core edges
    // before the core leaves reset, so a core that takes inputs again has seen the request withdrawn
    stale_request_round(0, "STATUS read first after rst_core_n, functional mode");
    stale_request_round(1, "CLEAR written first after rst_core_n, functional mode");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "clear_stale";
    test_mode = (test_name == "clear_stale");
    case (test_name)
      "clear_stale": test_clear_stale();
      "clear_first_access": test_clear_first_access();
      "clear_meet": test_clear_meet();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (bus.protocol_errors != 0)
      fail($sformatf("%0d APB protocol errors", bus.protocol_errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("%0d failures", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e6);
    fail("time limit");
    $error("%0d failures", errors);
    $finish;
  end

endmodule

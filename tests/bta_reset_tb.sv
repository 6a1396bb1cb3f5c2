`timescale 1ns/1ps

module bta_reset_tb;

  import bta_pkg::BEAMS;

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
  localparam logic [11:0] OFFSET_BASE = 12'h100;

  // sizes from the plan
  localparam int PORTS = 4;
  localparam int SLOTS = (BEAMS + PORTS - 1) / PORTS;
  localparam int DELAY = 2 * (2048 / BEAMS) - 4;

  // the specification's bounds, in clk_core edges and pclk cycles
  localparam int TAKE_EDGES = 12;
  localparam int BUSY_CYCLES = 32;
  localparam int COPY_CYCLES = 32;
  localparam int RESEND_EDGES = 48;
  localparam real PCLK_NS = 25.0;

  // the sources give each beam a sample every 8 clk_core edges
  localparam int SPACING = 8;

  // loops that hold accesses or messages run to this bound, set at run time, so that the simulator keeps one copy
  // of their body
  int beam_count;

  // a guard against a handshake that never returns to rest, where the specification gives no bound
  localparam int HANG_CYCLES = 400;

  bta_tb_if bus ();

  string test_name = "reset_commit";
  real period_ns = 8.333;
  int seed = 1;
  int errors = 0;

  // clk_core runs while core_run is set, else stays low
  bit core_run = 1;
  longint core_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever begin
      #(period_ns / 2.0);
      if (bus.clk_core)
        bus.clk_core = 0;
      else if (core_run)
        bus.clk_core = 1;
    end
  end

  always @(posedge bus.clk_core)
    core_edges++;

  // pclk phase is unrelated to clk_core
  initial begin
    #3.7;
    forever #(PCLK_NS / 2.0) bus.pclk = ~bus.pclk;
  end

  // clk_core inputs, driven at the falling edge
  logic [BEAMS-1:0] beam_valid = '0;
  logic [32*BEAMS-1:0] beam_data = '0;
  logic slot_strobe = 0;
  logic bist_en = 0;
  bit sources_on = 0;
  bit strobe_pending = 0;
  bit bist_level = 0;

  // each sample carries its beam and the clk_core edge count at which it was driven
  longint strobe_stamp = 0;
  longint first_stamp [BEAMS];

  // deliveries after each beam's switchover at the last strobe
  int after_switch [BEAMS];
  int start_count [BEAMS];
  int start_number [BEAMS][2];
  int start_symbol [BEAMS][2];
  bit watching = 0;

  always @(negedge bus.clk_core) begin
    slot_strobe = strobe_pending;
    if (strobe_pending) begin
      strobe_stamp = core_edges;
      for (int b = 0; b < BEAMS; b++) begin
        first_stamp[b] = strobe_stamp + (SPACING - (strobe_stamp + b) % SPACING) % SPACING;
        after_switch[b] = 0;
        start_count[b] = 0;
      end
      watching = 1;
    end
    strobe_pending = 0;
    for (int b = 0; b < BEAMS; b++) begin
      beam_valid[b] = sources_on && ((core_edges + b) % SPACING == 0);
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
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // every failure is listed, and the run stops with an error once it ends
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s: %s", test_name, text);
  endfunction

  always @(errors)
    if (errors >= 50) begin
      $error("%0d failures", errors);
      $finish;
    end

  // east outputs

  bit core_reset_seen = 0;
  bit east_reset_reported = 0;

  always @(posedge bus.clk_core)
    core_reset_seen = !bus.rst_core_n;

  // the switchover sample D of beam b is driven at stamp first_stamp[b] + 8D, and a sample due at its arrival
  // leaves at least 9 edges after it is taken, while the last sample due before it leaves within 6 edges of that
  task automatic note_delivery(int port);
    int beam;
    logic [31:0] data;
    logic [23:0] age;
    beam = int'(demod_beam[5*port +: 5]);
    data = demod_data[32*port +: 32];
    if (beam >= BEAMS || beam / SLOTS != port) begin
      fail($sformatf("port %0d delivered beam %0d", port, beam));
      return;
    end
    if (core_edges < first_stamp[beam] + SPACING * DELAY + 10)
      return;
    if (int'(data[31:24]) != beam)
      fail($sformatf("port %0d delivered data %h tagged beam %0d", port, data, beam));
    after_switch[beam]++;
    if (demod_start[port]) begin
      age = data[23:0] - 24'(first_stamp[beam]);
      if (age % SPACING != 0)
        fail($sformatf("beam %0d start carries data %h, not a sample of that beam", beam, data));
      if (start_count[beam] < 2) begin
        start_number[beam][start_count[beam]] = int'(age) / SPACING;
        start_symbol[beam][start_count[beam]] = int'(demod_symbol[4*port +: 4]);
      end
      start_count[beam]++;
    end
  endtask

  always @(negedge bus.clk_core) begin
    if (core_reset_seen && !bus.rst_core_n && !east_reset_reported &&
        (demod_valid != 0 || demod_start != 0 || demod_data != 0 || demod_beam != 0 || demod_symbol != 0)) begin
      east_reset_reported = 1;
      fail("east outputs not 0 in the core reset");
    end
    if (watching)
      for (int p = 0; p < PORTS; p++)
        if (demod_valid[p] === 1'b1)
          note_delivery(p);
  end

  // waits

  task automatic wait_pclk(int n);
    repeat (n) @(negedge bus.pclk);
  endtask

  task automatic wait_core(int n);
    repeat (n) @(negedge bus.clk_core);
  endtask

  task automatic wait_until(realtime target);
    if ($realtime < target)
      #(target - $realtime);
  endtask

  // the next access starts its setup phase at the first falling pclk edge at least n - 1 cycles after from
  task automatic after_cycles(realtime from, int n);
    wait_until(from + PCLK_NS * (n - 1));
  endtask

  function automatic int cycles_since(realtime from);
    return int'(($realtime - from) / PCLK_NS);
  endfunction

  task automatic stop_core();
    core_run = 0;
    wait (bus.clk_core === 1'b0);
  endtask

  task automatic resume_core();
    core_run = 1;
    @(posedge bus.clk_core);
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
  // the access itself runs in one process, so that the simulator keeps a single copy of it
  bit access_go = 0;
  bit access_done = 0;
  bit access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  bit access_first;
  logic [31:0] access_read;
  bit access_error;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, input bit first = 0);
    access_write = write;
    access_address = address;
    access_data = data;
    access_first = first;
    access_go = 1;
    wait (access_done);
    access_done = 0;
    read_data = access_read;
    error = access_error;
  endtask

  initial forever begin
    int waits;
    wait (access_go);
    access_go = 0;
    waits = 0;
    if (!access_first)
      @(negedge bus.pclk);
    bus.paddr = access_address;
    bus.pwrite = access_write;
    bus.pwdata = access_write ? access_data : 32'h0;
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
        fail($sformatf("no pready on access to %h", access_address));
        break;
      end
      @(negedge bus.pclk);
    end
    access_read = bus.prdata;
    access_error = bus.pslverr;
    if (!access_first && waits != 2)
      fail($sformatf("%0d wait states on access to %h, not 2", waits, access_address));
    if (access_first && waits < 2)
      fail($sformatf("%0d wait states on the first access after a reset", waits));
    @(negedge bus.pclk);
    bus.in_access = 0;
    bus.psel = 0;
    bus.penable = 0;
    bus.pwrite = 0;
    access_done = 1;
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] value, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    transfer(1, address, value, unused, error);
    if (error !== expect_error)
      fail($sformatf("write of %h to %h: pslverr %b, expected %b", value, address, error, expect_error));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value, input bit first = 0);
    bit error;
    transfer(0, address, 32'h0, value, error, first);
    if (error !== 1'b0)
      fail($sformatf("read of %h: pslverr 1", address));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: read of %h gave %h, expected %h", label, address, value, expected));
  endtask

  // polls STATUS from time from until BUSY reads 0, which must happen within limit pclk cycles
  task automatic wait_not_busy(realtime from, int limit, string label);
    logic [31:0] status;
    realtime start;
    forever begin
      start = $realtime;
      reg_read(STATUS, status);
      if (status[0] === 1'b0)
        break;
      if (start > from + PCLK_NS * limit) begin
        fail($sformatf("%s: BUSY still 1 %0d pclk cycles later", label, cycles_since(from)));
        break;
      end
    end
  endtask

  // polls STATUS from time from until it reads expected, which must happen within limit pclk cycles
  task automatic wait_status(logic [31:0] expected, realtime from, int limit, string label);
    logic [31:0] status;
    realtime start;
    forever begin
      start = $realtime;
      reg_read(STATUS, status);
      if (status === expected)
        break;
      if (start > from + PCLK_NS * limit) begin
        fail($sformatf("%s: STATUS %h %0d pclk cycles later, expected %h", label, status, cycles_since(from),
                       expected));
        break;
      end
    end
  endtask

  // Polls a counter, or STATUS.STAGED, until it shows the core's value. Before the copy it may read stale, the
  // only other value that the case allows, and a read that starts 32 pclk cycles after from must show the copy.
  task automatic wait_copy(logic [11:0] address, logic [31:0] value, logic [31:0] stale, realtime from,
                           string label, bit first = 0);
    logic [31:0] read_value;
    realtime start;
    string name;
    if (address == STATUS)
      name = "STATUS.STAGED";
    else if (address == DROPPED)
      name = "DROPPED";
    else
      name = "QUEUE_FULL";
    forever begin
      start = $realtime;
      reg_read(address, read_value, first);
      if (address == STATUS)
        read_value = 32'(read_value[2]);
      if (read_value === value)
        break;
      if (read_value !== stale) begin
        fail($sformatf("%s: %s %0d, expected %0d or %0d", label, name, read_value, stale, value));
        break;
      end
      if (start > from + PCLK_NS * COPY_CYCLES) begin
        fail($sformatf("%s: %s still %0d %0d pclk cycles after the release, expected %0d", label, name,
                       read_value, cycles_since(from), value));
        break;
      end
      first = 0;
    end
  endtask

  // resets

  // both resets fall and rise twice, so that every asynchronous reset sees an edge whatever the flops start at
  task automatic init();
    logic [31:0] info;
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
    reg_check(STATUS, 32'h0, "after both resets");
    reg_check(DROPPED, 32'h0, "after both resets");
    reg_check(QUEUE_FULL, 32'h0, "after both resets");
    reg_read(INFO, info);
    if (info !== {16'(DELAY), 8'(SLOTS), 8'(BEAMS)})
      fail($sformatf("INFO %h, expected D %0d, K %0d and %0d beams", info, DELAY, SLOTS, BEAMS));
  endtask

  // presetn falls delay ns after a falling pclk edge and rises at the falling edge width cycles later, where the
  // first access may start at once
  task automatic apb_reset_pulse(real delay, int width);
    @(negedge bus.pclk);
    #(delay);
    bus.presetn = 0;
    wait_pclk(width);
    bus.presetn = 1;
  endtask

  // rst_core_n rises at time at, which the accesses before must leave free
  task automatic release_core(realtime at);
    if ($realtime > at + 0.001)
      fail($sformatf("core reset released %.1f ns late", $realtime - at));
    wait_until(at);
    bus.rst_core_n = 1;
    east_reset_reported = 0;
  endtask

  task automatic strobe();
    strobe_pending = 1;
    wait (strobe_pending == 0);
    wait_core(2);
  endtask

  // configuration sets

  typedef struct packed {
    logic [BEAMS-1:0] enable;
    logic [11:0] fft;
    logic [4:0] symbols;
    logic [9:0] cp_short;
    logic [9:0] cp_long;
    logic [15:0] long_mask;
    logic [BEAMS-1:0][8:0] offset;
  } configuration_t;

  function automatic configuration_t defaults();
    configuration_t settings;
    settings.enable = '0;
    settings.fft = 12'd1024;
    settings.symbols = 5'd14;
    settings.cp_short = 10'd72;
    settings.cp_long = 10'd80;
    settings.long_mask = 16'h0081;
    settings.offset = '0;
    return settings;
  endfunction

  // short symbols, so that each beam shows two start flags soon after its switchover, and offsets that differ from
  // one index to the next
  function automatic configuration_t make_configuration(int index, logic [BEAMS-1:0] enable);
    configuration_t settings;
    settings.enable = enable;
    settings.fft = 12'(48 + 16 * (index % 4));
    settings.symbols = 5'd3;
    settings.cp_short = 10'(8 + index % 5);
    settings.cp_long = 10'(14 + index % 7);
    settings.long_mask = 16'h0001;
    for (int b = 0; b < BEAMS; b++)
      settings.offset[b] = 9'((3 + 5 * b + 7 * index) % 61);
    return settings;
  endfunction

  // two beams out of every three, a different pair for each phase
  function automatic logic [BEAMS-1:0] beam_mask(int phase);
    logic [BEAMS-1:0] mask;
    for (int b = 0; b < BEAMS; b++)
      mask[b] = (b + phase) % 3 != 0;
    return mask;
  endfunction

  function automatic int prefix(configuration_t settings, int symbol);
    return settings.long_mask[symbol] ? int'(settings.cp_long) : int'(settings.cp_short);
  endfunction

  // sample numbers of the first two start flags of beam b after its switchover
  function automatic int first_start(configuration_t settings, int b);
    return int'(settings.offset[b]) + prefix(settings, 0);
  endfunction

  function automatic int second_start(configuration_t settings, int b);
    return first_start(settings, b) + int'(settings.fft) + prefix(settings, 1);
  endfunction

  task automatic write_configuration(configuration_t settings);
    reg_write(ENABLE, 32'(settings.enable));
    reg_write(PLAN_FFT, 32'(settings.fft));
    reg_write(PLAN_SYMBOLS, 32'(settings.symbols));
    reg_write(PLAN_CP, {6'd0, settings.cp_long, 6'd0, settings.cp_short});
    reg_write(PLAN_LONG, 32'(settings.long_mask));
    for (int b = 0; b < beam_count; b++)
      reg_write(OFFSET_BASE + 12'(4 * b), 32'(settings.offset[b]));
  endtask

  // which set the last strobe applied, told by the beams that deliver after their switchover and by the sample
  // numbers of their first two start flags, which give the offset, both prefixes and the data length
  function automatic bit delivered_as(configuration_t settings, output string text);
    logic [BEAMS-1:0] seen;
    int wrong = 0;
    text = "";
    for (int b = 0; b < BEAMS; b++)
      seen[b] = after_switch[b] != 0;
    for (int b = 0; b < beam_count; b++) begin
      if (settings.enable[b]) begin
        if (start_count[b] < 2 || start_number[b][0] != first_start(settings, b) ||
            start_number[b][1] != second_start(settings, b) || start_symbol[b][0] != 0 || start_symbol[b][1] != 1) begin
          if (wrong == 0)
            text = $sformatf("beam %0d gave %0d start flags, the first at samples %0d and %0d, expected %0d and %0d",
                             b, start_count[b], start_count[b] > 0 ? start_number[b][0] : -1,
                             start_count[b] > 1 ? start_number[b][1] : -1, first_start(settings, b),
                             second_start(settings, b));
          wrong++;
        end
      end else if (after_switch[b] != 0) begin
        if (wrong == 0)
          text = $sformatf("beam %0d, disabled in the set, delivered %0d samples", b, after_switch[b]);
        wrong++;
      end
    end
    if (wrong != 0)
      text = $sformatf("beams delivering %h, expected %h; %0d beams differ, %s", seen, settings.enable, wrong, text);
    return wrong == 0;
  endfunction

  // waits until each beam enabled in timing has passed its second start flag after the last strobe
  task automatic watch_window(configuration_t timing);
    longint last = 0;
    for (int b = 0; b < BEAMS; b++)
      if (first_stamp[b] > last)
        last = first_stamp[b];
    last += SPACING * (DELAY + prefix(timing, 0) + timing.fft + prefix(timing, 1) + 4) + 40;
    while (core_edges < last)
      @(negedge bus.clk_core);
  endtask

  task automatic expect_applied(configuration_t settings, configuration_t timing, string label);
    string text;
    watch_window(timing);
    if (!delivered_as(settings, text))
      fail($sformatf("%s: the strobe did not apply the expected set: %s", label, text));
  endtask

  // Losses of due samples: every beam runs with settings from the last strobe, and memory test blocks the reads
  // for 64 edges once each beam has passed its switchover and first prefix. The losses end with bist_en.
  task automatic lose_due_samples(configuration_t settings, output logic [31:0] dropped,
                                  output logic [31:0] queue_full, input string label);
    logic [31:0] dropped_again;
    logic [31:0] queue_full_again;
    longint from = 0;
    for (int b = 0; b < BEAMS; b++)
      if (first_stamp[b] > from)
        from = first_stamp[b];
    from += SPACING * (DELAY + prefix(settings, 0) + 8);
    while (core_edges < from)
      @(negedge bus.clk_core);
    bist_level = 1;
    wait_core(64);
    bist_level = 0;
    wait_core(64);
    wait_pclk(COPY_CYCLES + 8);
    reg_read(DROPPED, dropped);
    reg_read(QUEUE_FULL, queue_full);
    wait_pclk(COPY_CYCLES + 8);
    reg_read(DROPPED, dropped_again);
    reg_read(QUEUE_FULL, queue_full_again);
    if (dropped == 0 || dropped_again != dropped || queue_full_again != queue_full)
      fail($sformatf("%s: DROPPED %0d then %0d, QUEUE_FULL %0d then %0d, expected stable and DROPPED above 0",
                     label, dropped, dropped_again, queue_full, queue_full_again));
  endtask

  // reset_commit run

  // A commit written while rst_core_n is low, with the working registers written before the reset or from about
  // 10 pclk cycles into it. The old set was taken and staged before the reset, and STATUS must show no transfer in
  // flight until the commit. After release BUSY falls and the strobe right after it applies the new set.
  task automatic commit_in_reset(string label, bit held, bit write_in_reset, int commit_at, real phase,
                                 configuration_t old_set, configuration_t new_set);
    int points [11] = '{1, 3, 5, 8, 13, 20, 30, 60, 120, 240, 320};
    int read_at;
    int start_at;
    logic [31:0] quiet;
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    realtime asserted;
    realtime released;
    int errors_before = errors;

    quiet = held ? 32'h6 : 32'h0;
    if (held) begin
      write_configuration(old_set);
      reg_write(COMMIT, 32'h1);
      wait_status(32'h6, $realtime, BUSY_CYCLES + COPY_CYCLES, {label, ", old set staged before the reset"});
    end
    if (!write_in_reset)
      write_configuration(new_set);
    reg_check(STATUS, quiet, {label, ", before the reset"});

    @(negedge bus.pclk);
    #(phase);
    bus.rst_core_n = 0;
    asserted = $realtime;
    released = asserted + 1500 * period_ns;
    start_at = write_in_reset ? 10 : commit_at;

    foreach (points[i]) begin
      after_cycles(asserted, points[i]);
      if ($realtime + PCLK_NS * 5 > asserted + PCLK_NS * (start_at - 1))
        break;
      read_at = cycles_since(asserted) + 1;
      reg_read(STATUS, status);
      if (status !== quiet)
        fail($sformatf("%s: STATUS %h %0d pclk cycles into the core reset, before any commit in it, expected %h",
                       label, status, read_at, quiet));
    end

    if (write_in_reset) begin
      after_cycles(asserted, start_at);
      write_configuration(new_set);
      read_at = cycles_since(asserted) + 1;
      reg_read(STATUS, status);
      if (status !== quiet)
        fail($sformatf("%s: STATUS %h %0d pclk cycles into the core reset, new set written, expected %h", label,
                       status, read_at, quiet));
    end else begin
      after_cycles(asserted, commit_at);
    end

    read_at = cycles_since(asserted) + 1;
    transfer(1, COMMIT, 32'h1, unused, error);
    if (error !== 1'b0)
      fail($sformatf("%s: COMMIT in the core reset refused with pslverr, %0d pclk cycles in", label, read_at));

    // BUSY and HELD set, STAGED as copied before the reset
    while ($realtime + PCLK_NS * 6 < released) begin
      read_at = cycles_since(asserted) + 1;
      reg_read(STATUS, status);
      if (status !== (quiet | 32'h3))
        fail($sformatf("%s: STATUS %h %0d pclk cycles into the core reset, after the commit in it, expected %h",
                       label, status, read_at, quiet | 32'h3));
      if ($realtime + PCLK_NS * 60 < released)
        wait_until($realtime + PCLK_NS * 60);
    end

    release_core(released);
    wait_not_busy(released, BUSY_CYCLES, {label, ", after the release"});
    strobe();
    expect_applied(new_set, new_set, label);
    wait_pclk(COPY_CYCLES + 8);
    reg_check(STATUS, 32'h2, {label, ", after the strobe"});
    if (errors == errors_before)
      $display("%s: passed", label);
  endtask

  task automatic test_reset_commit();
    init();
    sources_on = 1;

    // nothing committed since presetn
    commit_in_reset("HELD 0, set written from 10 pclk cycles into the reset", 0, 1, 0, 3.1,
                    defaults(), make_configuration(1, beam_mask(0)));

    commit_in_reset("HELD 1, set written from 10 pclk cycles into the reset", 1, 1, 0, 9.6,
                    make_configuration(2, ~beam_mask(1)), make_configuration(3, beam_mask(1)));
    commit_in_reset("HELD 1, commit 3 pclk cycles into the reset", 1, 0, 3, 17.2,
                    make_configuration(4, ~beam_mask(2)), make_configuration(5, beam_mask(2)));
    commit_in_reset("HELD 1, commit 40 pclk cycles into the reset", 1, 0, 40, 22.9,
                    make_configuration(6, ~beam_mask(0)), make_configuration(7, beam_mask(0)));

    // 1,000 clk_core cycles of the 1,500
    commit_in_reset("HELD 1, commit 333 pclk cycles into the reset", 1, 0, 333, 0.4,
                    make_configuration(8, ~beam_mask(1)), make_configuration(9, beam_mask(1)));
  endtask

  // reset_status run

  // Input A: each round loses due samples until DROPPED holds still, then pulls rst_core_n low at a random point
  // (+seed) of 10 pclk cycles, which covers every phase of the status handshake, and reads the counters 3 pclk
  // cycles in. After the release the counters count from 0.
  task automatic status_counters_in_reset();
    configuration_t traffic = make_configuration(11, '1);
    logic [31:0] dropped;
    logic [31:0] queue_full;
    logic [31:0] value;
    realtime asserted;
    realtime released;
    real delay;
    string label;
    int errors_before;

    write_configuration(traffic);
    reg_write(COMMIT, 32'h1);
    wait_not_busy($realtime, BUSY_CYCLES, "traffic set");
    for (int round = 0; round < 12; round++) begin
      errors_before = errors;
      strobe();
      lose_due_samples(traffic, dropped, queue_full, $sformatf("round %0d", round));

      @(negedge bus.pclk);
      delay = real'($urandom_range(0, 249_999)) / 1000.0;
      label = $sformatf("round %0d, core reset %.3f ns after a falling pclk edge", round, delay);
      #(delay);
      bus.rst_core_n = 0;
      asserted = $realtime;
      released = asserted + 200 * period_ns;
      after_cycles(asserted, 3);
      reg_read(DROPPED, value);
      if (value !== dropped)
        fail($sformatf("%s: DROPPED %0d three pclk cycles into the core reset, expected %0d from before it", label,
                       value, dropped));
      reg_read(QUEUE_FULL, value);
      if (value !== queue_full)
        fail($sformatf("%s: QUEUE_FULL %0d in the core reset, expected %0d from before it", label, value,
                       queue_full));
      reg_read(STATUS, value);
      if (value[2:1] !== 2'b01)
        fail($sformatf("%s: STATUS %h in the core reset, expected HELD 1 and STAGED 0 from before it", label, value));

      release_core(released);
      wait_copy(DROPPED, 32'h0, dropped, released, {label, ", after the release"});
      wait_copy(QUEUE_FULL, 32'h0, queue_full, released, {label, ", after the release"});

      // the resent set, taken within 48 edges of the release, is applied by a strobe 64 edges after it or later
      wait_not_busy(released, BUSY_CYCLES, {label, ", resend after the release"});
      wait_until(released + 64 * period_ns);
      $display("%s: DROPPED %0d, QUEUE_FULL %0d before the reset", label, dropped, queue_full);
      if (errors == errors_before)
        $display("%s: passed", label);
    end
    strobe();
    expect_applied(traffic, traffic, "after the last round");
  endtask

  // Input B: a staged set and no strobe, so that STATUS reads 06. rst_core_n falls 1 to 26 ns after such a read
  // ends, and STATUS is read 1 to 8 pclk cycles into the reset. After the release the core takes the resent set,
  // and STAGED reads 1 again.
  task automatic status_staged_in_reset();
    configuration_t staged = make_configuration(12, beam_mask(2));
    logic [31:0] status;
    realtime asserted;
    realtime released;
    int delay;
    int read_at;
    string label;

    write_configuration(staged);
    reg_write(COMMIT, 32'h1);
    released = $realtime;
    for (int round = 0; round < 30; round++) begin
      delay = 1 + (7 * round) % 26;
      read_at = 1 + round % 8;
      label = $sformatf("round %0d, core reset %0d ns after a read of 06, STATUS read %0d pclk cycles in", round, delay,
                        read_at);

      // The resend is taken within 48 edges of the release, and every copy that arrives 32 pclk cycles later shows
      // it. Until then a read of 06 may still show the copy from before the last reset. The read then starts 0 to
      // 9 cycles later, to meet the status handshake at each of its phases.
      wait_until(released + RESEND_EDGES * period_ns + PCLK_NS * (COPY_CYCLES + (3 * round) % 10));
      wait_status(32'h6, released, int'(RESEND_EDGES * period_ns / PCLK_NS) + COPY_CYCLES + 10,
                  {label, ", before the reset"});
      #(delay);
      bus.rst_core_n = 0;
      asserted = $realtime;
      after_cycles(asserted, read_at);
      reg_read(STATUS, status);
      if (status[2:1] !== 2'b11)
        fail($sformatf("%s: STATUS %h in the core reset, STAGED expected 1 from the copy before the reset", label,
                       status));
      released = asserted + 200 * period_ns;
      release_core(released);
    end
    wait_until(released + RESEND_EDGES * period_ns + PCLK_NS * COPY_CYCLES);
    wait_status(32'h6, released, int'(RESEND_EDGES * period_ns / PCLK_NS) + COPY_CYCLES + 1, "after the last round");
    strobe();
    expect_applied(staged, staged, "staged set after the last round");
  endtask

  task automatic test_reset_status();
    init();
    sources_on = 1;
    status_counters_in_reset();
    status_staged_in_reset();
  endtask

  // reset_apb run

  // Unlike CLEAR, COMMIT in the first access after presetn has no row of its own in the interface, which also
  // leaves open whether BUSY shows a transfer that the core took before presetn and when it falls then. The
  // rounds hold COMMIT to the general rules: pslverr only while BUSY reads 1, BUSY falls within 32 pclk cycles of
  // an accepted commit, and the strobe after that applies it. Otherwise BUSY need only fall.
  logic [31:0] lost_before;
  logic [31:0] full_before;
  configuration_t applied;
  int accepted_count = 0;
  int refused_count = 0;

  // A commit that the core has taken, then presetn for 1 to 3 pclk cycles at a swept point, either after the
  // 12 edges in which the core takes the set or after a read that shows the copy of STAGED that it caused. The
  // first access after presetn reads DROPPED, QUEUE_FULL or STATUS, which give 0 but for BUSY, or writes COMMIT,
  // which sends the default working registers unless BUSY refuses it.
  task automatic apb_reset_round(int round);
    configuration_t next = make_configuration(20 + round, beam_mask(round));
    bit after_copy = round % 2;
    int first_access = (round / 2) % 4;
    int width = 1 + round % 3;
    real delay = 1.0 + real'((37 * round) % 200);
    realtime ready;
    realtime reference;
    realtime released;
    logic [31:0] value;
    logic [31:0] unused;
    bit error = 1;
    bit accepted;
    string anchor;
    string outcome;
    string label;
    int errors_before = errors;

    anchor = after_copy ? string'("the copy of STAGED") : string'("the take");
    label = $sformatf("round %0d, presetn for %0d cycles %.0f ns after %s", round, width, delay, anchor);
    write_configuration(next);
    reg_write(COMMIT, 32'h1);
    ready = $realtime - PCLK_NS / 2.0;
    if (after_copy) begin
      wait_copy(STATUS, 32'h1, 32'h0, ready, {label, ", before presetn"});
      reference = $realtime;
    end else begin
      reference = ready + TAKE_EDGES * period_ns;
    end

    wait_until(reference + delay);
    bus.presetn = 0;
    wait_pclk(width);
    bus.presetn = 1;
    released = $realtime;

    case (first_access)
      0: begin
        reg_read(DROPPED, value, 1);
        if (value !== 32'h0)
          fail($sformatf("%s: DROPPED %0d in the first access after presetn, expected 0", label, value));
      end
      1: begin
        reg_read(QUEUE_FULL, value, 1);
        if (value !== 32'h0)
          fail($sformatf("%s: QUEUE_FULL %0d in the first access after presetn, expected 0", label, value));
      end
      2: begin
        reg_read(STATUS, value, 1);
        if (value[2:1] !== 2'b00)
          fail($sformatf("%s: STATUS %h in the first access after presetn, expected HELD 0 and STAGED 0", label,
                         value));
      end
      default: begin
        transfer(1, COMMIT, 32'h1, unused, error, 1);
        ready = $realtime - PCLK_NS / 2.0;
      end
    endcase
    accepted = error === 1'b0;
    if (first_access == 3) begin
      if (accepted)
        accepted_count++;
      else
        refused_count++;
    end

    wait_copy(DROPPED, lost_before, 32'h0, released, {label, ", DROPPED after presetn"});
    wait_copy(QUEUE_FULL, full_before, 32'h0, released, {label, ", QUEUE_FULL after presetn"});
    wait_copy(STATUS, 32'h1, 32'h0, released, {label, ", STAGED after presetn"});
    reg_read(STATUS, value);
    if (value[1] !== accepted)
      fail($sformatf("%s: STATUS %h after presetn, HELD expected %b", label, value, accepted));
    reg_check(ENABLE, 32'h0, {label, ", working registers after presetn"});

    if (accepted)
      wait_not_busy(ready, BUSY_CYCLES, {label, ", commit in the first access after presetn"});
    else
      wait_not_busy(released, HANG_CYCLES, {label, ", after presetn"});
    strobe();
    if (accepted) begin
      expect_applied(defaults(), next, {label, ", COMMIT accepted in the first access after presetn"});
      applied = defaults();
    end else begin
      expect_applied(next, next, {label, ", set taken before presetn"});
      applied = next;
    end
    wait_pclk(COPY_CYCLES + 8);
    reg_check(STATUS, 32'(accepted) << 1, {label, ", after the strobe"});
    if (first_access != 3)
      outcome = "read 0";
    else if (accepted)
      outcome = "COMMIT accepted";
    else
      outcome = "COMMIT refused";
    if (errors == errors_before)
      $display("%s: first access %s, passed", label, outcome);
  endtask

  // clk_core stops a given number of edges after a commit, which freezes the core's side of the handshake across
  // presetn, so that STATUS.BUSY read after a COMMIT in the first access after presetn shows what that COMMIT met.
  // Below 12 edges the core may not have taken the set, and it is then dropped.
  task automatic apb_reset_stopped(int stop);
    configuration_t next = make_configuration(50 + stop, beam_mask(stop + 1));
    configuration_t previous = applied;
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    string text;
    string label;
    realtime resumed;
    int errors_before = errors;

    label = $sformatf("clk_core stopped %0d edges after COMMIT, presetn for %0d cycles", stop, 1 + stop % 3);
    write_configuration(next);
    stop_after_ready = stop;
    reg_write(COMMIT, 32'h1);
    wait (core_run == 0);
    wait (bus.clk_core === 1'b0);
    wait_pclk(2);

    apb_reset_pulse(2.0 + real'((7 * stop) % 20), 1 + stop % 3);
    transfer(1, COMMIT, 32'h1, unused, error, 1);
    reg_read(STATUS, status);
    if (error === 1'b1 && status[0] !== 1'b1)
      fail($sformatf("%s: COMMIT refused in the first access after presetn while STATUS.BUSY reads 0 (STATUS %h)",
                     label, status));
    if (error === 1'b1 && status[1] !== 1'b0)
      fail($sformatf("%s: STATUS %h after a refused COMMIT, HELD expected 0 after presetn", label, status));
    if (error === 1'b0 && status[1:0] !== 2'b11)
      fail($sformatf("%s: STATUS %h after COMMIT was accepted with clk_core stopped, expected BUSY 1 and HELD 1",
                     label, status));
    if (error === 1'b1)
      refused_count++;
    else
      accepted_count++;

    resume_core();
    resumed = $realtime;
    if (error === 1'b0)
      wait_not_busy(resumed, BUSY_CYCLES, {label, ", commit in the first access after presetn"});
    else
      wait_not_busy(resumed, HANG_CYCLES, {label, ", after presetn"});
    wait_copy(DROPPED, lost_before, 32'h0, resumed, {label, ", DROPPED after presetn"});
    strobe();

    if (error === 1'b0) begin
      expect_applied(defaults(), next, {label, ", COMMIT accepted in the first access after presetn"});
      applied = defaults();
    end else if (stop >= TAKE_EDGES) begin
      expect_applied(next, next, {label, ", COMMIT refused, set taken before presetn"});
      applied = next;
    end else begin
      // the set before presetn may have been taken or dropped
      watch_window(next);
      if (delivered_as(next, text)) begin
        applied = next;
      end else if (!delivered_as(previous, text)) begin
        void'(delivered_as(next, text));
        fail($sformatf("%s, COMMIT refused: the strobe applied neither the set before presetn nor the older one: %s",
                       label, text));
      end
    end
    wait_pclk(COPY_CYCLES + 8);
    reg_check(STATUS, 32'(error === 1'b0) << 1, {label, ", after the strobe"});
    if (errors == errors_before)
      $display("%s: COMMIT %s, passed", label, error ? string'("refused") : string'("accepted"));
  endtask

  task automatic test_reset_apb();
    configuration_t traffic = make_configuration(13, '1);

    init();
    sources_on = 1;
    write_configuration(traffic);
    reg_write(COMMIT, 32'h1);
    wait_not_busy($realtime, BUSY_CYCLES, "traffic set");
    strobe();
    lose_due_samples(traffic, lost_before, full_before, "losses before the rounds");
    applied = traffic;

    for (int round = 0; round < 24; round++)
      apb_reset_round(round);
    for (int stop = 0; stop <= 16; stop++)
      apb_reset_stopped(stop);
    $display("COMMIT in the first access after presetn: accepted %0d times, refused %0d times", accepted_count,
             refused_count);
  endtask

  initial begin
    beam_count = BEAMS;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_commit";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    case (test_name)
      "reset_commit": test_reset_commit();
      "reset_status": test_reset_status();
      "reset_apb": test_reset_apb();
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
    #(20.0e6);
    fail("time limit");
    $error("%0d failures", errors);
    $finish;
  end

endmodule

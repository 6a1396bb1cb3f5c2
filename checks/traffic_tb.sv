`timescale 1ns/1ps

module traffic_tb;

  import bta_pkg::BEAMS;
  import bta_pkg::DELAY;
  import bta_pkg::OFFSET_MAX;

  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ENABLE = 12'h00C;
  localparam logic [11:0] PLAN_FFT = 12'h010;
  localparam logic [11:0] PLAN_SYMBOLS = 12'h014;
  localparam logic [11:0] PLAN_CP = 12'h018;
  localparam logic [11:0] DROPPED = 12'h020;
  localparam logic [11:0] QUEUE_FULL = 12'h024;
  localparam logic [11:0] OFFSET_BASE = 12'h100;

  // run settings
  logic [BEAMS-1:0] enable = '1;
  int offset_step = 29;
  int fft = 1024;
  int symbols = 14;
  int cp_short = 72;
  int cp_long = 80;
  int deliver = 0;
  int edges = 20000;

  // both resets low from the start, so that every output is judged from the first edge
  logic clk_core = 0;
  logic pclk = 0;
  logic rst_core_n = 0;
  logic presetn = 0;

  logic [BEAMS-1:0] beam_valid = '0;
  logic [32*BEAMS-1:0] beam_data = '0;
  logic slot_strobe = 0;
  logic [11:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [3:0] demod_valid;
  logic [3:0] demod_start;
  logic [127:0] demod_data;
  logic [19:0] demod_beam;
  logic [15:0] demod_symbol;
  logic [63:0] bist_dout;
  logic [15:0] scan_out;

  initial begin
    forever #4.1665 clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #12.5 pclk = ~pclk;
  end

  bta dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pclk(pclk),
    .presetn(presetn),
    .beam_valid(beam_valid),
    .beam_data(beam_data),
    .slot_strobe(slot_strobe),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .demod_valid(demod_valid),
    .demod_start(demod_start),
    .demod_data(demod_data),
    .demod_beam(demod_beam),
    .demod_symbol(demod_symbol),
    .bist_en(1'b0),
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

  // unknown outputs, judged between edges
  int core_checks = 0;
  int apb_checks = 0;
  int unknown_control = 0;
  int unknown_data = 0;
  int delivered = 0;
  int edge_count = 0;

  function automatic void unknown(string text);
    if (unknown_control + unknown_data <= 10)
      $display("unknown at %.1f ns: %s", $realtime, text);
  endfunction

  always @(posedge clk_core)
    edge_count++;

  always @(negedge clk_core) begin
    core_checks++;
    if ($isunknown({demod_valid, demod_start, demod_beam, demod_symbol, bist_dout})) begin
      unknown_control++;
      unknown($sformatf("demod_valid %b demod_start %b demod_beam %h demod_symbol %h bist_dout %h", demod_valid,
                        demod_start, demod_beam, demod_symbol, bist_dout));
    end
    for (int p = 0; p < 4; p++) begin
      if (demod_valid[p] === 1'b1) begin
        delivered++;
        if ($isunknown(demod_data[32*p+:32])) begin
          unknown_data++;
          unknown($sformatf("demod_data of port %0d is %h while valid", p, demod_data[32*p+:32]));
        end
      end
    end
  end

  always @(negedge pclk) begin
    apb_checks++;
    if ($isunknown({pready, pslverr, prdata})) begin
      unknown_control++;
      unknown($sformatf("pready %b pslverr %b prdata %h", pready, pslverr, prdata));
    end
  end

  // APB3 transfer; inputs change 1 ns after a rising edge, outputs are read at the falling edge
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk);
    #1;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 16);
    if (pready !== 1'b1) begin
      $display("apb transfer to %h not answered", address);
      $finish;
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      $display("write of %h to %h refused", data, address);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb(1'b0, address, 32'd0, data, error);
  endtask

  // beam traffic at 15.36 Msps: sample k of a beam is due 125k/16 edges after its start
  longint sample_count [BEAMS];
  longint first_edge [BEAMS];
  bit traffic = 0;
  bit strobe_request = 0;

  always @(posedge clk_core) begin
    #1;
    slot_strobe = strobe_request;
    strobe_request = 0;
    for (int b = 0; b < BEAMS; b++) begin
      beam_valid[b] = 0;
      if (traffic && edge_count + 1 == first_edge[b] + (sample_count[b] * 125) / 16) begin
        beam_valid[b] = 1;
        beam_data[32*b+:32] = {5'(b), 27'(sample_count[b])};
        sample_count[b]++;
      end
    end
  end

  initial begin
    logic [31:0] value;
    int polls;

    void'($value$plusargs("enable=%h", enable));
    void'($value$plusargs("offset_step=%d", offset_step));
    void'($value$plusargs("fft=%d", fft));
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("cp_short=%d", cp_short));
    void'($value$plusargs("cp_long=%d", cp_long));
    void'($value$plusargs("deliver=%d", deliver));
    void'($value$plusargs("edges=%d", edges));

    // both resets for a few cycles of the slower clock
    repeat (6) @(posedge pclk);
    #1;
    presetn = 1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1;
    repeat (4) @(posedge pclk);

    register_read(INFO, value);
    if (value[7:0] !== 8'(BEAMS) || value[31:16] !== 16'(DELAY)) begin
      $display("INFO reads %h, expected %0d beams and a delay of %0d", value, BEAMS, DELAY);
      $finish;
    end

    // beams start at unrelated phases before the strobe
    for (int b = 0; b < BEAMS; b++) begin
      sample_count[b] = 0;
      first_edge[b] = edge_count + 20 + 3 * b;
    end
    traffic = 1;

    // configuration
    register_write(ENABLE, 32'(enable));
    register_write(PLAN_FFT, 32'(fft));
    register_write(PLAN_SYMBOLS, 32'(symbols));
    register_write(PLAN_CP, {6'd0, 10'(cp_long), 6'd0, 10'(cp_short)});
    for (int b = 0; b < BEAMS; b++)
      register_write(OFFSET_BASE + 12'(4 * b), 32'((b * offset_step) % (OFFSET_MAX + 1)));
    register_write(COMMIT, 32'd1);
    polls = 0;
    do begin
      register_read(STATUS, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 50);
    if (value[0] !== 1'b0) begin
      $display("STATUS.BUSY stays %b", value[0]);
      $finish;
    end

    @(posedge clk_core);
    strobe_request = 1;
    $display("strobe near edge %0d", edge_count + 1);
  end

  // end of the run
  initial begin
    logic [31:0] dropped;
    logic [31:0] queue_full;

    wait (edge_count >= edges || (deliver > 0 && delivered >= deliver));
    traffic = 0;
    register_read(DROPPED, dropped);
    register_read(QUEUE_FULL, queue_full);
    $display("edges %0d, east samples %0d, dropped %0d, queue full cycles %0d", edge_count, delivered, dropped,
             queue_full);
    $display("unknown control outputs %0d of %0d clk_core and %0d pclk checks, unknown data while valid %0d",
             unknown_control, core_checks, apb_checks, unknown_data);
    if (unknown_control == 0 && unknown_data == 0 && delivered > 0 && delivered >= deliver)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int APB_CHAIN = 15;
  localparam int DEPTH = 1024;
  localparam int WINDOW = 256;
  localparam int CYCLES = DEPTH + WINDOW;

  real period_ns = 40.0;

  logic clk_core = 0;
  logic pclk = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic in_bits [CHAINS][CYCLES];
  logic out_bits [CHAINS][CYCLES];
  int core_cycle = 0;
  int apb_cycle = 0;
  logic [31:0] lfsr [CHAINS];

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // shift clocks of one period, pclk at an unrelated phase
  initial begin
    #(period_ns * 0.3);
    forever #(period_ns / 2.0) pclk = ~pclk;
  end

  bta dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .beam_valid('0),
    .beam_data('0),
    .slot_strobe(1'b0),
    .paddr('0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata('0),
    .prdata(),
    .pready(),
    .pslverr(),
    .demod_valid(),
    .demod_start(),
    .demod_data(),
    .demod_beam(),
    .demod_symbol(),
    .bist_en(1'b0),
    .bist_bank('0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr('0),
    .bist_din('0),
    .bist_bm('0),
    .bist_dout(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a different pseudo-random stream for each chain
  initial begin
    for (int i = 0; i < CHAINS; i++)
      lfsr[i] = 32'h1234_5678 ^ (32'h9e37_79b9 * (i + 1));
  end

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0];
    lfsr[chain] = {lfsr[chain][30:0], feedback};
    return feedback;
  endfunction

  // each falling edge: take scan_out, then drive the bit for the next rising edge
  always @(negedge clk_core) begin
    if (core_cycle < CYCLES) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (i != APB_CHAIN) begin
          out_bits[i][core_cycle] = scan_out[i];
          in_bits[i][core_cycle] = next_bit(i);
          scan_in[i] = in_bits[i][core_cycle];
        end
      end
      core_cycle++;
    end
  end

  always @(negedge pclk) begin
    if (apb_cycle < CYCLES) begin
      out_bits[APB_CHAIN][apb_cycle] = scan_out[APB_CHAIN];
      in_bits[APB_CHAIN][apb_cycle] = next_bit(APB_CHAIN);
      scan_in[APB_CHAIN] = in_bits[APB_CHAIN][apb_cycle];
      apb_cycle++;
    end
  end

  // the bit driven at falling edge n is taken at the next rising edge and leaves a chain of L flops
  // at falling edge n + L
  function automatic bit lag_matches(int chain, int lag);
    for (int j = lag; j < CYCLES; j++)
      if (out_bits[chain][j] !== in_bits[chain][j - lag])
        return 0;
    return 1;
  endfunction

  initial begin
    int length;
    int unknown;
    int failures;

    wait (core_cycle == CYCLES && apb_cycle == CYCLES);
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length = 0;
      for (int lag = 1; lag <= DEPTH && length == 0; lag++)
        if (lag_matches(i, lag))
          length = lag;
      if (length > 0) begin
        $display("chain %0d %s length %0d", i, i == APB_CHAIN ? "pclk" : "clk_core", length);
      end else begin
        unknown = 0;
        for (int j = DEPTH; j < CYCLES; j++)
          if ($isunknown(out_bits[i][j]))
            unknown++;
        $display("chain %0d %s broken: no lag up to %0d repeats the pattern, %0d of the last %0d bits unknown",
                 i, i == APB_CHAIN ? "pclk" : "clk_core", DEPTH, unknown, WINDOW);
        failures++;
      end
    end
    $display("shifted %0d cycles of %0.1f ns", CYCLES, period_ns);
    $display("SCAN %s", failures == 0 ? "SHIFT DONE" : "SHIFT BROKEN");
    $finish;
  end

  initial begin
    #(period_ns * (CYCLES + 100));
    $display("SCAN TIME LIMIT");
    $finish;
  end

endmodule

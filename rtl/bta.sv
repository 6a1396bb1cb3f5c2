module bta
  import bta_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic pclk,
  input  logic presetn,

  // west
  input  logic [BEAMS-1:0] beam_valid,
  input  logic [32*BEAMS-1:0] beam_data,

  // north
  input  logic slot_strobe,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // east
  output logic [3:0] demod_valid,
  output logic [3:0] demod_start,
  output logic [127:0] demod_data,
  output logic [19:0] demod_beam,
  output logic [15:0] demod_symbol,

  // south
  input  logic bist_en,
  input  logic [2:0] bist_bank,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_reset_n;
  logic apb_reset_n;

  logic strobe;
  logic [BEAMS-1:0] sample_valid;
  logic [BEAMS-1:0] arrival;
  logic [BEAMS-1:0][RING_BITS-1:0] ring;
  logic [BEAMS-1:0] write_running;
  logic [BEAMS-1:0] applied_enable;
  logic [BEAMS-1:0] write_stop;
  logic [BEAMS-1:0] head_valid;
  logic [BEAMS-1:0][ADDR_BITS-1:0] head_word;
  logic [BEAMS-1:0][WORD_BITS-1:0] head_data;
  logic [BEAMS-1:0] head_pop;
  logic [BEAMS-1:0] word_lost;
  logic [BEAMS-1:0] queue_full;
  logic [BEAMS-1:0] read_issue;
  logic [BEAMS-1:0][ADDR_BITS-1:0] read_word;
  logic [BEAMS-1:0] due_lost;
  logic [BEAMS-1:0] issue_lost;

  logic [BANKS-1:0] read_valid;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] read_address;
  logic [BANKS-1:0][CANDIDATES-1:0] candidate_valid;
  logic [BANKS-1:0][CANDIDATES-1:0][ADDR_BITS-1:0] candidate_word;
  logic [BANKS-1:0][CANDIDATES-1:0][WORD_BITS-1:0] candidate_data;
  logic [BANKS-1:0][CANDIDATES-1:0] bank_grant;
  logic [BANKS-1:0][WORD_BITS-1:0] bus_data;
  logic [BANKS-1:0][WORD_BITS-1:0] read_data;
  logic [BANKS-1:0][WORD_BITS-1:0] mouth_data;

  logic [PORTS-1:0] issue_valid;
  logic [PORTS-1:0][BANK_BITS-1:0] issue_bank;
  logic [PORTS-1:0] issue_half;
  logic [PORTS-1:0][BEAM_BITS-1:0] issue_beam;
  logic [PORTS-1:0][SYMBOL_BITS-1:0] issue_symbol;
  logic [PORTS-1:0] issue_start;
  logic [PORTS-1:0] word_valid;
  logic [PORTS-1:0] word_half;
  logic [PORTS-1:0][BEAM_BITS-1:0] word_beam;
  logic [PORTS-1:0][SYMBOL_BITS-1:0] word_symbol;
  logic [PORTS-1:0] word_start;
  logic [PORTS-1:0][WORD_BITS-1:0] word_data;

  logic test_block;
  logic test_valid;
  logic [BANK_BITS-1:0] test_bank;
  logic test_write;
  logic test_read;
  logic [BANK_ADDR_BITS-1:0] test_address;
  logic [WORD_BITS-1:0] test_data;
  logic [WORD_BITS-1:0] test_mask;

  logic config_request;
  logic config_acknowledge;
  logic config_resend;
  config_t holding;
  logic staged_valid;
  logic staged_load;
  config_t staged;
  logic apply;
  logic status_request;
  logic status_acknowledge;
  status_t snapshot;
  logic clear_request;
  logic [1:0] clear_select;
  logic clear_acknowledge;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  bta_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  bta_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_in_n(presetn),
    .test_mode(test_mode),
    .reset_out_n(apb_reset_n)
  );

  // beam ingress
  for (genvar b = 0; b < BEAMS; b++) begin : g_ingress
    bta_ingress #(
      .BEAM(b)
    ) u_ingress (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .beam_valid(beam_valid[b]),
      .beam_data(beam_data[32*b+:32]),
      .strobe(strobe),
      .write_running(write_running[b]),
      .staged_load(staged_load),
      .staged_enable(staged.enable[b]),
      .applied_enable(applied_enable[b]),
      .write_stop(write_stop[b]),
      .sample_valid(sample_valid[b]),
      .arrival(arrival[b]),
      .ring(ring[b]),
      .head_valid(head_valid[b]),
      .head_word(head_word[b]),
      .head_data(head_data[b]),
      .head_pop(head_pop[b]),
      .word_lost(word_lost[b]),
      .queue_full(queue_full[b]),
      .read_issue(read_issue[b]),
      .read_word(read_word[b])
    );
  end

  // write grants back to the queues
  for (genvar b = 0; b < BEAMS; b++) begin : g_pop
    localparam int FIRST_BANK = beam_first_bank(b);
    localparam int LAST_BANK = beam_last_bank(b);

    logic [LAST_BANK-FIRST_BANK:0] grants;

    for (genvar k = FIRST_BANK; k <= LAST_BANK; k++) begin : g_grant
      assign grants[k-FIRST_BANK] = bank_grant[k][b-bank_first_beam(k)];
    end

    assign head_pop[b] = |grants;
  end

  // read scheduler
  bta_scheduler u_scheduler (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .slot_strobe(slot_strobe),
    .strobe(strobe),
    .sample_valid(sample_valid),
    .arrival(arrival),
    .ring(ring),
    .write_running(write_running),
    .applied_enable(applied_enable),
    .write_stop(write_stop),
    .staged_valid(staged_valid),
    .staged(staged),
    .apply(apply),
    .test_block(test_block),
    .read_valid(read_valid),
    .read_address(read_address),
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .issue_half(issue_half),
    .issue_beam(issue_beam),
    .issue_symbol(issue_symbol),
    .issue_start(issue_start),
    .due_lost(due_lost),
    .issue_lost(issue_lost),
    .read_issue(read_issue),
    .read_word(read_word)
  );

  // delay-line banks
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    localparam int FIRST = bank_first_beam(k);
    localparam int LAST = bank_last_beam(k);

    for (genvar i = 0; i < CANDIDATES; i++) begin : g_candidate
      if (FIRST + i <= LAST) begin : g_beam
        assign candidate_valid[k][i] = head_valid[FIRST+i];
        assign candidate_word[k][i] = head_word[FIRST+i];
        assign candidate_data[k][i] = head_data[FIRST+i];
      end else begin : g_none
        assign candidate_valid[k][i] = 1'b0;
        assign candidate_word[k][i] = '0;
        assign candidate_data[k][i] = '0;
      end
    end

    bta_bank #(
      .BANK(k)
    ) u_bank (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .read_valid(read_valid[k]),
      .read_address(read_address[k]),
      .write_valid(candidate_valid[k]),
      .write_word(candidate_word[k]),
      .write_data(candidate_data[k]),
      .write_grant(bank_grant[k]),
      .test_block(test_block),
      .test_valid(test_valid),
      .test_bank(test_bank),
      .test_write(test_write),
      .test_read(test_read),
      .test_address(test_address),
      .test_data(test_data),
      .test_mask(test_mask),
      .bus_data(bus_data[k]),
      .facing_data(bus_data[k^1]),
      .read_data(read_data[k]),
      .mouth_data(mouth_data[k])
    );
  end

  // crossbar
  bta_crossbar u_crossbar (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .issue_half(issue_half),
    .issue_beam(issue_beam),
    .issue_symbol(issue_symbol),
    .issue_start(issue_start),
    .mouth_data(mouth_data),
    .word_valid(word_valid),
    .word_half(word_half),
    .word_beam(word_beam),
    .word_symbol(word_symbol),
    .word_start(word_start),
    .word_data(word_data)
  );

  // east ports
  for (genvar p = 0; p < PORTS; p++) begin : g_egress
    bta_egress u_egress (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .word_valid(word_valid[p]),
      .word_half(word_half[p]),
      .word_beam(word_beam[p]),
      .word_symbol(word_symbol[p]),
      .word_start(word_start[p]),
      .word_data(word_data[p]),
      .demod_valid(demod_valid[p]),
      .demod_start(demod_start[p]),
      .demod_data(demod_data[32*p+:32]),
      .demod_beam(demod_beam[5*p+:5]),
      .demod_symbol(demod_symbol[4*p+:4])
    );
  end

  // memory-test access
  bta_bist u_bist (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .bist_bank(bist_bank),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .test_block(test_block),
    .test_valid(test_valid),
    .test_bank(test_bank),
    .test_write(test_write),
    .test_read(test_read),
    .test_address(test_address),
    .test_data(test_data),
    .test_mask(test_mask),
    .read_data(read_data)
  );

  // APB registers and the crossing
  bta_apb u_apb (
    .pclk(pclk),
    .reset_n(apb_reset_n),
    .scan_en(scan_en),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata[DATA_BITS-1:0]),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .request(config_request),
    .holding(holding),
    .acknowledge(config_acknowledge),
    .resend(config_resend),
    .status_request(status_request),
    .snapshot(snapshot),
    .status_acknowledge(status_acknowledge),
    .clear_request(clear_request),
    .clear_select(clear_select),
    .clear_acknowledge(clear_acknowledge)
  );

  bta_config_sync u_config_sync (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .request(config_request),
    .holding(holding),
    .acknowledge(config_acknowledge),
    .resend(config_resend),
    .staged_valid(staged_valid),
    .staged_load(staged_load),
    .staged(staged),
    .apply(apply),
    .due_lost(due_lost),
    .issue_lost(issue_lost),
    .word_lost(word_lost),
    .queue_full(queue_full),
    .status_request(status_request),
    .snapshot(snapshot),
    .status_acknowledge(status_acknowledge),
    .clear_request(clear_request),
    .clear_select(clear_select),
    .clear_acknowledge(clear_acknowledge)
  );

endmodule

module bta_crossbar
  import bta_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // issue register
  input  logic [PORTS-1:0] issue_valid,
  input  logic [PORTS-1:0][BANK_BITS-1:0] issue_bank,
  input  logic [PORTS-1:0] issue_half,
  input  logic [PORTS-1:0][BEAM_BITS-1:0] issue_beam,
  input  logic [PORTS-1:0][SYMBOL_BITS-1:0] issue_symbol,
  input  logic [PORTS-1:0] issue_start,

  // channel mouth registers
  input  logic [BANKS-1:0][WORD_BITS-1:0] mouth_data,

  // crossbar register
  output logic [PORTS-1:0] word_valid,
  output logic [PORTS-1:0] word_half,
  output logic [PORTS-1:0][BEAM_BITS-1:0] word_beam,
  output logic [PORTS-1:0][SYMBOL_BITS-1:0] word_symbol,
  output logic [PORTS-1:0] word_start,
  output logic [PORTS-1:0][WORD_BITS-1:0] word_data
);

  // tags follow the read through macro, read-data and mouth registers
  logic [2:0][PORTS-1:0] valid_stage;
  logic [2:0][PORTS-1:0][BANK_BITS-1:0] bank_stage;
  logic [2:0][PORTS-1:0] half_stage;
  logic [2:0][PORTS-1:0][BEAM_BITS-1:0] beam_stage;
  logic [2:0][PORTS-1:0][SYMBOL_BITS-1:0] symbol_stage;
  logic [2:0][PORTS-1:0] start_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    bank_stage <= {bank_stage[1:0], issue_bank};
    half_stage <= {half_stage[1:0], issue_half};
    beam_stage <= {beam_stage[1:0], issue_beam};
    symbol_stage <= {symbol_stage[1:0], issue_symbol};
    start_stage <= {start_stage[1:0], issue_start};
  end

  // each port selects among the banks that its beams use
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int FIRST = port_first_bank(p);
    localparam int LAST = port_last_bank(p);

    logic [WORD_BITS-1:0] selected;
    logic word_clk;

    always_comb begin
      selected = '0;
      for (int k = FIRST; k <= LAST; k++) begin
        if (bank_stage[2][p] == BANK_BITS'(k)) begin
          selected = mouth_data[k];
        end
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        word_valid[p] <= 1'b0;
      end else begin
        word_valid[p] <= valid_stage[2][p];
      end
    end

    always_ff @(posedge clk) begin
      word_half[p] <= half_stage[2][p];
      word_beam[p] <= beam_stage[2][p];
      word_symbol[p] <= symbol_stage[2][p];
      word_start[p] <= start_stage[2][p];
    end

    bta_clock_gate u_word_gate (
      .clk(clk),
      .enable(valid_stage[2][p]),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data[p] <= selected;
    end
  end

endmodule

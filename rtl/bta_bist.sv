module bta_bist
  import bta_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic scan_en,

  // south pins
  input  logic bist_en,
  input  logic [BANK_BITS-1:0] bist_bank,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [BANK_ADDR_BITS-1:0] bist_addr,
  input  logic [WORD_BITS-1:0] bist_din,
  input  logic [WORD_BITS-1:0] bist_bm,
  output logic [WORD_BITS-1:0] bist_dout,

  // to every bank
  output logic test_block,
  output logic test_valid,
  output logic [BANK_BITS-1:0] test_bank,
  output logic test_write,
  output logic test_read,
  output logic [BANK_ADDR_BITS-1:0] test_address,
  output logic [WORD_BITS-1:0] test_data,
  output logic [WORD_BITS-1:0] test_mask,

  // read-data registers of the banks
  input  logic [BANKS-1:0][WORD_BITS-1:0] read_data
);

  logic request;
  logic request_clk;
  logic read_clk;
  logic [2:0] read_stage;
  logic [1:0][BANK_BITS-1:0] bank_stage;
  logic [WORD_BITS/8-1:0][BANKS-1:0] bist_dout_bank;
  logic [WORD_BITS-1:0][BANKS-1:0] read_bits;

  // macros ignore requests in test mode
  assign request = bist_en & bist_men & ~test_mode;

  // south register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      test_block <= 1'b0;
      test_valid <= 1'b0;
      test_bank <= '0;
      test_write <= 1'b0;
      test_read <= 1'b0;
    end else begin
      test_block <= bist_en;
      test_valid <= request;
      test_bank <= bist_bank;
      test_write <= bist_wen;
      test_read <= bist_ren;
    end
  end

  // request words, clocked only with a request, so idle in functional operation
  bta_clock_gate u_request_gate (
    .clk(clk),
    .enable(request),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    test_address <= bist_addr;
    test_data <= bist_din;
    test_mask <= bist_bm;
  end

  // read return: bank input register, macro, read-data register, then the pin
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_stage <= '0;
      bank_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], test_valid & test_read};
      bank_stage <= {bank_stage[0], test_bank};
    end
  end

  // The last bank stage is held decoded, one copy for each byte of the word, and stands with the multiplexer, so
  // that the select neither crosses the multiplexer's strip nor drives all 64 bits.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_dout_bank <= {(WORD_BITS / 8){BANKS'(1)}};
    end else begin
      bist_dout_bank <= {(WORD_BITS / 8){BANKS'(1) << bank_stage[1]}};
    end
  end

  // each bit of the word from every bank
  always_comb begin
    for (int i = 0; i < WORD_BITS; i++) begin
      for (int k = 0; k < BANKS; k++) begin
        read_bits[i][k] = read_data[k][i];
      end
    end
  end

  // read word at the pins, clocked only when a read returns
  bta_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_stage[2]),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_dout <= '0;
    end else begin
      for (int i = 0; i < WORD_BITS; i++) begin
        bist_dout[i] <= |(bist_dout_bank[i/8] & read_bits[i]);
      end
    end
  end

endmodule

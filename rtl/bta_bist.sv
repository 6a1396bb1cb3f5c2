module bta_bist
  import bta_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,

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
  logic [2:0] read_stage;
  logic [2:0][BANK_BITS-1:0] bank_stage;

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

  always_ff @(posedge clk) begin
    if (request) begin
      test_address <= bist_addr;
      test_data <= bist_din;
      test_mask <= bist_bm;
    end
  end

  // read return: bank input register, macro, read-data register, then the pin
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_stage <= '0;
      bank_stage <= '0;
      bist_dout <= '0;
    end else begin
      read_stage <= {read_stage[1:0], test_valid & test_read};
      bank_stage <= {bank_stage[1:0], test_bank};
      if (read_stage[2]) begin
        bist_dout <= read_data[bank_stage[2]];
      end
    end
  end

endmodule

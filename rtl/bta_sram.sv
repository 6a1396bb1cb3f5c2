module bta_sram
  import bta_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic functional_enable,
  input  logic test_enable,
  input  logic write_enable,
  input  logic read_enable,
  input  logic [BANK_ADDR_BITS-1:0] address,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [WORD_BITS-1:0] test_mask,
  output logic [WORD_BITS-1:0] read_data
);

  logic memory_enable;
  logic [WORD_BITS-1:0] bit_mask;

  // macros stay idle through shift and capture
  assign memory_enable = (functional_enable | test_enable) & ~test_mode;

  // functional writes are whole words
  assign bit_mask = test_mask | {WORD_BITS{~test_enable}};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(bit_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({BANK_ADDR_BITS{1'b0}}),
    .A_BIST_DIN({WORD_BITS{1'b0}}),
    .A_BIST_BM({WORD_BITS{1'b0}})
  );

  // R6: one owner per macro cycle, and idle in test mode
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(functional_enable && test_enable));
      assert (!(test_mode && memory_enable));
    end
  end

endmodule

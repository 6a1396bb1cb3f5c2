module load_rates_port_monitor
  import bta_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic [2:0][PORTS-1:0] valid_stage
);

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    load_rates_monitor #(
      .GROUP("word data"),
      .FLOPS(WORD_BITS)
    ) u_load_rates_word_data (
      .clk(clk),
      .reset_n(reset_n),
      .load(valid_stage[2][p])
    );

    load_rates_monitor #(
      .GROUP("word tags"),
      .FLOPS(2 + BEAM_BITS + SYMBOL_BITS)
    ) u_load_rates_word_tags (
      .clk(clk),
      .reset_n(reset_n),
      .load(1'b1)
    );
  end

endmodule

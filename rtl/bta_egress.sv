module bta_egress
  import bta_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // crossbar register
  input  logic word_valid,
  input  logic word_half,
  input  logic [BEAM_BITS-1:0] word_beam,
  input  logic [SYMBOL_BITS-1:0] word_symbol,
  input  logic word_start,
  input  logic [WORD_BITS-1:0] word_data,

  // east pins
  output logic demod_valid,
  output logic demod_start,
  output logic [SAMPLE_BITS-1:0] demod_data,
  output logic [BEAM_BITS-1:0] demod_beam,
  output logic [SYMBOL_BITS-1:0] demod_symbol
);

  logic port_clk;
  logic unpack_valid;
  logic unpack_start;
  logic [SAMPLE_BITS-1:0] unpack_data;
  logic [BEAM_BITS-1:0] unpack_beam;
  logic [SYMBOL_BITS-1:0] unpack_symbol;

  // runs one edge past the last sample to clear the pins
  bta_clock_gate u_gate (
    .clk(clk),
    .enable(word_valid | unpack_valid | demod_valid),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  // unpack register, zero without a sample
  always_ff @(posedge port_clk or negedge reset_n) begin
    if (!reset_n) begin
      unpack_valid <= 1'b0;
      unpack_start <= 1'b0;
      unpack_data <= '0;
      unpack_beam <= '0;
      unpack_symbol <= '0;
    end else begin
      unpack_valid <= word_valid;
      unpack_start <= word_valid & word_start;
      unpack_data <= {SAMPLE_BITS{word_valid}} & (word_half ? word_data[WORD_BITS-1:SAMPLE_BITS] : word_data[SAMPLE_BITS-1:0]);
      unpack_beam <= {BEAM_BITS{word_valid}} & word_beam;
      unpack_symbol <= {SYMBOL_BITS{word_valid}} & word_symbol;
    end
  end

  // output register at the pin
  always_ff @(posedge port_clk or negedge reset_n) begin
    if (!reset_n) begin
      demod_valid <= 1'b0;
      demod_start <= 1'b0;
      demod_data <= '0;
      demod_beam <= '0;
      demod_symbol <= '0;
    end else begin
      demod_valid <= unpack_valid;
      demod_start <= unpack_start;
      demod_data <= unpack_data;
      demod_beam <= unpack_beam;
      demod_symbol <= unpack_symbol;
    end
  end

endmodule

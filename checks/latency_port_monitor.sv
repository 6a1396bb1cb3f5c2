module latency_port_monitor
  import bta_pkg::BEAMS;
  import bta_pkg::PORTS;
(
  input logic clk,
  input logic [BEAMS-1:0] beam_valid,
  input logic [32*BEAMS-1:0] beam_data,
  input logic slot_strobe,
  input logic [PORTS-1:0] demod_valid,
  input logic [32*PORTS-1:0] demod_data,
  input logic [5*PORTS-1:0] demod_beam
);

  int read_cycles = 7;

  initial begin
    void'($value$plusargs("write_bound=%d", latency_pkg::write_bound));
    void'($value$plusargs("read_cycles=%d", read_cycles));
  end

  always @(posedge clk)
    latency_pkg::core_edge++;

  // between edge n and n + 1: inputs that edge n + 1 takes, outputs that edge n gave
  always @(negedge clk) begin
    if (slot_strobe === 1'b1)
      latency_pkg::note_strobe(latency_pkg::core_edge + 1);
    for (int b = 0; b < BEAMS; b++)
      if (beam_valid[b] === 1'b1)
        latency_pkg::note_sample(b, latency_pkg::core_edge, beam_data[32*b+:32]);
    for (int p = 0; p < PORTS; p++)
      if (demod_valid[p] === 1'b1)
        latency_pkg::note_east(p, latency_pkg::core_edge, demod_data[32*p+:32], int'(demod_beam[5*p+:5]));
  end

  final
    latency_pkg::report(read_cycles);

endmodule

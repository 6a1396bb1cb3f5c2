module latency_bank_monitor #(
  parameter int BANK = 0
) (
  input logic clk,

  // bank input register
  input logic functional_enable,
  input logic write_enable,
  input logic read_enable,
  input logic [7:0] address,

  // macro pins
  input logic macro_enable,
  input logic macro_write,
  input logic macro_read,
  input logic [7:0] macro_address,
  input logic [63:0] macro_data_in,
  input logic [63:0] macro_data_out
);

  bit read_waiting = 0;
  longint issue_edge;
  logic [7:0] read_address;

  // between edge n and n + 1; the macro acts at edge n + 1 on what its pins show now
  always @(negedge clk) begin
    if (read_waiting) begin
      latency_pkg::note_read(BANK, issue_edge, int'(read_address), macro_data_out);
      read_waiting = 0;
    end
    if (macro_enable === 1'b1)
      latency_pkg::note_access(BANK, latency_pkg::core_edge + 1);
    if (macro_enable === 1'b1 && macro_write === 1'b1)
      latency_pkg::note_write(BANK, latency_pkg::core_edge + 1, int'(macro_address), macro_data_in);
    if (functional_enable === 1'b1 && read_enable === 1'b1 && write_enable === 1'b0) begin
      if (macro_enable !== 1'b1 || macro_read !== 1'b1 || macro_address !== address)
        latency_pkg::fault($sformatf("bank %0d: the macro pins do not show the read of the bank input register", BANK));
      read_waiting = 1;
      issue_edge = latency_pkg::core_edge;
      read_address = address;
    end
  end

endmodule

module load_rates_beam_monitor
  import bta_pkg::*;
(
  input logic clk,
  input logic reset_n
);

  localparam int DUE_FLOPS = BANK_BITS + BANK_ADDR_BITS + 1 + SYMBOL_BITS + 1;

  // beam state of the scheduler that holds this monitor
  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic switchover;
    logic counted;
    logic issue;
    logic push_accepted;
    logic [1:0] due_count;

    assign switchover = bta_scheduler.g_beam[b].switchover;
    assign counted = bta_scheduler.g_beam[b].counted;
    assign issue = bta_scheduler.issue[b];
    assign push_accepted = bta_scheduler.g_beam[b].push_accepted;
    assign due_count = bta_scheduler.g_beam[b].due_count;

    load_rates_monitor #(
      .GROUP("position"),
      .FLOPS(SYMBOL_BITS + POSITION_BITS + 1)
    ) u_load_rates_position (
      .clk(clk),
      .reset_n(reset_n),
      .load(switchover | counted)
    );

    load_rates_monitor #(
      .GROUP("pointer"),
      .FLOPS(RING_BITS)
    ) u_load_rates_pointer (
      .clk(clk),
      .reset_n(reset_n),
      .load(switchover | counted)
    );

    load_rates_monitor #(
      .GROUP("due head"),
      .FLOPS(DUE_FLOPS)
    ) u_load_rates_due_head (
      .clk(clk),
      .reset_n(reset_n),
      .load((issue & (due_count == 2'd2)) | (push_accepted & ((due_count == 2'd0) | issue)))
    );

    load_rates_monitor #(
      .GROUP("due tail"),
      .FLOPS(DUE_FLOPS)
    ) u_load_rates_due_tail (
      .clk(clk),
      .reset_n(reset_n),
      .load(push_accepted & (due_count == 2'd1) & ~issue)
    );
  end

endmodule

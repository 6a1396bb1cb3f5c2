module load_rates_monitor #(
  parameter string GROUP = "",
  parameter int FLOPS = 0
) (
  input logic clk,
  input logic reset_n,
  input logic load
);

  longint edges = 0;
  longint cycles = 0;
  longint loads = 0;
  longint first = -1;
  longint last = -1;

  // counts restart with each reset, so that they cover the cycles after the last one
  always @(posedge clk) begin
    edges <= edges + 1;
    if (reset_n !== 1'b1) begin
      cycles <= 0;
      loads <= 0;
      first <= -1;
      last <= -1;
    end else begin
      cycles <= cycles + 1;
      if (load === 1'b1) begin
        loads <= loads + 1;
        if (first < 0)
          first <= cycles;
        last <= cycles;
      end
    end
  end

  final
    $display("load_rates %m group '%s' flops %0d loads %0d cycles %0d edges %0d first %0d last %0d", GROUP, FLOPS,
             loads, cycles, edges, first, last);

endmodule

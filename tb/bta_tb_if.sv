`timescale 1ns/1ps

interface bta_tb_if;

  logic clk_core = 0;
  logic pclk = 0;
  logic rst_core_n = 1;
  logic presetn = 1;

  // clk_core stops low while this is set
  bit core_clock_stop = 0;

  logic [11:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // set by the APB master while it waits in an access phase
  bit in_access = 0;
  bit armed = 0;
  int protocol_errors = 0;
  int edges_since_release = 0;

  function void protocol_fail(string text);
    protocol_errors++;
    if (protocol_errors <= 20)
      $display("ERROR %t apb: %s", $realtime, text);
  endfunction

  // pready, prdata and pslverr, 2.5 ns before each rising edge of pclk
  // outputs are judged once the first reset has acted
  always @(negedge pclk) begin
    #10;
    if (!presetn)
      armed = 1;
    if (!armed) begin
      edges_since_release = 1000;
    end else if (!presetn) begin
      edges_since_release = 0;
      if (pready !== 1'b0 || prdata !== '0 || pslverr !== 1'b0)
        protocol_fail("outputs not 0 in reset");
    end else begin
      if (edges_since_release < 1000)
        edges_since_release++;
      if (edges_since_release <= 2 && pready !== 1'b0)
        protocol_fail("pready high within two edges of the reset release");
      if (pready === 1'b1 && !(psel && penable && in_access))
        protocol_fail("pready high outside an access phase");
      if (pready !== 1'b1 && (prdata !== '0 || pslverr !== 1'b0))
        protocol_fail($sformatf("prdata %h pslverr %b while pready is low", prdata, pslverr));
      if ($isunknown({pready, prdata, pslverr}))
        protocol_fail("unknown output");
    end
  end

endinterface

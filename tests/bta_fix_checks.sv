// registers added by the path fixes of revision C, held against the signals that they stand for
module bta_fix_checks;
  import bta_pkg::*;

  int errors = 0;

  task automatic fault(string text);
    errors++;
    $display("ERROR %t: %s", $realtime, text);
    $error("fix check: %s", text);
  endtask

  // scheduler: each beam's issue flop equals its slot and a nonzero due count
  for (genvar b = 0; b < BEAMS; b++) begin : g_issue
    always @(negedge bta_tb.dut.clk_core) begin
      if (bta_tb.dut.u_scheduler.issue[b] !==
          (bta_tb.dut.u_scheduler.slot[b % SLOTS] & (bta_tb.dut.u_scheduler.g_beam[b].due_count != 2'd0)))
        fault($sformatf("beam %0d: issue %b, slot and due count give otherwise", b,
                        bta_tb.dut.u_scheduler.issue[b]));
    end
  end

  // ingress: a copy of the staged flag in every beam, and a head that loads with two words waiting only at a pop
  for (genvar b = 0; b < BEAMS; b++) begin : g_ingress
    always @(negedge bta_tb.dut.clk_core) begin
      if (bta_tb.dut.g_ingress[b].u_ingress.staged_valid !== bta_tb.dut.u_config_sync.staged_valid)
        fault($sformatf("beam %0d: staged flag copy differs", b));
      if (bta_tb.dut.g_ingress[b].u_ingress.head_load && bta_tb.dut.g_ingress[b].u_ingress.queue_full &&
          !bta_tb.dut.g_ingress[b].u_ingress.head_pop)
        fault($sformatf("beam %0d: head loads from the tail without a pop", b));
    end
  end

  // memory test: the byte copies of the read select are one-hot and equal
  always @(negedge bta_tb.dut.clk_core) begin
    for (int i = 0; i < $size(bta_tb.dut.u_bist.bist_dout_bank); i++) begin
      if (!$onehot(bta_tb.dut.u_bist.bist_dout_bank[i]) ||
          bta_tb.dut.u_bist.bist_dout_bank[i] !== bta_tb.dut.u_bist.bist_dout_bank[0])
        fault($sformatf("read select copy %0d is %b, copy 0 %b", i, bta_tb.dut.u_bist.bist_dout_bank[i],
                        bta_tb.dut.u_bist.bist_dout_bank[0]));
    end
  end
endmodule

bind bta_tb bta_fix_checks u_fix_checks();

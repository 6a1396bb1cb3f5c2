r20: clock gates on the groups that load once per strobe or transfer
======================================================================

A review of the clock gating on the signed-off layout (run s4) found seven register groups of 32 flops or more
that load at most once per slot strobe, commit, status handshake or memory-test request, yet were clocked every
cycle through a hold multiplexer: the staged set and the status snapshot of the configuration crossing, the
configuration in force and the two plan banks of the scheduler, the APB copy of the snapshot, and the memory-test
request words and read word. Each now has a gate of its own (commit ``8d291a6``), with ``scan_en`` as its test
enable and an enable formed from registers or pins of the same clock. The plan lists every gated group.

The change came after RTL freeze and passed what any RTL change passes: the testbench at 12 and 16 beams (10 of 10
runs each, the workload unchanged at 45,131 cycles), ``signoff run --only lock,design,bench,mutants,coverage``
(mutants 100%, 50 caught and 2 proved equivalent, none surviving), and the equivalence of the placed netlist with the
RTL. The outline stays as frozen.

The own clock-gating check (``make check-clock-gating``) counts the flops behind a gate in the final netlist by
tracing each clock pin through the tree to a gate or a clock port. On the layout of run s7:

.. code-block:: text

   unit          flops  gated  share  gates
   ingress        3252   2856  87.8%     12
   banks          1680      0   0.0%      0
   scheduler      1203   1139  94.7%     15
   crossbar        484      0   0.0%      0
   egress          344    344 100.0%      4
   apb             464    379  81.7%      3
   config_sync     283    206  72.8%      2
   bist            219    200  91.3%      2
   rest              4      0   0.0%      0
   total          7933   5124  64.6%     38

The bank and crossbar groups load on any cycle that a sample is written or read, so they keep their hold
multiplexers. On the netlist with every gate taken out, and with the egress gates alone taken out, the check fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (s4, commit a7bc0a6)
     - after (s7)
   * - clock gates
     - 30
     - 38
   * - flops behind a gate
     - 4,434 of 7,933 (55.9%)
     - 5,124 of 7,933 (64.6%)
   * - synthesized cells
     - 37,431
     - 35,616
   * - logic cells (buffers and ties aside)
     - 34,264
     - 33,294
   * - power in the workload, typical corner
     - 56.39 mW
     - 52.36 mW
   * - of which the clock network
     - 14.34 mW
     - 13.70 mW
   * - clock skew over all registers, functional mode
     - 0.174 ns
     - 0.303 ns

The workload power fell by 4.0 mW, of which 0.64 mW is the clock network and most of the rest is the flops and the
hold multiplexers that no longer switch. The skew over all registers rose, since the tree builder balances the new
gated branches against the free ones only coarsely. The port skew stays within its limit (0.048 ns at the port
registers of ``clk_core``, slow corner).

Not measured: the power of the memory test itself, since the workload runs no memory test.

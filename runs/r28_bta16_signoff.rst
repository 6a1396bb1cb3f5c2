r28: sign-off of the 16-beam level
==================================

The layout of ``bta16`` from flow run r27 (``runs/r27_bta16_layout.rst``) was signed off by its own configuration,
``signoff/bta16.toml``, which includes the specification's locked limits of the level, its feed points and the
configuration that both levels share, and adds the die area of its outline as a goal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - s15
     - working tree after ``6624b78``
     - whole ``signoff run signoff/bta16.toml`` on the first layout, 24 minutes
     - SIGNOFF FAIL: mutants, electrical and record failed, 28 checks passed
   * - s16
     - d843986
     - clean checkout, sources to GDS, whole ``signoff run --record``, 26 minutes with the flow
     - SIGNOFF PASS, 30 checks; ``runs/signoff.csv`` gains 18 figures of ``bta16``
   * - s17
     - d843986
     - ``signoff run --release`` on the layout of s16, 9.5 minutes
     - SIGNOFF PASS, 31 checks, record 20 of 20, nothing open

Failures of s15
---------------

Three checks failed in s15, each on a cause of its own.

* mutants: before drawing any mutant, the bench's ``resets`` run failed on the RTL as the mutant step reads it, with
  "east or memory-test outputs not 0 at once in reset". In that netlist the core reset reaches the reset synchronizer
  through the multiplexer of a lost-reset mutant, and the simulator carries a write made on the ``pready`` event
  through that net only at its next timed event. At 16 beams that event fell after the check 1 ns into the reset,
  at 12 beams before it. The bench now lowers the reset 1 ns after ``pready`` rises (commit ``44faf0f``). The check
  itself is unchanged and still fails on an egress pin register whose reset is synchronous.
* electrical: in the shift mode one repair buffer on the scan-enable tree drove 10 pins, over the fanout limit of 8.
  The repair stage now splits such a driver (commit ``d843986``).
* record: the level had no figures in ``runs/signoff.csv`` yet, which s16 wrote.

Figures of s16
--------------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 245 s
   PASS  electrical   19 of 19 items passed, 248 s
   PASS  slack        39 of 39 items passed, 250 s
   PASS  ir           2 of 2 items passed, 441 s
   PASS  clocks       13 of 13 items passed, 500 s
   PASS  lvs          10 of 10 items passed, 507 s
   PASS  drc          3 of 3 items passed, 1466 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bta16: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bta16``, s16
     - ``bta``, s11
   * - setup, functional, slow corner
     - +1.858 ns, ``beam_valid[5]`` to ``g_ingress[5].u_ingress.sample_data[28]``
     - +1.766 ns, ``beam_valid[0]`` to ``g_ingress[0].u_ingress.sample_data[21]``
   * - scan shift, slow corner
     - +2.694 ns, recovery from ``rst_core_n``
     - +2.928 ns, recovery from ``rst_core_n``
   * - hold, fast corner, both modes
     - +0.083 ns, ``u_crossbar.beam_stage[26]`` to the scan input of ``u_scheduler.g_beam[8].position[10]``
     - +0.075 ns
   * - clock skew, port skew ``clk_core`` / ``pclk``, clock slew
     - 0.293 ns, 0.085 / 0.010 ns, 73 ps
     - 0.313 ns, 0.077 / 0.026 ns, 70 ps
   * - IR drop ``VDD`` / ``VSS``
     - 0.271% (3.25 mV) / 0.226% (2.71 mV)
     - 0.266% (3.20 mV) / 0.249%
   * - power in the workload, of which clock
     - 66.19 mW, 16.37 mW
     - 52.26 mW, 13.28 mW
   * - cells, synthesized / logic
     - 39,554 / 37,039
     - 35,616 / 33,294
   * - cell area after the flow
     - 947,295 um2
     - 831,325 um2
   * - die area, goal
     - 3,136,981 um2, at most 3,136,982
     - 2,965,319 um2, at most 2,965,320
   * - wire, vias
     - 4,143,430 um, 395,707
     - 3,755,937 um, 351,773
   * - DRC, LVS
     - 0 markers, match
     - 0 markers, match
   * - workload
     - 45,191 cycles, 128 samples per 1,000 cycles a beam, ratio 1, 0 dropped, 0 cycles full
     - 45,131 cycles, the rest equal
   * - lines, branches, mutants (all / control)
     - 100%, 99.5%, 100% / 95%
     - 100%, 99.5%, 100% / 100%

Equivalence proved 9,366 of 9,366 registers and 270 of 270 outputs equal to the synthesized netlist, with
``scan_en`` held low and 16 of 30,624 compare points resting on 20,000 random cycles.

The one control mutant that survived in s16 (``rtl/bta_ingress.sv`` line 124, ``head_pop`` stuck at 0 in the write
queue's count of beam 15) is caught by the bench of commit ``ea031e3``, whose memory-test run now ends with a
queue hand-over check. That commit followed s16 and s17, so their mutant figures are those of the older bench.

Own checks and views
--------------------

On the layout of s16 in the working tree, the project's own checks passed for ``bta16``: scan shift through the 16
chains (9,366 of 9,366 flops), XCHECK PASS on the RTL and the synthesized netlist, latencies (writes at most 5 cycles
where the bank was free, reads exactly 7), targets (outline, pin edges, every beam inside its band), 68.5% of flops
gated, and the views read back with VIEWS PASS. Each fails on its spoiled inputs, among them beams 0 and 15 swapped,
a pin moved across a band edge, the other level's pin orders and outline, and a view that carries the other level's
cell name.

CI
--

``.ci/run`` on a clean clone of commit ``ea031e3`` with an empty environment and no HOME ran ``make ci`` for both
levels and passed in 8 minutes 13 seconds.

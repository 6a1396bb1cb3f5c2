r30: ECO 1 on both released builds
==================================

ECO 1 adds the ``CLEAR`` register and ``STATUS[3]`` CLEARING as a change on the routed databases of ``bta`` and
``bta16``. The patched RTL (``eco/eco1/rtl.patch``) was synthesized by the released script, and ``flow/eco.tcl``
changed each base level's final database into ``bta_eco1`` and ``bta16_eco1``. The figures below are from the
layouts of commit ``a38df51``, rebuilt from a clean checkout in 138 s for both ECO levels, and from the whole
sign-off runs s20 (``signoff run signoff/bta_eco1.toml --record``) and s21 (the same for ``bta16_eco1``) on them.
The base levels rebuilt in the same checkout give the final DEFs of release 1.2 byte for byte.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - s20
     - a38df51
     - clean checkout, both ECO levels with their bases built in 138 s, ``signoff run signoff/bta_eco1.toml
       --record``, 30 minutes beside s21
     - SIGNOFF OPEN: 30 checks passed, equiv open; 18 figures written to ``runs/signoff.csv``
   * - s21
     - a38df51
     - ``signoff run signoff/bta16_eco1.toml --record`` in the same checkout
     - SIGNOFF OPEN: 30 checks passed, equiv open; 18 figures written
   * - s23
     - a38df51
     - ``signoff run signoff/bta_eco1.toml --release`` on the layout of s20
     - SIGNOFF FAIL: 31 checks passed, record 18 of 18; equiv fails, since the release bar allows nothing open
   * - s22
     - 8367d06
     - clean checkout, ``make -j2 signoff``: all four levels from the sources to GDS, own checks with their spoiled
       inputs, hand-off views read back, the own equivalence run on both ECO levels, whole sign-off of each
     - 58 minutes; final DEFs of ``bta`` and ``bta16`` equal to release 1.2's and those of the ECO levels to s20's
       and s21's; own checks and views pass on all four; own equivalence EQUIVALENT on both ECO levels; SIGNOFF PASS
       ``bta`` and ``bta16`` (31 checks), SIGNOFF OPEN ``bta_eco1`` and ``bta16_eco1`` (31 checks, record 20 of 20,
       equiv open)
   * - s24
     - 67860c6 (tag content but for a README caption)
     - clean checkout, ``make -j2 signoff``, 60 minutes
     - as s22: the same four final DEFs, own checks and views pass, own equivalence EQUIVALENT on both ECO levels,
       SIGNOFF PASS ``bta`` and ``bta16``, SIGNOFF OPEN ``bta_eco1`` and ``bta16_eco1`` (equiv open)
   * - CI
     - a38df51, 8b562d1, 67860c6
     - ``.ci/run`` from an empty checkout without ``HOME``
     - passed in 957 s (beside s20 and s21), 745 s, and 845 s (beside s24)

The first attempt of s22 failed: ``make -j2`` was passed down to each level, whose checks then ran beside their own
spoiled inputs in shared folders. Each level's steps now run one at a time (commit ``8367d06``).

Change
------

.. list-table::
   :header-rows: 1

   * - Item
     - ``bta_eco1``
     - ``bta16_eco1``
   * - patched netlist (synthesized cells, registers)
     - 35,919 cells, 7,943 registers (released netlist 35,616 and 7,933)
     - 39,143 cells, 9,376 registers (released netlist 39,554 and 9,366)
   * - cells added (sign-off's frozen check)
     - 91
     - 91
   * - of which registers, logic gates, delay cells, buffers (clock leaves and the acknowledge), ties
     - 10, 66, 7, 6 (5 and 1), 2
     - 10, 66, 7, 6 (5 and 1), 2
   * - fill cells of the start taken out under the new cells, fill cells put in the gaps
     - 129, 98
     - 121, 89
   * - start cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - nets whose wires were removed and routed again (the change's own count)
     - 166: 91 new nets and 75 whose pins changed
     - 168: 91 new nets and 77 whose pins changed
   * - nets rerouted (sign-off's frozen check)
     - 202
     - 203
   * - new clock leaf buffers
     - 5 (3 on ``pclk``, 2 on ``clk_core``)
     - 5 (3 on ``pclk``, 2 on ``clk_core``)
   * - ``clk_core`` chains before, after
     - 497 (chains 0, 5, 10) or 498; 498 each
     - 590 or 591; 590 or 591 (chains 11, 12 and 13 went from 590 to 591)
   * - ``pclk`` chain before, after
     - 466, 473
     - 514, 521

The logic counts are the script's: the decode of 0x008 and 0x028, the response, the accepted and the refused write,
the multiplexer ahead of ``pslverr`` and the OR ahead of ``prdata[3]``, the next-state logic of the new registers,
the clearing edge with four gates of eight loads each, and 32 gates between the counter bits and their adder or
incrementer. Sign-off's frozen check leaves fill cells out of its counts.

Timing and layout before and after
----------------------------------

Release 1.2 figures are those of sign-off runs s11 (``bta``) and s16 (``bta16``), the ECO figures those of s20 and
s21.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bta``
     - ``bta_eco1``
     - ``bta16``
     - ``bta16_eco1``
   * - setup, functional, slow corner
     - +1.766 ns
     - +1.765 ns
     - +1.858 ns
     - +1.495 ns
   * - setup, scan shift, slow corner
     - +2.928 ns
     - +2.927 ns
     - +2.694 ns
     - +2.693 ns
   * - hold, fast corner, both modes
     - +0.075 ns
     - +0.075 ns
     - +0.083 ns
     - +0.083 ns
   * - clock skew, clock transition
     - 0.313 ns, 70 ps
     - 0.314 ns, 70 ps
     - 0.293 ns, 73 ps
     - 0.293 ns, 73 ps
   * - IR drop, ``VDD`` / ``VSS``
     - 0.266% / 0.249%
     - 0.266% / 0.249%
     - 0.271% / 0.226%
     - 0.271% / 0.226%
   * - power in the workload, of which clock
     - 52.26 mW, 13.28 mW
     - 52.33 mW, 13.31 mW
     - 66.19 mW, 16.37 mW
     - 66.26 mW, 16.41 mW
   * - cell area
     - 831,325 um2
     - 832,862 um2
     - 947,295 um2
     - 948,897 um2
   * - wire length, vias
     - 3,755,937 um, 351,773
     - 3,770,263 um, 352,818
     - 4,143,430 um, 395,707
     - 4,153,198 um, 396,739
   * - DRC, LVS, router violations
     - 0, match, 0
     - 0, match, 0
     - 0, match, 0
     - 0, match, 0
   * - workload (cycles, samples per 1,000 cycles a beam, ratio, dropped, cycles full)
     - 45,131, 128, 1, 0, 0
     - 45,131, 128, 1, 0, 0
     - 45,191, 128, 1, 0, 0
     - 45,191, 128, 1, 0, 0
   * - mutants (all, control), lines, branches
     - 100%, 100%, 100%, 99.5%
     - 96.7%, 100%, 100%, 99.6%
     - 100%, 100%, 100%, 99.5%
     - 96.7%, 100%, 100%, 99.6%

The worst functional setup path of ``bta_eco1`` now runs from the core's request synchronizer through the clearing
edge and the gate on a counter bit into the adder of ``DROPPED`` (+1.765 ns against +1.766 ns for the released
worst path, from a west input). In ``bta16_eco1`` the same path is the worst at +1.495 ns. Hold is unchanged at the
fast corner. The wire length grows by 14,326 um in ``bta_eco1`` and 9,768 um in ``bta16_eco1``, most of it in the
scan connections of the three new core registers, whose chains lie up to 1,229 um away in ``bta``.

What failed on the way
----------------------

* Reset nets. The first script took the reset of a new register from any reset pin of its unit with room, and the
  nets of a tied-off reset (the unreset holding register) count among them after repair had buffered them.
  Equivalence reported six new registers whose resets differ from the netlist. The reset and scan-enable nets are
  now found from a register of the right kind up through buffers and inverters to the tree's root and down again,
  keeping the polarity.
* Antennas. A repair of antennas on the global routes after the incremental route found 315 nets over the ratio and
  sent them to the router, although none of them had been touched, and sign-off's frozen check counted 507 nets
  rerouted. The router's own antenna cure replaces it; a repair follows only where the router leaves a violation.
* Clock leaves. The nearest leaf with room could be a leaf of the macros, higher in the tree, which gave a new core
  register its clock 0.66 ns early in scan shift, or, once only leaves of flops counted, a leaf 1.6 mm away, with a
  clock transition of 482 ps. A register now takes a leaf of flops within 80 um, or a new leaf buffer beside it on
  the parent net of the nearest leaf.
* Hold. The path from ``clear_request`` into the core's first synchronizer stage missed hold by up to 0.08 ns in
  scan shift, where both clocks run at 40 ns, and the scan input of that stage by 0.01 ns. Delay cells were added on
  the synchronizer's input and on both scan neighbours of each new core register.
* Setup. A delay cell placed at the far end of a chain made ``clear_acknowledge`` drive 197 fF and cut setup to
  +0.92 ns in ``bta``. Delay cells now stand beside their drivers, and the acknowledge reaches the APB side through a
  buffer beside its register.
* Equivalence. Sign-off's equivalence check against the patched netlist leaves bits of ``DROPPED`` undecided (4 bits
  in ``bta_eco1``, all 16 in ``bta16_eco1``). The layout keeps the released adder of the counter, while synthesis of
  the patched RTL builds that adder anew. Three forms of the RTL were tried, the gate inline, the gate in a unit of
  its own, and the clear as a multiplexer after the released adder with the clear's sum in a unit of its own. In each
  the synthesized adder shared under a quarter of its structure with the released one. The project's own equivalence
  run proves each final netlist equal to the patched RTL, and sign-off's RTL check passes. The item stands in
  ``signoff/pending`` with a ``tool:`` reason.

Not met or not checked
----------------------

* The router moved the wires of about 35 nets that the change did not touch to make way for the new wires, four
  branch nets of gated clocks among them. Their pins are unchanged. Holding every other net as a fixed wire while the
  touched nets are routed was not tried.
* The clearing edge cannot be seen at the ports. The testbench checks the counts against the stated window of 12
  ``clk_core`` edges, so a clear applied at several edges inside the window would pass it.
* One mutant survives in each ECO level: ``u_config_sync.u_clear_sync.first_stage`` without its reset. With a core
  reset the stage only follows the request, and a port shows the difference only with ``test_mode`` high and
  ``clk_core`` stopped across both resets, so no test was added.
* The refusal of a ``CLEAR`` in the first access after ``presetn`` ends while the core still acknowledges a clear was
  not reached: in every run the core's acknowledge fell within a few edges of the reset.
* The four-state simulation does not write ``CLEAR``, and runs on the patched RTL and netlist, not on the ECO's final
  netlist, whose gate changes are covered by equivalence alone.

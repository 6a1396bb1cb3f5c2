r16: first whole sign-off run
=============================

The layout of r15 was rebuilt from the committed files of commit ``5be9602`` (synthesis to GDS on 8 threads, the
same cells, wire length and slack as r15) and judged by the whole ``signoff run signoff/bta.toml`` (run s2), both
modes, three corners, with extracted parasitics and 5% OCV. The supply feed points were those of
``signoff/bta.power.toml``: where the chip's TopMetal2 stripes, 75.6 um apart per net, cross the block's TopMetal1
stripes, 513 for each net.

27 checks passed and three failed::

    FAIL  crossings    9 of 10 items passed, 106 s
            fail other/rst_core_n: bist_men, bist_din, bist_bm: matches no crossing that an earlier entry has not taken
    FAIL  drc          3 of 4 items passed, 1141 s
            fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
            at (1018.64, 849.42) in bta, (1018.64, 221.94) in bta
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bta: run once with --record, and commit it
    SIGNOFF FAIL bta (not signed off): 27 passed; failed: crossings, drc, record

Causes and fixes:

* ``crossings``: the shift-mode entry for the functional inputs named three memory-test inputs that reach only the
  macro pins and enter no register. They were taken out of the entry, and a rerun of ``crossings`` and
  ``structure`` on the same layout passed (10 of 10 and 7 of 7 items).
* ``drc``: each marker spans the whole macro width, 1.385 um of PWell between the NWell of a mirrored macro, which
  reaches 0.225 um past its pin edge, and the NWell of the first channel row, which reaches 0.39 um below the row.
  The pair pitch is 83 rows, an odd count, so the first channel row is flipped (NWell at its bottom) in channels 0
  and 2 only, and those are the two markers. The pin-edge halo grows from 2.0 to 3.0 um, which leaves
  ``3.0 - 0.225 - 0.39 = 2.385 um`` of PWell against the 1.8 um rule. Every channel keeps its 17 rows, and the
  column moves 1 um down (r17).
* ``record``: the first run that passes writes ``runs/signoff.csv``.

Figures of run s2 that passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - s2
   * - setup slack, func slow / shift slow
     - +1.745 / +0.852 ns
   * - hold slack, func fast / shift fast
     - +0.105 / +0.103 ns
   * - clock arrival at the registers, ``clk_core`` slow / fast
     - 1.591 / 0.659 ns
   * - clock skew, port skew, clock slew
     - 0.197 ns, 0.110 ns, 61 ps
   * - power in the workload, of which clock
     - 56.39 mW, 14.40 mW
   * - static IR drop, worst rail
     - 0.074% (0.89 mV)
   * - logic cells, placed cells, cell area
     - 34,264, 46,168, 841,551 um2
   * - lines, branches, mutants, control mutants
     - 100%, 99.6%, 100%, 100%

Not judged inside the SRAM macros (LVS and DRC take them as black boxes). The equivalence and RTL checks
compared the netlists with ``scan_en`` at 0, and 16 of 26,325 compare points of the RTL check rest on 20,000 random
cycles, not a proof.

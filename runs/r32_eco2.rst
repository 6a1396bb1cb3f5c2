r32: ECO 2 on both builds of revision B
=======================================

ECO 2 makes both builds take ``slot_strobe`` on its rising edge, as a metal-only change of the routed layouts of release
2.0. The patched RTL (``eco/eco2/rtl.patch``) was synthesized by the released script, and the ECO step
(``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_wires.py``, ``flow/eco_final.tcl``) changed each base level's
final database into ``bta_eco2`` and ``bta16_eco2`` with the spare flop and multiplexer of one spare cluster. The layout
figures below are from run s28, the ECO layouts built in the work tree at commit ``2371160``, which the clean run s29
rebuilt byte for byte; the sign-off figures are from s29r, and run s31 (``make -j2 signoff`` under the release bars from
a clean checkout of ``28e1f6a``, the release commit) gave the same layouts and figures on all four levels, except
coverage and mutants, which under the release bars count the locked testbench alone.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - s28
     - 2371160
     - work tree: ``make BLOCK=bta_eco2 final`` and ``BLOCK=bta16_eco2``, about 25 s each, on the base layouts that
       this session built from 46c1a7d (release 2.0); ``eco_timing``, ``eco_held_fails``, ``gds``; sign-off's
       frozen, placement, routing and antenna checks on both
     - held check PASS on both, sign-off frozen 11 of 11, nets_rerouted 5, cells added, removed, moved and resized 0
   * - s28a
     - 2371160
     - ``signoff run signoff/bta_eco2.toml`` on the layout of s28, without ``--record``
     - SIGNOFF FAIL on rebuilt (the feed points were written after the run started) and record (no row yet); the
       other 30 checks pass, DRC and LVS included
   * - s29
     - 6caea4a
     - clean checkout, ``make -j4 signoff SIGNOFF_FLAGS=--record``: all four levels to GDS, the own checks with their
       spoiled inputs, the hand-off views read back, the ECO bench at 12, 16 and 20 beams, the base layouts against
       the digests of release 2.0, the own equivalence run and the spare list's spoiled input on both ECO levels
     - every step before sign-off passed on all four levels in 53 minutes: final DEFs of ``bta`` and ``bta16`` equal
       to release 2.0's, those of the ECO levels equal to s28's, EQUIVALENT on both ECO levels. The four sign-off runs
       side by side then overran the memory; the kernel killed a sign-off process and make ended with error 2, after
       one routing tile of ``bta16`` had timed out at 30 minutes
   * - s29r
     - 6caea4a
     - ``signoff run --record`` on the ECO layouts of s29, the two levels side by side (about 65 minutes beside a CI
       run)
     - SIGNOFF PASS ``bta_eco2`` and ``bta16_eco2``, 31 checks each; 18 figures each written to ``runs/signoff.csv``
   * - s30
     - f85852b (the record committed)
     - ``signoff run --release`` on the same layouts, both levels side by side
     - SIGNOFF PASS ``bta_eco2`` and ``bta16_eco2`` under the release bars, 32 checks each, record 20 of 20, nothing
       open
   * - CI
     - 77c8549
     - ``.ci/run`` from an empty checkout without ``HOME``, beside s29r
     - passed in 2,822 s; the machine was shared with two sign-off runs, so the time alone is not known
   * - s31
     - 28e1f6a
     - clean checkout, ``make -j2 signoff SIGNOFF_FLAGS=--release``: all four levels to GDS, two at a time, the own
       checks with their spoiled inputs, the views read back, the base layouts against the digests of release 2.0,
       the own equivalence run on both ECO levels, the ECO bench at 12, 16 and 20 beams, and sign-off of each level
     - SIGNOFF PASS on all four under the release bars in 132 minutes: ``bta`` and ``bta16`` 31 checks each,
       ``bta_eco2`` and ``bta16_eco2`` 32 each, record 20 of 20 on each, nothing open; final DEFs of ``bta`` and
       ``bta16`` equal to release 2.0's and of the ECO levels to s28's; EQUIVALENT on both ECO levels; the timing,
       power, IR, skew, DRC, LVS and workload figures of the table below as in s29r to the printed digit. Under the
       release bars the extra clear bench does not count, so coverage and mutants are those of the locked testbench
       alone on all four levels: lines 100%, branches 99.5% (214 of 215), mutants 96.7% (29 of 30; the survivor, the
       clear synchronizer's first stage without its reset, is the one that the clear bench catches in s29r), control
       100%. DRC left out the kit's extra rules (release bars, over 10,000 cells)
   * - c31
     - work tree before 01e299a
     - ``.ci/run`` with the parts of ``make ci`` four at a time, beside s31, before the failing ECO bench run was
       added at 12 and 20 beams
     - passed in 978 s
   * - c32
     - 01e299a
     - ``.ci/run`` from a clean clone without ``HOME``, the machine otherwise idle
     - passed in 854 s (14 minutes); the wide-strobe run failed as required at 12, 16 and 20 beams

The verdicts of run s31 (``make -j2 signoff SIGNOFF_FLAGS=--release``), each level's last line, and the ECO levels'
frozen, goals and record checks::

    SIGNOFF PASS bta: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bta16: 31 passed; not applicable: frozen, levels, faults
    PASS  frozen       11 of 11 items passed, 465 s          (bta_eco2)
    PASS  frozen       11 of 11 items passed, 569 s          (bta16_eco2)
    PASS  goals        11 of 11 items passed, 0 s            (bta_eco2)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bta_eco2: 32 passed; not applicable: levels, faults
    PASS  goals        12 of 12 items passed, 0 s            (bta16_eco2, the power goal included)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bta16_eco2: 32 passed; not applicable: levels, faults

Change
------

Both builds use the same cells and nets. The names are those of ``bta``; in ``bta16`` the input buffer is
``input716`` on ``net716`` and the spare flop's output is ``scan_26185``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``bta_eco2``
     - ``bta16_eco2``
   * - strobe pin register
     - ``u_scheduler.strobe$_DFF_PN0_`` (``sg13g2_sdfrbpq_2``)
     - the same
   * - input buffer, a delay cell placed for hold
     - ``input584`` (``sg13g2_dlygate4sd3_1``)
     - ``input716``
   * - nearest spare cluster, flop to register
     - ``spare_25``, 70.3 um
     - ``spare_25``, 99.0 um
   * - spare cells used
     - ``spare_25_flop_0`` (``sg13g2_sdfrbpq_1``), ``spare_25_mux`` (``sg13g2_mux2_1``)
     - the same; 278 spare cells left in each build
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (sign-off figures)
     - 0, 0, 0, 0

.. list-table:: Pins moved (``reports/eco_touched.txt`` of each ECO level)
   :header-rows: 1

   * - Pin
     - Net before
     - Net after
   * - ``spare_25_flop_0/D``
     - ``spare_25_low_1`` (low tie)
     - ``net584`` (input buffer)
   * - ``spare_25_mux/A0``
     - ``spare_25_high_0`` (high tie)
     - ``net584``
   * - ``spare_25_mux/S``
     - ``spare_25_high_0``
     - ``scan_23992`` (spare flop output, which also feeds its scan successor)
   * - ``spare_25_mux/X``
     - none
     - ``u_scheduler.strobe_rise`` (new net)
   * - ``u_scheduler.strobe$_DFF_PN0_/D``
     - ``net584``
     - ``u_scheduler.strobe_rise``

The multiplexer's second data input was already on the cluster's low tie in both builds and did not move. The spare
flop's reset stays on the high tie, its clock on the cluster's clock gate and its scan pins as stitched. The pin
register's output net, its buffer tree and its scan successor are not touched.

Nets rerouted: ``net584``, ``scan_23992``, ``spare_25_low_1``, ``spare_25_high_0`` and ``u_scheduler.strobe_rise``
in ``bta_eco2``; ``net716``, ``scan_26185``, ``spare_25_low_1``, ``spare_25_high_0`` and ``u_scheduler.strobe_rise``
in ``bta16_eco2``. The held check found the other nets' pins and wiring equal to the start's, 35,165 nets in
``bta_eco2`` and 38,626 in ``bta16_eco2``, and every other section of the DEF equal.

.. list-table:: Wire of the rerouted nets by layer, before and after (``reports/eco_wire_length.txt``, centre-line um and vias)
   :header-rows: 1

   * - Layer
     - ``bta_eco2`` before
     - after
     - ``bta16_eco2`` before
     - after
   * - Metal1
     - 0.96
     - 0
     - 1.48
     - 1.78
   * - Via1
     - 20
     - 22
     - 20
     - 21
   * - Metal2
     - 76.66
     - 8.55
     - 30.34
     - 11.97
   * - Via2
     - 18
     - 22
     - 16
     - 21
   * - Metal3
     - 44.11
     - 181.85
     - 62.88
     - 218.35
   * - Via3
     - 0
     - 11
     - 2
     - 9
   * - Metal4
     - 0
     - 68.46
     - 91.98
     - 107.52
   * - Via4 to TopMetal1
     - 0
     - 0
     - 0
     - 0

Most of the new wire lies on Metal3 and Metal4. The new net from the multiplexer to the register runs 79 um in ``bta_eco2`` and 122 um in
``bta16_eco2``. The router found 0 violations, 0 antenna violations and 0 wiring faults on both, and no antenna
needed a bridge.

Timing of the strobe's paths
----------------------------

``make eco_timing`` times the base and the ECO layout in one session a corner, with parasitics extracted as for the
hand-off views. Setup is read at the slow corner and hold at the fast one.

.. list-table:: Strobe paths, slack in ns, release 2.0 and ECO 2 (run s28)
   :header-rows: 1

   * - Path
     - ``bta`` func / shift
     - ``bta_eco2`` func / shift
     - ``bta16`` func / shift
     - ``bta16_eco2`` func / shift
   * - ``slot_strobe`` to the register, setup
     - 3.087 / 6.897
     - 2.730 / 6.539
     - 2.976 / 6.721
     - 2.606 / 6.352
   * - ``slot_strobe`` to the spare flop, setup
     -
     - 2.951 / 6.760
     -
     - 2.939 / 6.684
   * - spare flop to the register, setup
     -
     - 6.980 / 38.647
     -
     - 6.930 / 38.597
   * - ``slot_strobe`` to the register, hold
     - 0.241 / 0.223
     - 0.349 / 0.331
     - 0.284 / 0.234
     - 0.394 / 0.344
   * - ``slot_strobe`` to the spare flop, hold
     -
     - 0.279 / 0.260
     -
     - 0.290 / 0.240
   * - spare flop to the register, hold
     -
     - 0.235 / 0.235
     -
     - 0.284 / 0.284
   * - register to its loads, setup
     - 2.278 / 33.945
     - 2.278 / 33.945
     - 2.363
     - 2.359

The multiplexer adds 0.342 ns to the input path (``bta16_eco2``, functional mode, slow corner)::

    3.750    5.680 v input external delay
    0.023    5.703 v slot_strobe (in)
    0.741    6.445 v input716/X (sg13g2_dlygate4sd3_1)
    0.001    6.446 v spare_25_mux/A0 (sg13g2_mux2_1)
    0.342    6.788 v spare_25_mux/X (sg13g2_mux2_1)
    0.001    6.789 v u_scheduler.strobe$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
             9.395   data required time
             2.606   slack (MET)

The least hold slack of the new paths is +0.235 ns, so no hold repair was needed and no spare buffer was used. The
strobe register's paths to the beams keep their slack in ``bta_eco2``. In ``bta16_eco2`` their setup slack moved by
4 ps, although the register's output net keeps its wires exactly. The extraction sees the new wires beside it,
which is the likely cause; it was not traced further.

Sign-off figures
----------------

.. list-table:: Sign-off figures of the ECO levels (run s29r) beside those of the base builds (run s26r)
   :header-rows: 1

   * - Figure
     - ``bta``
     - ``bta_eco2``
     - ``bta16``
     - ``bta16_eco2``
   * - setup, slow corner, functional
     - +1.705 ns
     - +1.705 ns
     - +1.619 ns
     - +1.619 ns
   * - setup, slow corner, scan shift
     - +3.633 ns
     - +3.633 ns
     - +2.065 ns
     - +2.065 ns
   * - hold, fast corner, both modes
     - +0.093 ns
     - +0.093 ns
     - +0.102 ns
     - +0.102 ns
   * - workload power, typical corner (clock)
     - 25.79 mW (6.09)
     - 25.79 mW (6.09)
     - 33.75 mW (7.40)
     - 33.75 mW (7.40)
   * - static IR drop, worst rail
     - 0.233%
     - 0.233%
     - 0.225%
     - 0.225%
   * - clock skew, port skew
     - 0.351, 0.219 ns
     - 0.351, 0.219 ns
     - 0.312, 0.194 ns
     - 0.312, 0.194 ns
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 5
     -
     - 0, 0, 0, 0; 5
   * - DRC, LVS, router violations
     - 0, match, 0
     - 0, match, 0
     - 0, match, 0
     - 0, match, 0
   * - workload
     - 45,131 cycles, ratio 1, 0 dropped, 0 full
     - the same
     - 45,191 cycles, ratio 1, 0 dropped, 0 full
     - the same
   * - lines, branches, mutants, control mutants
     - 100, 99.5, 100, 100%
     - 100, 100, 100, 100%
     - 100, 99.5, 100, 100%
     - 100, 100, 100, 100%

The worst setup and hold paths of every mode and corner are those of the base builds, since the strobe's input path
keeps more than 2.6 ns of setup and 0.23 ns of hold slack. Sign-off's frozen check passed 11 of 11 items on both
(ports, clock tree, placement, base layers, pins, pin order, outline, and Via4, Metal5, TopVia1 and TopMetal1), and its
equivalence check proved each final netlist equal to the patched netlist (6 of 6 items) and its RTL check equal to
the patched RTL.

Verification of the change
--------------------------

The testbench and the model take the rule as patches (``eco/eco2/tb.patch``, ``eco/eco2/model.patch``). The runs
``strobe_wide``, ``strobe_pair``, ``strobe_reset`` and ``strobe_bist`` check every east output against the model
cycle for cycle, and the wide strobes also against a second model fed a one-cycle strobe at the first edge. Sign-off
allows a bench twelve runs, so the design descriptions run the four after the released ``strobes`` run in one
simulation (``+then=``). ``make eco2-bench`` runs all released and new runs at 12, 16 and 20 beams on the patched
copy, and the workload figures equal those of release 2.0 (45,131, 45,191 and 45,251 cycles, 128 samples per 1,000
cycles a beam, ratio 1, nothing dropped, no queue full). ``make eco2-bench-fails`` runs the patched bench on the RTL
of release 2.0 at 12, 16 and 20 beams, where ``strobe_wide`` fails at each (at 16 beams)::

    BENCH FAIL strobe_wide: too many errors
    ERROR edge 9056: port 2 differs from a one-cycle strobe (strobe +2166): expected v1 s1 beam 10 symbol 0 data
    84615adb, got v0 s0 beam 0 symbol 0 data 00000000

All four new runs fail there, ``strobe_reset`` first on ``read of 008 gave 00000002, expected 00000006``. Sign-off's
function part on both ECO levels gave lines 534 of 534, branches 215 of 215, mutants 30 of 30 and control mutants 20
of 20, with no survivor.

What failed on the way
----------------------

* The first design description listed the four new runs as runs of their own, and sign-off refused it: ``fail
  bench/runs: 16 runs (at most 12)``. They now follow the released ``strobes`` run in one simulation.
* ``write_def`` of the scratch routing session refused the held special wiring (ODB-0465, a special wire that is odd
  in both directions). The held shapes are dropped again before the DEF is written, since the splice takes only the
  touched nets' wiring from it.
* The first timing script read both modes with the flow's ``read_modes``, whose first scene replaces the default one
  when a session has one corner, and printed the shift figures under the functional mode. The script now defines a
  scene for each mode.
* The start rule first rebuilt the base layout whenever it was called with another thread count, since the base
  stages' stamps hold it. It now builds the start only where it is missing.
* ``flow/eco_picture.py`` first counted the last net of the NETS section as changed, because the section's last
  statement ends differently. The statements are now compared without their ends.

Unchecked or weak
-----------------

* A strobe that is high at the first edge at which inputs are taken cannot be seen at the ports, since after a core
  reset nothing is staged or enabled at that edge. The bench tells the rules apart only while the pin stays high and
  at the next rising edge, so copies of the RTL whose second register has a reset to 0 or to 1 pass the new runs.
  The released RTL has no such reset, and the equivalence checks prove the layouts equal to it.
* No drawn mutant fell on the second register. A copy with it stuck at 0 fails all four new runs, and one that needs
  two low edges before a strobe is caught by ``strobe_pair`` alone.
* The strobe held for most of a slot is held for about 15,000 to 16,600 cycles of a 2,192-sample plan, not for most
  of the 120,000-cycle slot of the 15 kHz plan, to keep the bench within sign-off's 40 s.
* The flow's ``open.tcl`` takes its thread count from the settings (8), not from ``THREADS``.
* Run s30's DRC left out the kit's extra rules, as sign-off does under the release bars above 10,000 cells; run
  s29r ran them on the same layouts and found nothing.

Core reset: resend, status snapshot and feed points
====================================================

Three faults found after the sign-off runs of revision C, their mends, the tests that show each one failing before its
mend, and the new layout and sign-off of every level. Runs: p1 (proof of the RTL change), b2 (locked and extra benches
on the mended RTL), s34 (``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``a6c03cc``), s35 (``make
-j2 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``6ac40f7``), g35 (global route of ``bta16_160`` at
placement seeds 2, 3 and 4 on the same commit), s35r (``signoff run --release`` of ``bta`` and ``bta16`` on the layouts
of s35 with its record committed), c35 (CI on ``e9109eb``), d52 (trial of ``bta16_160`` through global route at
placement density 0.52, four seeds) and s36 (``make signoff-bta16_160 SIGNOFF_FLAGS=--record`` from a clean checkout of
``d20f2c1``). Build folders on the local disk.

The faults
----------

1. A commit while ``rst_core_n`` was low was refused once a set had been committed. ``bta_config_sync`` reset
   ``resend`` to 1, so the core asked for a resend from the assertion of its reset. The APB side saw it two ``pclk``
   edges later and raised its request while the core was still in reset, so ``BUSY`` read 1 for the whole reset
   (``STATUS`` 0x3 instead of 0x6 about three ``pclk`` cycles in) and a commit made then ended with ``pslverr``. After
   the release the core took the old holding register as a resend. The interface states that such a commit is
   accepted and applied by the next strobe after the release.
2. ``STATUS.STAGED``, ``DROPPED`` and ``QUEUE_FULL`` could read 0 during a core reset. The ``snapshot`` register was
   reset with the core, and its load enable (no request, no acknowledge seen) was 1 through the reset, so a copy
   that the APB side took in a core reset, or of a request that the reset cut short, read the reset values or bits
   that were changing. The crossing's reason in the sign-off configuration ("the snapshot is stable from the status
   request until its acknowledge") was therefore untrue, and the crossing check passed on it.
3. ``make signoff`` rewrote the feed points that sign-off compares. The rule ``power_sources`` ran ``cmp || cp``
   before ``signoff run``, so the comparison of the committed ``signoff/LEVEL.power.toml`` with the file built from
   the layout compared a file with its own copy, and ``bta16_160`` wrote ``signoff/bta16.power.toml``, which
   ``bta16`` builds at the same time in ``make -j2 signoff``.

The mends
---------

* ``resend`` is 0 in reset and rises at the first edge after the release (a flag ``resend_asked``, reset low, marks
  that edge) until a set is taken (commit ``7e59b7c``).
* ``snapshot`` has no reset and is never loaded in reset. After the release a counter ``status_guard`` (4 bits,
  reset to 15) holds the load off until the sixteenth edge, 133 ns at 120 MHz and 100 ns at 160 MHz, longer than
  the three ``pclk`` edges (75 ns) in which the APB side can still copy the snapshot of a request that the reset cut
  short. The crossing's reason now states this (``signoff/bta.common.toml``).
* Every other handshake was read for the same fault, a reset of one domain alone starting a handshake early or
  changing data that the other domain may still take:

  - configuration handshake, ``presetn`` alone: ``presetn`` reset the APB side's acknowledge synchronizer, so
    ``BUSY`` read 0 while the core still acknowledged the last transfer. With ``clk_core`` running the core lowers
    its acknowledge within four edges of the request's fall, before the APB side leaves reset, but with
    ``clk_core`` stopped across the reset a commit in the first access after it was accepted, and the core, whose
    synchronized request never fell, never took it: the strobe applied the set from before. The reset bench's
    ``reset_apb`` run found this on the RTL of ``7e59b7c``. The synchronizer now has its reset held off, as the
    clear's acknowledge synchronizer already had (commit ``6ac40f7``).
  - status handshake, ``presetn`` alone: the reset cleared the APB side's acknowledge, which the core can see as a
    short acknowledge and answer by loading its next snapshot while the APB side, out of reset, may still copy the
    request it saw before (reached only with ``clk_core`` stopped or slow across the reset). The synchronizer and
    the acknowledge are now kept through ``presetn``, and no copy is taken in the reset or at the first two edges
    after it (a counter ``status_settle``), so the first copy after ``presetn`` comes no earlier than before. A
    first trial without that wait let a copy land within the first access after ``presetn``, which the locked run
    ``clear_resets`` refused at 20 beams (``read of 020 gave 0000c7ba, expected 00000000``).
  - configuration and clear handshakes, core reset alone: the acknowledge falls, which the APB side reads as the
    end of a handshake; a request still high is taken again after the release from a holding register or clear
    select that cannot change while ``BUSY`` or CLEARING is 1. The interface states that the clear in flight is
    applied after the release. No fault.
  - the clear select is kept through ``presetn`` and the holding register is never reset, as before.
* ``power_sources`` fails on any difference and never writes the committed file; ``power_sources_update`` copies it
  by hand; ``power_sources_fails`` (run by ``level-signoff``) shows the comparison failing on a committed file with
  the first feed point moved by 100 um. ``bta16_160`` has its own ``signoff/bta16_160.power.toml`` (commit
  ``a6c03cc``).

Proof of the RTL change (run p1)
--------------------------------

The proof was run on the core side's mend (commit ``7e59b7c``) and again with the APB side's (commit ``6ac40f7``).
On ``6ac40f7`` it gives 39 failing points, all on the changed registers: the 34 below and the clear pins of the
two acknowledge synchronizer stages, the two status synchronizer stages and the status acknowledge, which lost
their reset; seven registers have no partner (the five below and ``status_settle[1:0]``); 3,028 points compared in
16 s at ``bta``. On ``7e59b7c``:

``make BLOCK=bta reference-equivalence REFERENCE=e535222`` compares the netlist synthesized from the mended RTL with the
RTL before the mend, clock gates taken as enables, and names up to 100 failing points (commit ``5ecc40b``). The change
alters behaviour in reset, so the expected result is a difference confined to the changed registers, and that is what
the checker gives: NOT-EQUIVALENT (exit 1) in 16 s, 3,028 compare points compared, 34 failing points named in full: the
clear pins of the 33 ``snapshot`` bits, which lost their reset, and the data input of the APB side's resend synchronizer
(``u_apb.u_resend_sync.first_stage``), whose value in reset changed from 1 to 0. Five registers have no partner
(``status_guard[3:0]`` and ``resend_asked``), and 3 points rest on them and were not compared in full. The same run at
``bta16`` (3,148 points, 24 s) names the same 34 points and the same five registers. No other point differs; the checker
marks its diagnosis as not checked, so this is its finding, not a proof of equivalence. The mended behaviour itself is
shown by the tests below, and the signed-off netlists are proved equal to the mended RTL by sign-off's ``equiv`` and
``rtl`` checks (run s34).

Tests
-----

The extra bench ``tests/bta_reset_tb.sv`` (``make reset_bench``, registered for sign-off in
``signoff/bta.common.toml`` and, at 6.23 ns, in ``signoff/bta16_160.toml``) has three runs:

* ``reset_commit``: a set committed and staged (``STATUS`` 0x6), then a core reset of 1,500 edges. ``STATUS`` must
  read 0x6 in the reset before any commit; a new set committed 3, about 10, 40 and 333 ``pclk`` cycles into the
  reset must give ``pslverr`` 0 and ``STATUS`` 0x7 until the release; ``BUSY`` must fall within 32 ``pclk`` cycles of
  the release; and the next strobe must apply the new set, seen on the east outputs (which beams deliver and the
  sample numbers of their first two start flags). The same with ``HELD`` 0.
* ``reset_status``: twelve core resets of 200 edges at random phases after losses (``DROPPED`` 144 at 12 beams, made
  by raising ``bist_en`` while beams run), each read three ``pclk`` cycles in, where the counters and STAGED must
  keep their values and read 0 within 32 ``pclk`` cycles of the release; and thirty core resets 1 to 26 ns after a
  read of 0x6, read 1 to 8 cycles in, where STAGED must be 1.
* ``reset_apb``: 24 ``presetn`` pulses of 1 to 3 ``pclk`` cycles with ``clk_core`` running, after a take and after a
  status copy, and 17 with ``clk_core`` stopped 0 to 16 edges after a commit. The first access after ``presetn`` is a
  read (0 but for ``BUSY``) or a commit, which is either refused while ``BUSY`` reads 1 or accepted and applied by
  the strobe after ``BUSY`` falls.

``make reset_bench_fails`` builds the bench on the RTL of ``e535222`` (before any of the mends) and requires each
run to fail with its message: ``STATUS 00000007 1 pclk cycles into the core reset, before any commit in it, expected
00000006`` and ``COMMIT in the core reset refused with pslverr``; ``DROPPED 0 three pclk cycles into the core reset,
expected 192 from before it`` and ``STATUS 00000003 in the core reset, STAGED expected 1 from the copy before the
reset``; ``COMMIT accepted in the first access after presetn: the strobe did not apply the expected set``. On the RTL
of ``7e59b7c`` (core side mended, APB side not), ``reset_commit`` and ``reset_status`` passed and ``reset_apb`` failed
at 12, 16 and 20 beams with that last message (23 commits accepted in the stopped-clock rounds of 3 to 11 edges).

Run b2, on the RTL of ``6ac40f7``: the locked bench passes 12 of 12 runs at 12, 16 and 20 beams (``workload``,
``offsets``, ``enables``, ``plans``, ``resets``, ``apb``, ``bist``, ``strobes`` with its four follow-ons, ``random``
with seeds 1 and 2, ``clear``, ``clear_resets``); the clear bench 9 of 9; the reset bench 9 of 9 (each run 0 to 6 s);
the three reset runs also at 16 beams with ``+period_ns=6.25`` and ``6.23``; ``make reset_bench_fails`` passes.

The bench's reading where the interface is silent: a 1,500-edge reset lasts 500 ``pclk`` cycles, so the latest
commit is 333 ``pclk`` cycles in; a read of 0x6 right after a release can still be the copy from before it, so the
bench waits 48 edges and 32 ``pclk`` cycles after each release before that read; the interface gives no row for a
``COMMIT`` in the first access after ``presetn``, so the bench checks it against the general rules with a guard of
400 cycles against a hang.

Run s34
-------

``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``a6c03cc`` (the core side's mend alone) built all
three levels to GDS and passed every own check and spoiled input, ``power_sources`` and ``power_sources_fails`` on each
level, and then ran three sign-offs at once. Before they stopped, the log shows on all three levels lock, design, size,
structure, equiv, rebuilt (the committed feed points equal to those built), grid, placement, crossings, macros, antenna,
parasitics, electrical, slack 39 of 39 and corners passed; bench, coverage and gatesim passed on two levels and were
open on ``bta16_160`` (the pending rows of its locked ``clear`` run: bench 15 of 16, gatesim 22 of 24); power and rtl
passed on two levels; mutants passed on one and was open on ``bta16_160``. Three sign-offs with their DRC decks at once
then filled the machine's 47 GB and the kernel stopped all three during DRC, about 25 minutes in; the layouts were
superseded by the APB side's mend, so the run was not repeated. Later runs take two levels at a time, as ``make -j2
signoff``.

Run s35
-------

``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``6ac40f7`` (both sides mended) took 81 minutes
(00:30 to 01:51): ``bta16_160`` and ``bta`` side by side, then ``bta16``. Every level was built to GDS, the committed
feed points equalled those of its layout (``power_sources``) and the comparison failed on the spoiled file
(``power_sources_fails``), the own checks and their spoiled inputs passed, the hand-off views were written and read
back (``VIEWS PASS``), the abstract of ``bta16_160`` matched that of ``bta16`` (footprint check PASS, and FAIL on a
moved pin and a grown size), the fix checks passed, and the reset bench passed at 12, 16 and 20 beams and failed on
the RTL of ``e535222`` with its three messages.

.. list-table:: Sign-off of run s35
   :header-rows: 1

   * - Figure
     - ``bta``
     - ``bta16``
     - ``bta16_160``
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF OPEN, 26 passed; bench, coverage, mutants, gatesim open
   * - setup slow, functional / shift
     - +1.628 / +2.151 ns
     - +2.125 / +2.908 ns
     - +0.729 / +1.005 ns
   * - hold fast, functional / shift
     - +0.086 / +0.086 ns
     - +0.083 / +0.092 ns
     - +0.077 / +0.073 ns
   * - workload power, typical (clock)
     - 26.78 mW (6.60)
     - 34.62 mW (7.62), goal 46 mW
     - 46.36 mW (10.23)
   * - static IR drop, VDD / VSS
     - 0.190% / 0.200%
     - 0.252% / 0.171%
     - 0.428% / 0.285%
   * - cells synthesized, logic; utilization final
     - 26,577, 24,914; 51.8%
     - 29,009, 27,048; 52.7%
     - 29,367, 27,674; 53.3%
   * - mean ``clk_core`` arrival slow, clock skew
     - 1.842 ns, 0.509 ns
     - 1.977 ns, 0.483 ns
     - 1.891 ns, 0.435 ns
   * - coverage, mutants
     - lines and branches 100%, mutants 100%, control 95%
     - the same
     - open (locked ``clear`` run)
   * - DRC, LVS
     - 0, match
     - 0, match
     - 0, match
   * - final global route, flow's seed
     - 0
     - 0
     - 1 track (Metal2)

The worst setup path of ``bta16_160`` runs from a bank's read-data register to ``bist_dout`` (+0.729 ns); its worst
output setup is +0.844 ns to ``demod_data[55]``. Release 2.1's ``bta`` and ``bta16`` had +1.705 and +1.619 ns of
setup and 25.79 and 33.75 mW; the reset mends add 7 registers to each build. No violation was left after routing on
any level, so no ECO stage on the routed database was needed.

Global route of bta16_160 (runs s35 and g35). The stage routes twice: before the hold repair on the global routes the
route ends with 0 tracks of overflow, and after it, with the final cells, with 1 track over the held-back capacity on
Metal2 (20 wires on 19 tracks) at x = 533 to 540 um, y = 1,195 to 1,202 um, west of the macro column at channel 0's
mouth. The wires there are bank 0's and bank 1's, and buffers of the setup repair whose nets each run to one gate in
six banks, along the column's west flank. The router reports that the edge still has free physical tracks, and the
detailed route of the flow's seed ends with 0 violations and 0 DRC markers. At placement seeds 2, 3 and 4 the final
route ends with 0, 1 (Metal2, east field) and 8 tracks (seven horizontal, scattered over the die), so the overflow
is marginal rather than one systematic spot. Run s33 of the RTL before the reset mends had none at all four seeds.
So the target of no overflow at the flow's seed was missed by one track on that layout; run s36 below mends it.

CI (run c35) passed in 669 s on ``e9109eb``, beside the last sign-off of run s35.

Run s35r. With run s35's record committed (``runs/signoff.csv``, commit ``4e04d11``), ``signoff run
signoff/bta.toml --release`` and the same for ``bta16`` ran side by side in the clone of run s35, on its layouts,
each with its own ``--out``: SIGNOFF PASS for ``bta`` (31 checks, 26 minutes) and for ``bta16`` (31 checks, 23
minutes), the record check included, nothing open.

Trial d52 and run s36
---------------------

The global placement of every level aims at a density of 0.55. ``bta16_160`` carries the buffers that the repair adds
at 6.25 ns in the outline of ``bta16`` (cell area 897,794 um2 against 878,438 um2 in run s35), and its final route
kept overflow at three of four seeds, on spots scattered over the die rather than at one channel or mouth. Trial d52
gave ``bta16_160`` alone a density of 0.52 (``flow/bta16_160/setup.tcl``) and ran the flow through global route at the
flow's seed and at seeds 2, 3 and 4, two at a time with the flow's 8 threads:

.. list-table:: Final global route of bta16_160, tracks over the held-back capacity (first route / final route)
   :header-rows: 1

   * - Seed
     - Density 0.55 (runs s35, g35)
     - Density 0.52 (trial d52)
   * - flow's seed
     - 0 / 1
     - 0 / 0
   * - 2
     - 0 / 0
     - 0 / 0
   * - 3
     - 35 / 1
     - 1 / 0
   * - 4
     - 0 / 8
     - 0 / 0

Setup on the global routes at the flow's seed went from +0.772 to +0.662 ns, and hold from +0.037 to +0.067 ns. The
setting was committed (``d20f2c1``). Run s36 built ``bta16_160`` from a clean checkout of that commit; its global-route
database equals that of the trial at the flow's seed byte for byte, so the seeds of the trial hold for it. Then the
own checks, their spoiled inputs, the views read back and the whole sign-off ran, 41 minutes, and after it ``bta16``'s
views and the footprint comparison (PASS, and FAIL on a moved pin and a grown size).

.. list-table:: bta16_160, runs s35 and s36
   :header-rows: 1

   * - Figure
     - s35 (density 0.55)
     - s36 (density 0.52)
   * - verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 26 passed (bench, coverage, mutants, gatesim open on the locked ``clear`` run)
   * - setup slow, functional / shift
     - +0.729 / +1.005 ns
     - +0.768 / +1.078 ns
   * - hold fast, functional / shift
     - +0.077 / +0.073 ns
     - +0.093 / +0.093 ns
   * - workload power (clock)
     - 46.36 mW (10.23)
     - 45.82 mW (9.81)
   * - static IR drop, VDD / VSS
     - 0.428% / 0.285%
     - 0.272% / 0.217%
   * - cell area, utilization final
     - 897,794 um2, 53.3%
     - 885,846 um2, 52.9%
   * - mean ``clk_core`` arrival slow, clock skew
     - 1.891 ns, 0.435 ns
     - 1.909 ns, 0.344 ns
   * - least port margins read back, setup slow / hold fast
     - east +0.635 ns / APB +0.107 ns
     - east +0.913 ns / east +0.053 ns
   * - final global route, flow's seed
     - 1 track
     - 0
   * - DRC, LVS
     - 0, match
     - 0, match

Its worst setup path runs from the plan bank to a beam's position register (+0.768 ns). Its record replaces that of
run s35 in ``runs/signoff.csv`` for ``bta16_160``; ``bta`` and ``bta16`` keep run s35's layouts and record.

CI (run c36) passed in 575 s on ``491e906``, with the placement density of ``bta16_160``, beside the three proofs of
the next section.

Sequential proofs again
-----------------------

The three path fixes of revision C whose sequential proofs had used up budgets of 900 to 1,200 s were proved again
with a budget of 3,600 s, each in a checkout of its own commit (``33705ae``, ``4d34b7d``, ``9bc71b8``) at ``bta16``
against ``578f03b``, three side by side on 4 threads each (``make BLOCK=bta16 THREADS=4 EQUIV_BUDGET=3600
REFERENCE=578f03b reference-equivalence-sequential``). All three ended INCONCLUSIVE (exit 2): the search for a
relation between the registers used its share of the budget (2,481, 2,490 and 2,605 s) and found none. They stay
undecided, not passed; the fixes remain held by the checks of ``make fix_checks`` bound into the locked testbench.

Revision C: ECO 2 in the RTL and bta16_160
===========================================

Revision C takes ECO 2 into the sources (commit ``578f03b``, the reference of every proof below) and adds the level
``bta16_160``, the 16-beam build with ``clk_core`` at 6.25 ns in the footprint of ``bta16``. This record gives the
trial at placement before any path fix, the path fixes with their proofs, the locked bench at both periods, and what
is still open. Runs: t0 (release 2.1's placed ``bta16`` from run s31, retimed), t1 (trial of ``bta16_160`` on the RTL
of ``578f03b``, flow of commit ``b2a91f2``), t2 (t1 rerouted from the repair stage with the fanout fix of commit
``1eac1ee``), b1 (bench edge table and crossing runs, commit ``13c6290`` with the RTL of ``578f03b``), f1 (function
part of sign-off of ``bta16_160`` on the RTL of ``578f03b`` with the pending rows of ``ff5f25a``).

ECO 2 in the sources
--------------------

The RTL of ``578f03b`` is proved equal to release 2.1's patched RTL (commit ``28e1f6a`` with ``eco/eco2/rtl.patch``)
by ``make reference-equivalence REFERENCE=28e1f6a REFERENCE_PATCH=eco/eco2/rtl.patch``, clock gates taken as enables:
EQUIVALENT (exit 0) at both ``bta16`` and ``bta``. The lock check passes on every level, and the function part of
sign-off of ``bta`` passed on that commit (lock, design, bench 16 of 16, coverage, mutants).

Trial at placement
------------------

Setup slack at the slow corner in the functional mode, with placement wires and ideal clocks, by path class
(``make path_classes``). t0 is the placed database of release 2.1's ``bta16`` (synthesized and placed for 8.333 ns),
timed once with its own constraints and once with every 8.333 ns of them set to 6.25 ns. t1 is ``bta16_160``
synthesized and placed for 6.25 ns from the RTL of ``578f03b``.

.. list-table:: Worst slack (ns) and failing endpoints by path class, placed, slow corner
   :header-rows: 1

   * - Class
     - t0 at 8.333 ns
     - t0 at 6.25 ns
     - t1 at 6.25 ns
   * - plan lookup (scheduler to scheduler, and to ``due_lost_held``)
     - none below 0.5
     - -1.480, 339
     - -0.942, 13
   * - arbitration (scheduler to ingress and banks)
     - +0.418, 0
     - -1.665, 390
     - +0.019, 0
   * - cross-die fan-out (``staged_valid``)
     - none below 0.5
     - -0.275, 6
     - none below 0.5
   * - loss sum (to ``dropped``)
     - none below 0.5
     - -0.403, 15
     - none below 0.5
   * - memory-test read return
     - none below 0.5
     - +0.378, 0
     - none below 0.5
   * - ports
     - none below 0.5
     - none below 0.5
     - none below 0.5
   * - SRAM paths
     - none below 0.5
     - +0.246, 0
     - +0.246, 0
   * - other
     - -0.294, 27
     - -2.377, 330
     - -0.063, 1

Synthesis for 6.25 ns and timing-driven placement carry most classes in t1. The plan lookup is the one class that
fails there: the worst path runs from ``u_scheduler.g_beam[7].symbol[0]`` through a chain of eight ``a221oi`` cells
to ``u_config_sync.due_lost_held[7]`` (-0.942 ns). The worst of class "other" is the core reset's recovery at
``g_ingress[10].u_ingress.sample_valid`` through a chain of 30 buffers that placement's repair built (-0.063 ns);
the clock tree and repair stages rebuild that net. In t0 the classes at 6.25 ns fail by far, as the plan expected,
and "other" there is the ingress queue-head data from its own queue count, which synthesis for 8.333 ns left long.

t1 had 27,742 cells after synthesis (1,375,776 um2 with the macros), 51.6% utilization at placement, and a clock tree
of 1.664 to 1.813 ns insertion delay (149 ps skew) on ``clk_core``. Global route ended without overflow.

Routed trial
------------

t1 was routed to the final database and timed by sign-off (``signoff run --only slack,electrical``): setup +0.464 ns
and hold +0.084 ns over both modes and three corners, every slack item passed, and the electrical check failed on
one pin: ``fanout_split12679/X`` drove 12 loads in shift mode against a limit of 8. The flow's fanout split put the
farthest loads of an over-limit driver behind one new buffer, which can itself be over the limit. Commit
``1eac1ee`` repeats the splits until no driver is over it (four passes in t2). t2, rerouted from the repair stage:
setup +0.259 ns, hold +0.081 ns, electrical 19 of 19, slack 39 of 39. Its worst setup path is
``u_scheduler.g_beam[3].count[7]`` to ``g_ingress[3].u_ingress.ring[7]`` (+0.259 ns).

Path fixes
----------

Each fix follows from t0 and t1. The proofs run on the 16-beam synthesized netlist against the RTL of ``578f03b``
(its copy ``e789d07`` on the branch where the fixes were made, equal in content), with clock gates taken as enables.
Where a fix changes the register set, ``make reference-equivalence-sequential`` names both resets and lets registers
without a reset start free. Undecided is not a pass.

.. list-table::
   :header-rows: 1

   * - Fix
     - Reason
     - Proof
   * - plan lookup compared with both symbol kinds in balanced trees (``1869939``)
     - plan lookup, -0.942 ns in t1
     - EQUIVALENT, 10.9 s
   * - loss sum as a balanced tree, high byte carry-selected (``c882a19``)
     - loss sum, -0.403 ns in t0 at 6.25 ns
     - EQUIVALENT, 10.4 s
   * - memory-test read select held decoded beside the multiplexer, one copy a byte (``33705ae``)
     - memory-test read return, F3
     - undecided: exit 2 in the combinational rule (135 s) and in the sequential one (budget 900 s used up)
   * - a copy of ``staged_valid`` in each ingress unit (``4d34b7d``)
     - cross-die fan-out, -0.275 ns in t0 at 6.25 ns
     - undecided: sequential rule, budget 1,200 s used up
   * - issue from a flop on the free-running clock, pop last in the queue enables, grant from the pick (``9bc71b8``)
     - arbitration, -1.665 ns in t0 at 6.25 ns and +0.019 ns in t1
     - undecided: sequential rule, budget 1,200 s used up; the ingress and bank part alone left 16 points undecided
       in the combinational rule after 551 s

On the 16-beam netlist timed at 6.25 ns with ideal wires, the fixes move ``plan_select`` to the position from +0.37
to +2.09 ns, to the symbol from +0.45 to +1.54 ns, and the scheduler to the ingress head gate from +2.56 to +4.04 ns.
The loss sum gains little (+0.33 to +0.44 ns), since synthesis builds one carry-save tree with a ripple final add
however the RTL writes it. Synthesis for 6.25 ns reports -0.65 ns worst and -9.5 ns total slack with ideal clocks,
against -1.43 and -185.9 ns before. The 16-beam netlist grows from 27,725 to 29,538 cells at 6.25 ns, mostly from
the balanced comparators, with registers from 9,377 to 9,470.

The locked bench passes on the fixed RTL at 12, 16 and 20 beams, the ECO 2 runs included, with the workload figures of
release 2.1 exactly (45,131, 45,191 and 45,251 cycles, 128 samples per 1,000 cycles a beam, ratio 1, no loss). The
three undecided changes are covered by ``tests/bta_fix_checks.sv``, bound into the locked testbench at 16 beams
(``make fix_checks``): in every cycle each beam's issue flop equals its slot and a nonzero due count, an ingress head
loads with two words waiting only at a pop, each ``staged_valid`` copy equals the original, and the eight byte copies
of the read select are one-hot and equal. The ``workload``, ``bist``, ``enables`` and ``random`` runs pass with no
fault, and ``make fix_checks_fails`` shows a fault at an issue flop loaded from the current slot in place of the next
(``beam 2: issue 1, slot and due count give otherwise``). The checks do not tie the read select copies to the bank
read three edges earlier. Listed as an extra bench of sign-off they stopped its mutant runs, which read a flattened
RTL without the checks' hierarchical names, so they run in CI and ``make signoff`` instead.

Locked bench at 6.25 ns
-----------------------

Run b1, ``make bench160-edges``: edges at the end of each locked run against its watchdog (RTL of ``578f03b``).

.. list-table::
   :header-rows: 1

   * - Run
     - 16 beams, 8.333 ns
     - 16 beams, 6.25 ns
     - 12 beams, 8.333 ns
     - 20 beams, 8.333 ns
   * - ``workload``
     - 45,191 / 49,000
     - 45,376 / 49,000
     - 45,131 / 49,000
     - 45,251 / 49,000
   * - ``offsets``
     - 20,785 / 26,000
     - 21,076 / 26,000
     - 21,319 / 26,000
     - 20,497 / 26,000
   * - ``enables``
     - 28,364 / 30,000
     - 28,519 / 30,000
     - 29,948 / 30,000
     - 27,409 / 30,000
   * - ``plans``
     - 87,878 / 100,000
     - 88,172 / 100,000
     - 89,072 / 100,000
     - 87,185 / 100,000
   * - ``resets``
     - 34,393 / 50,000
     - 35,916 / 50,000
     - 40,899 / 50,000
     - 30,652 / 50,000
   * - ``apb``
     - 44,190 / 80,000
     - 48,557 / 80,000
     - 53,738 / 80,000
     - 38,712 / 80,000
   * - ``bist``
     - 117,376 / 150,000
     - 118,200 / 150,000
     - 120,483 / 150,000
     - 115,723 / 150,000
   * - ``strobes``
     - 57,190 / 70,000
     - 57,444 / 70,000
     - 62,293 / 70,000
     - 53,849 / 70,000
   * - ``random +seed=1``
     - 23,395 / 34,000
     - 23,576 / 34,000
     - 24,430 / 34,000
     - 25,171 / 34,000
   * - ``random +seed=2``
     - 23,863 / 34,000
     - 23,032 / 34,000
     - 24,307 / 34,000
     - 23,551 / 34,000
   * - ``clear``
     - 77,688 / 120,000
     - fails with 3 errors, 78,581 / 120,000
     - 78,939 / 120,000
     - 76,887 / 120,000
   * - ``clear_resets``
     - 108,354 / 140,000
     - 109,100 / 140,000
     - 129,281 / 140,000
     - 95,407 / 140,000
   * - ``strobe_wide``
     - 47,948 / 80,000
     - 48,132 / 80,000
     - 51,830 / 80,000
     - 45,572 / 80,000
   * - ``strobe_pair``
     - 22,441 / 50,000
     - 22,628 / 50,000
     - 25,009 / 50,000
     - 20,878 / 50,000
   * - ``strobe_reset``
     - 30,858 / 70,000
     - 31,428 / 70,000
     - 36,471 / 70,000
     - 27,505 / 70,000
   * - ``strobe_bist``
     - 13,013 / 40,000
     - 13,200 / 40,000
     - 14,924 / 40,000
     - 11,855 / 40,000

No run overruns its watchdog at 6.25 ns. The tightest is ``enables`` at 16 beams, 1,481 edges short of it. The
12-beam ``enables`` run overruns at 6.25 ns (edge 30,001), which is why the 12- and 20-beam runs stay at 8.333 ns.

One locked run is a listed miss: ``clear`` fails at 6.25 ns with 3 errors ("pulse 0: the losses did not fall before,
inside and after the window", the same for pulse 1, and "the plan ended before the pulses"). The run sizes its
memory-test loss pulse as 87.5 ns plus 13 edges, and the clear's window starts at the ``pready`` edge, so at 6.25 ns
the pulse ends two edges before the window does (edge 4,321 against 4,323, against 3,814 and 3,812 at 8.333 ns) and
no loss falls after it. Every check of the block's ``DROPPED`` against the model's bounds in that run passed. It
fails from 6.23 to 6.7 ns at 16 beams and passes from 6.75 to 8.5 ns. Sign-off's function part of ``bta16_160`` (run
f1) shows the same, so its bench check stays open, and its coverage and mutants cannot run (``signoff/pending``).
Coverage and mutants of the same RTL at 16 beams are judged in ``bta16``. The case of a loss after the clear's window
is therefore not exercised at 160 MHz.

At 6.23 ns (``make bench160-phase``) the ``pclk`` phase moves 0.08 ns each ``pclk`` cycle and sweeps a whole
``clk_core`` period in 78 cycles. ``apb``, ``enables``, ``plans``, ``resets``, ``clear_resets`` and ``strobes`` pass,
``clear`` fails as at 6.25 ns, and the clear bench's ``clear_stale``, ``clear_first_access`` and ``clear_meet`` pass at
6.25 and at 6.23 ns, with the outcomes of the last two changing with the phase.

Layout of the fixed RTL
-----------------------

Run s33, ``make signoff-bta16_160 SIGNOFF_FLAGS=--record`` from a clean checkout of ``a91fc7b``, built ``bta16_160``
from the fixed RTL to GDS and passed the floorplan check, the own checks and their spoiled inputs, and wrote the
hand-off views. It stopped at the views read-back, which found no section on ``bta16_160`` in the integration notes.
With the notes committed (``17e0499``), the same clone went on (run s33b) and the views read-back passed: setup at the
slow corner west +1.446 ns, strobe +1.009 ns, east +0.942 ns, memory test +1.233 ns, and hold at the fast corner down
to +0.076 ns at the east outputs. Sign-off's clocks check on that layout (``signoff run --only clocks``)
passed 13 of 13 items.

.. list-table:: bta16_160 before and after the path fixes
   :header-rows: 1

   * - Figure
     - t1 / t2 (RTL of ``578f03b``)
     - s33 (fixed RTL)
   * - cells after synthesis
     - 27,742
     - 29,538
   * - cell area after synthesis, macros included
     - 1,375,776 um2
     - 1,393,534 um2
   * - synthesis worst slack, ideal clocks
     - -1.228 ns
     - -0.526 ns
   * - utilization at placement
     - 51.6%
     - 52.2%
   * - ``clk_core`` insertion delay and skew after the clock tree
     - 1.664 to 1.813 ns, 149 ps
     - 1.731 to 1.852 ns, 121 ps
   * - global route overflow at the flow's seed
     - 0
     - 0
   * - setup, functional, slow corner, routed
     - +0.259 ns (t2)
     - +0.589 ns
   * - hold, functional, fast corner, routed
     - +0.081 ns (t2, over both modes)
     - +0.079 ns (+0.075 ns in shift)
   * - setup, shift, slow corner, routed
     - not read
     - +1.512 ns
   * - clock skew over all registers, typical corner
     - not read
     - 0.403 ns

The routed figures of s33 are the worst slacks of the clocks check's timing reports, one session a mode and corner.
The worst setup path of s33 runs from ``g_bank[0].u_bank.read_data[8]`` to ``u_bist.bist_dout[8]``, the memory-test
read return through the multiplexer, whose select is now decoded beside it. The placed timing of s33 by path class,
with ideal clocks, is worse than that of t1 (plan lookup -2.40 ns from ``u_scheduler.strobe`` to a beam's count,
arbitration -0.63 ns from the strobe to an ingress ring register, the core reset -1.07 ns to ``u_bist.bank_stage``):
the strobe's and the reset's nets are not yet buffered at that stage, and the clock tree and repair stages carry them
(the routed figures above). The placed classes are therefore a weaker guide after the fixes than before them.

The sign-off of that layout (run s33b, ``signoff run --record`` through ``make signoff-bta16_160`` in the same clone)
passed lock, design, size, structure, antenna, placement, crossings, equivalence, grid, macros, power, parasitics,
electrical, slack (39 of 39), corners and rtl before this record was written. Bench, coverage and mutants stood open
on the pending rows of the ``clear`` run, and gatesim failed on the same run on the synthesized and final netlists at
6.25 ns (3 errors each, 22 of 24 items), which ``signoff/pending`` now lists too. The power check's table of
instances sums to 46.6 mW in the workload at the typical corner, against 33.75 mW for release 2.1's ``bta16`` at
120 MHz (run s31). Later in the same run rtl, exceptions, clocks (13 of 13), constrained, sdc and LVS (10 of 10)
passed, and then the IR drop check (static, 2.96 mV or 0.25% on ``VDD`` and 2.55 mV or 0.21% on ``VSS``) and the routing check (6 of 6). DRC
and the record had not reported when this record was committed.

``bta`` and ``bta16`` were routed from the fixed RTL in the same clone and timed by sign-off (``--only
slack,electrical``, run s33r): ``bta16`` setup +2.182 ns, hold +0.078 ns, 29,091 cells after synthesis; ``bta``
setup +2.128 ns, hold +0.090 ns, 26,562 cells; electrical 19 of 19 and slack 39 of 39 on both. Their whole sign-off
did not run. Sign-off's power check on the routed ``bta16`` (``--only power,ir``, run s33p) passed, and its table
of instances sums to 34.6 mW in the workload at the typical corner, within the goal of 46 mW (33.75 mW in release
2.1).

Global route of ``bta16_160`` on the fixed RTL at three other placement seeds (``PLACE_SEED``, four threads): the
final route has no overflow at seeds 2, 3 and 4; its first pass had 0, 2 and 1 tracks.

CI run c33 (``.ci/run`` on a clean clone of ``a91fc7b``, empty HOME) passed in 904 s, while run s33 used the machine
at the same time.

Open
----

The whole sign-off of the three levels from a clean checkout of the fixed RTL has not completed. IR drop, DRC and LVS
of ``bta16_160`` and every sign-off check of ``bta`` and ``bta16`` beyond slack and electrical are not recorded, nor
the whole sign-off of ``bta`` and ``bta16``.

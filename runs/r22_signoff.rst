r22: sign-off of the clock-gated layout under the revised limits
================================================================

The revised limits plan 32,000 cells (the size check allows 48,000) and bound the die area by the frozen outline.
The layout of this record carries the clock gates of r20, the repair ties and grid stacks of r19, and the frozen
outline. Each run below started from a clean checkout, built the sources to GDS on 8 threads in under 2 minutes,
and wrote the feed points, which equalled the committed copy.

Run s6, commit e044a36
----------------------

``signoff run signoff/bta.toml --record`` failed one check::

    FAIL  sdc          22 of 23 items passed, 370 s
    input_delay/shift: bist_addr[0], bist_addr[1], bist_addr[2] and 133 more: no [[timing.port]] gives input_ns
    (the SDC has [0, 0] ns against the mean clock arrival at slow_1p08V_125C)
    SIGNOFF FAIL bta (not signed off): 29 passed; failed: sdc

The memory-test request words now sit behind a gate whose test enable is ``scan_en``, so in shift the inputs
``bist_addr``, ``bist_din`` and ``bist_bm`` reach registers, which they did not through the old hold multiplexer.
The shift constraints still treated them as idle ports with a bound of one period and no budget. Naming them in the
shift entry of the crossings did not serve, since an input that the SDC times against a clock is no crossing. The fix
(commit ``324dcfb``) gives them the budget of the scan inputs, half the 40 ns shift period, in
``constraints/bta_shift.sdc``, with a matching ``[[timing.port]]`` entry for shift in ``signoff/bta.toml``. The sdc
and crossings checks then passed on the s6 layout, and the layout did not change: the final DEF of s7 is byte for
byte that of s6.

Run s7, commit 324dcfb
----------------------

The whole ``signoff run signoff/bta.toml --record`` passed and wrote ``runs/signoff.csv``::

    PASS  crossings    10 of 10 items passed, 102 s
    PASS  slack        39 of 39 items passed, 159 s
    PASS  sdc          23 of 23 items passed, 345 s
    PASS  lvs          10 of 10 items passed, 451 s
    PASS  drc          3 of 3 items passed, 1273 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bta: 30 passed; not applicable: frozen, levels, faults, record

The run took 24 minutes on 8 cores. Its figures equal those of s6 wherever s6 measured them.

.. list-table::
   :header-rows: 1

   * - Figure
     - s4 (commit a7bc0a6)
     - s7 (commit 324dcfb)
   * - setup slack, functional, slow / typical / fast
     - +1.473 / +2.740 / +3.164 ns
     - +1.741 / +2.676 / +3.145 ns
   * - worst of setup and recovery, scan shift, slow
     - +0.998 ns
     - +1.531 ns
   * - hold slack, functional, slow / typical / fast
     - +0.289 / +0.153 / +0.072 ns
     - +0.192 / +0.123 / +0.072 ns
   * - hold slack, scan shift, fast
     - +0.070 ns
     - +0.072 ns
   * - clock skew, port skew, clock slew
     - 0.174 ns, 0.100 ns, 69 ps
     - 0.303 ns, 0.244 ns (shift), 63 ps
   * - power in the workload, of which clock
     - 56.39 mW, 14.34 mW
     - 52.36 mW, 13.70 mW
   * - static IR drop, worst rail
     - 0.106% (1.27 mV)
     - 0.255% (3.06 mV)
   * - DRC markers, LVS
     - 0, match
     - 0, match
   * - synthesized cells, logic cells
     - 37,431, 34,264
     - 35,616, 33,294
   * - cell area, wire length
     - 843,625 um2, 3,843,786 um
     - 829,920 um2, 3,827,734 um
   * - overflow at the final global route
     - 5
     - 3
   * - lines, branches, mutants
     - 100%, 99.6%, 100%
     - 100%, 99.5%, 100%

The IR drop rose with the single-cut stacks of r19 and keeps 2.7% of the 3% for the chip. The clock skew over all
registers rose with the new gated branches (r20).

Worst paths
-----------

From the path reports of s7 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in the run's folder):

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - What limits it
   * - setup, functional, slow
     - ``u_scheduler.g_beam[2].due_count[0]``
     - ``g_ingress[3].u_ingress.head_data[18]``
     - +1.741 ns
     - 19 cells from the scheduler's due-sample count through the bank arbiter of bank 1 (an OR3 and a NOR2 of
       0.61 and 0.78 ns on 145 and 103 fF) into the ingress head-data select. The launch register sits behind the
       beam's gate and two further tree levels, and its clock arrives 0.42 ns after the capture register's.
   * - setup (recovery), scan shift, slow
     - ``rst_core_n``
     - ``g_ingress[1].u_ingress.ring[3]``, ``RESET_B``
     - +1.531 ns
     - the reset tree: the synchronizer's bypass multiplexer and 27 buffers to the reset pins, 4.9 ns against the
       8.333 ns bound on the reset input
   * - hold, functional, fast
     - ``bist_bank[2]``
     - ``u_bist.test_bank[2]``
     - +0.072 ns
     - a minimum input delay of 0 ns from the mean arrival (0.634 ns at the reference register), one buffer to the
       register, clocked at 0.684 ns, and 50 ps of uncertainty
   * - hold, scan shift, fast
     - ``bist_bank[2]``
     - ``u_bist.test_bank[2]``
     - +0.072 ns
     - the same path, with the same clock in shift

The remaining margin therefore lies in hold at the memory-test and other input ports, where it rests on the chip
holding its inputs until the block's mean clock arrival. Setup keeps more than 1.5 ns in both modes.

Global route
------------

.. list-table:: Overflow at the final global route, tracks over the held-back capacity
   :header-rows: 1

   * - Place
     - s4 layout
     - s7 layout
   * - channels 0 / 1 / 2 / 3
     - 0 / 0 / 4 / 0
     - 0 / 0 / 0 / 0
   * - west mouths (side halo of the column)
     - 0
     - 2 (channel 0)
   * - column's east flank
     - 0
     - 0
   * - elsewhere
     - 1
     - 1
   * - total
     - 5
     - 3

The channel figures count gcells inside each channel's region, as ``flow/channel_report.py`` does, and the mouths
the gcell column between a mouth box and the macros. None of the 3 remaining tracks is short of physical tracks, and
detailed routing ends with 0 violations. The target of no overflow is not met (``runs/r19_mouth_overflow.rst``).

Left out by the run: the inside of the SRAM macros (black boxes in DRC and LVS), metal density (no fill in the block),
the scan path in the equivalence and RTL checks (``scan_en`` held low), and glitch power.

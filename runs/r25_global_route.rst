r25: global route without overflow
==================================

The final global route of the signed-off layout (run s7, commit ``324dcfb``) kept 3 tracks over the capacity that
the router holds back: 2 on the lowest rows of channel 0's west mouth and 1 in the west field
(``runs/r19_mouth_overflow.rst``). Commit ``933a447`` removes them with three changes to the flow and adds two steps
on the global routes that keep hold and the macros' input slew within their limits. The RTL, constraints, outline
and column are unchanged.

Causes and changes
------------------

Stray buffers in the channel fences. A buffer that stood in a region joined its group when any cell on its nets was
a member, driver or load. About 50 buffers of long nets, most of the ingress scan-enable tree, joined channel 0 so,
although none drives a cell of the channel, and the fence held 41 of them at the channel's west end, in its lowest
rows, where their wires crossed the mouth beside bank 1's write-data bus. ``join_by_loads`` (``flow/regions.tcl``) now
joins a buffer to the region it stands in only if it drives a cell of that region, and moves a buffer that stands in
a region without serving it to the middle of its loads before the legalizer runs. The detailed placement moved 86
buffers so. This alone cleared the west mouths at the flow's seed and left 1 track on the column's east flank.

The memory-test read multiplexer along the column. The placer packed the multiplexer (476 cells, the cone of the
``bist_dout`` registers) against the column's east edge, between the east mouths. Across the horizontal cut at
y = 493 um from x = 1,411 to 1,540 um, where the remaining track lay once the stray buffers had moved, the global
route carried 266 vertical wires: 100
of them the multiplexer's own, 44 read-data wires of banks 4 and 5 into it, and 57 from bank 5's mouth registers to
the crossbar. The multiplexer now has an exclusive strip of its own, 40 um wide, 40 um beyond the east mouth boxes
and as tall as the column (``flow/floorplan.tcl``, ``read_mux_gap`` and ``read_mux_width``). Its wires leave the
column's edge, and the read data cross the band once, at their mouth.

Hold on the global routes. The repair after the tree times the wires from the placement and met hold with its 0.1 ns
margin, but on the global routes hold read -0.036 ns at the memory-test and beam inputs. At the fast corner, on
``g_ingress[0].u_ingress.sample_data[27]``, the clock of the register to which the input budgets refer arrived 0.11 ns
earlier on the global routes (0.67 against 0.78 ns), the input's path was 0.09 ns faster, and the capture clock stayed
at 0.91 ns, so the slack went from +0.16 to -0.03 ns. Across the trials below hold at the global route ranged from
-0.042 to +0.072 ns for the same repair at the flow's seed, and reached -0.063 ns at another seed. The global-route
stage (``flow/global_route.tcl``) now repairs hold again with the global routes' parasitics (``route_hold_margin``,
0.05 ns), legalizes, and routes again in full, so that the congestion report is that of the final cells. The repair
added 877 hold buffers and resized 245 cells, +0.4% of cell area.

Slew at the macros' inputs. With these changes the first sign-off timing run failed the slew limit at two
``A_DIN`` pins (0.671 ns at bank 5's bit 36, limit 0.595 ns): the repair after the tree had sized their drivers
down to ``sg13g2_inv_1``, and one of them stood at the east end of its channel. A general ``repair_design``
on the global routes cured it, but rebuffered 336 nets, cost 0.65 ns of setup and brought back 1 track of overflow,
so it was not kept. The stage now gives each driver of a macro input whose slew on the global routes exceeds
0.357 ns (``macro_input_slew``, the repairs' own aim for block inputs) the next size of its kind. At the flow's seed
it resized 7 drivers, one of them twice.

The congestion report
---------------------

At the flow's seed on 8 threads both routes of the stage, before and after the hold repair, end without overflow,
and the router writes no congestion report. The final table of the second route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   ---------------------------------------------------------------------------------------
   Metal1           41365          6538           15.81%             0 /  0 /  0
   Metal2          200791         83173           41.42%             0 /  0 /  0
   Metal3          470059        129773           27.61%             0 /  0 /  0
   Metal4          489384        111527           22.79%             0 /  0 /  0
   Metal5          926509        177249           19.13%             0 /  0 /  0
   TopMetal1          86430         10610           12.28%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          2214538        518870           23.43%             0 /  0 /  0

Per place, in tracks over the held-back capacity:

.. list-table::
   :header-rows: 1

   * - Place
     - s7 (``324dcfb``)
     - ``933a447``
   * - channels 0 to 3
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - west mouths 0 to 3
     - 2 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - east mouths and the column's east flank
     - 0
     - 0
   * - elsewhere
     - 1 (west field, x = 489.6 um, y = 1,130.4 um)
     - 0
   * - total
     - 3
     - 0
   * - detailed routing violations
     - 0
     - 0

Trials
------

Each trial ran from synthesis to the global route at the flow's seed on 4 threads. Overflow is the total of the final
global route; hold is the flow's own figure at the global route, before the hold repair where the trial had one.

.. list-table::
   :header-rows: 1

   * - Trial
     - overflow
     - setup / hold at the global route (ns)
     - outcome
   * - channels derived from 220, 235 and 254 wires instead of 168 (78.74, 82.52 and 90.08 um tall, 20, 18 and 14
       rows left north and south of the column)
     - 2, 3, 2
     - +1.382 / -0.033, +0.796 / -0.042, +0.895 / +0.042
     - The west mouths cleared, and the overflow moved to the east flank. Not kept: it needs a new column and pin
       span, and the west mouths cleared without it.
   * - stray buffers moved to their loads
     - 1 (east flank)
     - +1.713 / +0.022
     - kept
   * - the same, channels from 220 and 254 wires
     - 2, 1
     - +1.492 / +0.037, +0.979 / +0.072
     - east flank in both
   * - stray buffers, read multiplexer strip next to the east mouths (no gap)
     - 1 (west field)
     - +1.630 / +0.024
     - not kept
   * - stray buffers, read multiplexer strip 40 um beyond the east mouths
     - 0
     - +1.930 / -0.036
     - kept, with hold repaired on the global routes
   * - the same, channels from 254 wires
     - 2 (beside the strip)
     - +1.425 / +0.054
     - not kept
   * - the kept changes with hold repaired on the global routes
     - 0
     - +1.940 / +0.060 after the repair
     - kept
   * - the same with a general slew repair on the global routes
     - 1 (west field)
     - +1.288 / +0.044
     - not kept

Other seeds
-----------

One-track overflows move with the placement. The final scripts were also run to the global route with the global
placement's seeds 1 to 4 on 4 threads. Seed 1 gives the flow's own placement.

.. list-table::
   :header-rows: 1

   * - Seed
     - overflow
     - where
     - hold after the repair (ns)
   * - 1
     - 0
     -
     - +0.060
   * - 2
     - 2
     - west side-halo strip of channel 3 (x = 619.2 um, y = 288 um, horizontal); between pair 2's east mouth box and
       the read multiplexer strip (x = 1,526.4 um, y = 540 um, vertical)
     - +0.087
   * - 3
     - 1
     - between pair 1's east mouth box and the strip (x = 1,533.6 um, y = 856.8 um, vertical)
     - +0.075
   * - 4
     - 1
     - west side-halo strip of channel 3 (x = 619.2 um, y = 280.8 um, vertical)
     - +0.070

The strip was also tried 60 and 80 um beyond the east mouth boxes, at the same four seeds: 0, 1, 2, 0 and 0, 0, 2, 0
tracks, three of the five in the gap beside the strip (x = 1,576.8 um), one at the column's east edge by channel 0 and
one in the west field. The gap stays at 40 um.

The layout at the flow's seed has no overflow, but the margin is one track at a few places, most in the 40 um between
the east mouth boxes and the read multiplexer strip, where the crossbar's inputs and the read data run north and
south. A later metal change there has little room.

Sign-off
--------

The whole ``signoff run signoff/bta.toml --record`` on a clean checkout of commit ``933a447`` (run s11, 8 threads,
the flow rebuilt from the sources) ended with SIGNOFF PASS and wrote ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 198 s
    PASS  electrical   19 of 19 items passed, 195 s
    PASS  drc          3 of 3 items passed, 1305 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bta: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s7 (``324dcfb``)
     - s11 (``933a447``)
   * - setup, functional, slow corner
     - +1.741 ns
     - +1.766 ns, ``beam_valid[0]`` to ``g_ingress[0].u_ingress.sample_data[21]``
   * - scan shift, slow corner
     - +1.531 ns (reset recovery)
     - +2.928 ns, reset recovery from ``rst_core_n`` to ``u_scheduler.issue_bank[10]``
   * - hold, fast corner, both modes
     - +0.072 ns
     - +0.075 ns, ``u_core_reset_sync.first_stage`` to the scan input of ``u_scheduler.g_beam[0].tail[5]``
   * - clock skew, clock transition
     - 0.303 ns, 63 ps
     - 0.313 ns, 70 ps
   * - mean ``clk_core`` arrival, slow / fast
     - 1.604 / 0.667 ns
     - 1.702 / 0.724 ns
   * - IR drop, ``VDD`` / ``VSS``
     - 0.255% / 0.241%
     - 0.266% (3.20 mV) / 0.249% (2.99 mV)
   * - power in the workload, of which clock
     - 52.36 mW, 13.70 mW
     - 52.26 mW, 13.28 mW
   * - cell area, placed cells
     - 829,920 um2
     - 831,325 um2, 44,578 cells
   * - wire length, vias
     - 3,827,734 um
     - 3,755,937 um, 351,773
   * - DRC, LVS, router violations
     - 0, match, 0
     - 0, match, 0

The worst functional setup path now starts at a west input port. The scheduler path that bound s7 was not looked
at again.

Not checked: the seed runs went to the global route only, and their hold figures are the flow's estimate at the
global route.

r15: routed layout, sign-off timing passes
==========================================

Changes over r14: each scan input is buffered when its chain is stitched, and the global router keeps back less
capacity on three layers, by the counts of r14's last global route (44 tracks over, none of them short of physical
tracks). Metal5 and TopMetal1 carry no supply over the logic, and TopMetal1's 2.28 um pitch gives three tracks a
gcell, so a 15% cut took a whole track where one wire crossed a macro: both are now held back 0%. Metal3 was held
back 50% to speed the detailed router, which takes 20 to 35 s here; at 30% the channel entrances fit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Metal3, Metal5, TopMetal1 held back
     - 50, 15, 15%
     - 30, 0, 0%
   * - overflow at placement (channels 0 to 3)
     - 65 (9 / 0 / 0 / 2)
     - 11 (0 / 0 / 0 / 0)
   * - overflow at the final global route
     - 44
     - 6
   * - router violations, antenna faults, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - sign-off setup, func slow / shift slow
     - +0.578 / +1.272 ns
     - +1.745 / +0.852 ns
   * - sign-off hold, func fast / shift fast
     - +0.017 / +0.016 ns
     - +0.105 / +0.103 ns
   * - sign-off timing and electrical
     - electrical fails (8 scan inputs)
     - all 8 checks pass

The last 6 tracks of overflow are vertical, on Metal2, Metal1 and Metal4 at the east corners of the macro pairs,
all against held-back capacity. The placed design holds 43,908 cells (810,113 um2); the final one 46,168
(841,551 um2, fill aside). Channels hold 1,380 to 1,425 cells at 39.4 to 39.8% of their rows, the west mouth boxes
63% and the east mouth boxes 62%.

Clock tree: 1,678 buffers on ``clk_core`` (latency 1.54 to 1.64 ns, 97 ps skew, placement wires) and 88 on
``pclk`` behind its root delay cell; the macros are clocked 1.04 to 1.29 ns before the registers' mean. The repair
added 1,599 buffers, took out 1,468, resized 7,095 cells and added 267 hold cells, 31 to 46 of which joined each
channel. Detailed routing: 3,861,002 um of wire, 371,675 vias, 294 antenna jumpers.

Sign-off (``--only timing,electrical``): clock latency 1.656 ns, clock skew 0.197 ns, port skew 0.110 ns, clock
slew 61 ps, 44,551 timed ends, 11 exceptions over 4,332 ends. Hold at the fast corner keeps 0.103 ns, about the
flow's margin of 0.1 ns. Not run here: function, logic, layout (grid, IR drop, placement), DRC and LVS.

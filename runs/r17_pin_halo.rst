r17: pin-edge halo for the well rule, and the frozen outline
============================================================

Sign-off run s2 (r16) found two NW.b1 markers, each the width of a macro, just above the pin edges of the mirrored
macros of channels 0 and 2. The macro's NWell reaches 0.225 um past its pin edge, and a flipped row's NWell reaches
0.39 um below the row. With the rows 2.0 um from the pin edge, 1.385 um of PWell was left between them, against the
1.8 um rule. The pair pitch is 83 rows, so the first channel row is flipped only in every other channel.

The pin-edge halo grew to 3.0 um (``flow/bta/floorplan.tcl``), which gives ``3.0 - 0.225 - 0.39 = 2.385 um``. The
outline's derivation places the lowest channel's first row one halo above the macro below it, so the column moved
1 um down (from y = 102.24 to 101.24 um), and every channel keeps its 17 rows. The outline of this run is the one
frozen at RTL freeze (``flow/bta/outline.tcl``).

The layout was rebuilt from synthesis to GDS on 8 threads and judged by a whole sign-off run (s3):

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (s2)
     - r17 (s3)
   * - DRC markers (NW.b1)
     - 2
     - 0
   * - overflow at the final global route
     - 6
     - 5
   * - setup slack, func slow / shift slow
     - +1.745 / +0.852 ns
     - +1.473 / +0.998 ns
   * - hold slack, func fast / shift fast
     - +0.105 / +0.103 ns
     - +0.072 / +0.070 ns
   * - placed cells, cell area
     - 46,168, 841,551 um2
     - 45,783, 843,625 um2
   * - wire length
     - 3,861,002 um
     - 3,843,786 um
   * - verdict
     - FAIL: crossings, drc, record
     - FAIL: record

Every other check of s3 passed (29 of 30 that apply). The only failure is the missing record, which the next whole
run writes. Hold at the fast corner fell by 33 ps and keeps 70 ps.

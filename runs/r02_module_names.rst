r02 and r03: cells named by module
==================================

In r02 synthesis kept every module with ``-across`` and wrote the flat netlist with module paths on all cells.
The floorplan then put every cell of a pair's two banks in its channel, each beam's ingress in a band west of the
column at the height of its pins, and each egress port in a band east of it.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS ns
     - TNS ns
     - Overflow
     - Channels 0 to 3
   * - r01
     - -0.029
     - -0.029
     - 26,018
     - 3,530 / 4,364 / 4,425 / 3,812
   * - r02, across borders
     - -1.391
     - -186.9
     - 19,004
     - 1,058 / 1,388 / 1,516 / 1,248
   * - r03, borders kept
     - -1.280
     - -18.2
     - 13,468
     - 1,142 / 1,390 / 1,421 / 997

The bands covered whole sides, and the placer keeps every other cell out of a region of any type (GPL-9040), so
the first r02 placement failed at 196% use of the free rows. The bands were cut to the column's height.

r02's worst path ran from one beam's queue head through the bank arbiter back into another beam's queue with
1.05 and 2.14 ns gates: ``-across`` had moved the arbiter into the top level, with 2,963 cells of no unit, and these
were placed in the free rows north of the column. With ``-in_place`` (r03) each module keeps its borders; the top
level holds 40 cells, at 1,700 more cells (+2.2% area). Register names stayed the same.

r03's worst path (-1.28 ns) ran through the status counter of the configuration crossing, whose held registers
stood beside their sources at both ends of the column. The overflow sat at the east ends of the channels, where the
read-data registers gathered, and over the macros, from the tie cells that the timing repair had split and that
had stayed outside the channels.

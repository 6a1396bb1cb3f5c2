r19: repair ties at the west mouth of channel 2
===============================================

The final global route of the r17 layout left 5 tracks over the held-back capacity, none of them short of
physical tracks. Four were horizontal, in the gcell column from x = 619.2 to 626.4 um at the west mouth of
channel 2 (banks 4 and 5), and one was vertical at the north-east corner of the column. Metal3 ran one track over
in each of the three mouth gcells, and Metal1 one more in the lowest, which also holds the halo of bank 5's pin
edge. Metal5 was full there. In the channel's rows the mouth's east edge carried 254 wires (108 on Metal3, 142 on
Metal5, 4 on Metal1), against 213 to 235 at the other channels.

That gcell column holds the channel's entrance, the west end of the channel fence, which covers the macros' side
halo from x = 621.6 to 626.4 um, and the VSS stripe of TopMetal1 at x = 624.98 to 627.18 um, whose stacked vias
at every VSS rail take further tracks on Metal2 to Metal5. The report gives the mouth gcells 23 to 26 horizontal
tracks. After the timing repair, 23 tie cells of the A_BIST_DIN and A_BIST_BM pins of banks 4 and 5 stood in the
halo strip, up to 380 um from their pins, and their wires ran back east along the channel through the mouth.

The repair replaces 252 of the macro ties. It puts the new ones on the nearest free rows outside the channel
fence, which is exclusive and admits no cell of another group: 170 beside the ends of the macros and 82 beyond
the ends of the column. ``join_by_loads`` then adds each tie to its macro's channel group, and the legalizer moves it
to the nearest site of the fence, which is the end of the channel. All 1,127 macro ties stood within 40 um of
their pins before the repair, and 186 stood further after it.

``join_by_loads`` (``flow/regions.tcl``) now moves a tie that joins a group from outside the group's region to the
middle of its loads, within the region, before the legalizer runs. The repair step moved 252 ties so, detailed
placement none, and every macro tie now stands within 40 um of its pin. Placement up to the repair is unchanged.
The fix acts on whatever ties a repair makes, so it serves the netlist with the added clock gates as well, where
242 ties were moved.

The mouth gcells of the final global route, before:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:23 usage:25 congestion:2
   	bbox = (619.2000, 532.8000) - (626.4000, 540.0000) on Layer -
   violation type: Horizontal congestion
   	comment: capacity:26 usage:27 congestion:1
   	bbox = (619.2000, 554.4000) - (626.4000, 561.6000) on Layer -
   violation type: Horizontal congestion
   	comment: capacity:26 usage:25 congestion:1
   	bbox = (619.2000, 590.4000) - (626.4000, 597.6000) on Layer -

and after, the whole report:

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:11 usage:12 congestion:1
   	bbox = (1418.4000, 489.6000) - (1425.6000, 496.8000) on Layer -
   violation type: Vertical congestion
   	comment: capacity:19 usage:19 congestion:1
   	bbox = (1425.6000, 799.2000) - (1432.8000, 806.4000) on Layer -
   violation type: Vertical congestion
   	comment: capacity:11 usage:12 congestion:1
   	bbox = (1490.4000, 820.8000) - (1497.6000, 828.0000) on Layer -

Both layouts were built from the same netlist (the r17 RTL) and compared at the flow's own seed:

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - overflow at the final global route
     - 5
     - 3
   * - channels 0 to 3
     - 0 / 0 / 4 / 0
     - 0 / 0 / 0 / 0
   * - east mouths 0 to 3
     - 0 / 0 / 0 / 0
     - 0 / 2 / 1 / 0
   * - elsewhere
     - 1
     - 0
   * - overflow at placement
     - 5
     - 5
   * - macro ties over 40 um from their pin
     - 186
     - 0
   * - setup / hold after the repair
     - +0.163 / +0.100 ns
     - +0.163 / +0.100 ns
   * - setup / hold at the global route
     - +0.979 / +0.047 ns
     - +1.030 / +0.047 ns
   * - global-route wire length
     - 4,954,439 um
     - 4,909,413 um
   * - detailed routing: wire length, vias, violations
     - 3,843,785 um, 363,742, 0
     - 3,806,961 um, 368,624, 0
   * - cells, cell area
     - 45,783, 843,625 um2
     - 45,783, 843,625 um2

One-track overflows move with small changes of the placement, so both trees were also placed with four further
seeds of the global placement, and the netlist with the added clock gates at seeds 1 to 3. The west side of the
column (the mouth corners and the west mouth boxes) took 13 tracks over the five seeds before the fix and none
after it. With the clock gates, seeds 1 and 2 took 10 tracks there before the fix and 1 after, at the west mouth
of channel 0. The east side keeps its overflow.

.. list-table::
   :header-rows: 1

   * - Netlist, seed
     - before: total (west side)
     - after: total (west side)
   * - r17 RTL, 1
     - 5 (4)
     - 3 (0)
   * - r17 RTL, 2
     - 6 (1)
     - 1 (0)
   * - r17 RTL, 3
     - 5 (0)
     - 9 (0)
   * - r17 RTL, 4
     - 7 (0)
     - 13 (0)
   * - r17 RTL, 5
     - 18 (8)
     - 9 (0)
   * - clock gates, 1
     - 14 (10)
     - 4 (1)
   * - clock gates, 2
     - 8 (0)
     - 10 (0)
   * - clock gates, 3
     - 11 (5)
     - 118 (27)

In the last run the router gave up its track model for the upper layers part way and ended with shallow overflow
all over the die. The same happened in three runs of the trials below.

The remaining overflow is vertical, on Metal2 and Metal4 along the column's east edge, at the east mouths of
channels 0 to 2 and the corners beside them. From x = 1411 to 1540 um and y = 360 to 830 um every gcell column
carries its full held-back capacity of 5 Metal2 and 12 Metal4 wires, 3 and 8 in the columns of a TopMetal1 stripe.
About half of the wires that cross this band belong to the memory-test read multiplexer (183 of 357 at
y = 806 um, 192 of 341 at y = 497 um), which the placer packs against the column between the east mouths. Three
trials on the fixed tree were rejected:

.. list-table::
   :header-rows: 1

   * - Trial
     - totals, seeds 1 to 5
     - outcome
   * - read multiplexer (491 cells) fenced in a 40 um strip, 40 um east of the east mouths
     - 2, 4, 0, 0, 1
     - The east side was clear in every run and the west side took 1 to 4 tracks in three. The wire grew by 0.4
       to 4%, and one run missed setup by 2.24 ns on a reset path strung through more than 30 buffers.
   * - TopMetal1 stripes shifted 14.56 um, clear of the column's edges
     - 2, 9, 11, 49, 3
     - No gain. It would also move the block's supply pins.
   * - hard blockage over the side-halo strips at both ends of every channel
     - 11, 21, 10, 16, 9
     - Worse in four runs of five.

Narrower via stacks under the supply stripes
--------------------------------------------

The vertical overflow along the column's east edge sat in the gcell columns of the TopMetal1 stripes at
x = 1,419.88 um (VDD) and 1,457.68 um (VSS), which had 11 vertical tracks against 19 in their neighbours. The grid
joined each stripe to every rail of its net by a stack of 1 x 5 cuts on Via1 to Via4, as wide as the stripe, and
every stack blocked the vertical tracks of Metal2 and Metal4 under it. The stack now has one cut on each layer
(``add_pdn_connect -max_columns 1`` in ``flow/grid.tcl``), with the grid generator's own patches for the minimum
metal area. The rails are fed at the same points, through one cut instead of five.

A local cut of the Metal2 reservation over the east flank (a region adjustment of 0.5) was tried first. The
router takes a region adjustment as a further cut of capacity, so the overflow rose to 108 tracks, and the trial
was dropped. Global placement driven by routability gave 10 tracks. After the stacks were narrowed, mouth boxes
reaching 25 and 35 um past the channel instead of 50 um, which keep the bank input registers nearer the channel's
rows, gave 17 and 11 tracks, since the east mouth boxes shrink with them and the east flank filled again.

The netlist with the added clock gates (commit 8d291a6), the tie fix and the narrower stacks, at the flow's seed on
8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - ties moved, stacks of 5 cuts
     - ties moved, stacks of 1 cut
   * - overflow at the final global route
     - 4
     - 3
   * - west mouths of channels 0 to 3
     - 1 / 0 / 0 / 0
     - 2 / 0 / 0 / 0
   * - column's east flank
     - 3
     - 0
   * - elsewhere
     - 0
     - 1 (vertical, x = 489.6 um, y = 1,130.4 um, west field)
   * - setup / hold at the global route
     - +1.030 / +0.047 ns (r17 netlist)
     - +1.308 / +0.068 ns
   * - detailed routing violations
     - 0
     - 0

What remains, from the final congestion report:

.. code-block:: text

   comment: capacity:23 usage:24 congestion:1
   bbox = (619.2000, 1159.2000) - (626.4000, 1166.4000) on Layer -
   comment: capacity:25 usage:26 congestion:1
   bbox = (619.2000, 1166.4000) - (626.4000, 1173.6000) on Layer -
   comment: capacity:19 usage:19 congestion:1
   bbox = (489.6000, 1130.4000) - (496.8000, 1137.6000) on Layer -

The two horizontal edges are the lowest rows of channel 0 at its west mouth, where the write-data bus of bank 1
(its bank input registers stand in the mouth box) runs east along the pin edge to the macro's A_DIN pins and to the
mask gates of bank 0. The channel's height was derived for 168 wires, and up to 254 cross a mouth, so the mouths
run near their held-back capacity. The overflow at global route is therefore not zero: 3 tracks, none short of
physical tracks, and detailed routing ends with 0 violations. A taller channel would need a new floorplan of the
column inside the frozen outline and was not tried.

A later look at the repaired database of the final layout found two further causes at channel 0's west mouth.
First, 50 buffers and inverters of long nets, mostly the scan-enable tree of the ingress units, joined channel 0's
group because a neighbour was a member, although none drives a cell of the channel. The fence then holds them, and
41 stand at the channel's west end, most in the lowest rows and in the side-halo strip. About 11 of the 26 nets on
the upper overflowing edge are such nets. Second, about 28 of the 64 ``bus_data`` registers of bank 1 stand below
the channel's rows in the mouth box, so their wires rise to the lowest rows to enter it. Releasing those buffers to
their loads before and after the repair left 2 tracks (one mouth edge and one on the east flank) but took hold at
global route from +0.068 to +0.024 ns, and a mouth box that keeps bank 1's registers within the channel's span
cleared the west mouth but brought 3 tracks back on the east flank and lost hold. Neither was kept. Joining a
buffer to a group only where it drives into the group, and a finer placement of the ``bus_data`` registers next to
the mouth, were not tried.

Not checked: sign-off, the final stage, extracted timing, antennas after detailed routing and the hold margin at
the fast corner beyond the flow's own report. The seed runs went only to global routing, and the detailed routing
above was run on the two global routes alone. These runs used 4 threads, with the seed and the thread count as
the only changes to the scripts. The stage scripts take the router's thread count from ``flow/bta/setup.tcl`` (8),
whatever ``THREADS`` says. At seed 1, 4 threads gave congestion reports identical to those of the 8-thread runs.

The remaining overflow was later removed by the changes of ``runs/r25_global_route.rst``.

r27: first layout of the 16-beam level
======================================

Flow run r27 built ``bta16``, the frozen RTL at 16 beams, from synthesis to GDS on 8 threads, with the released
flow and only the settings of ``flow/bta16/``. The figures below are from the flow of commit ``d843986``, whose
final DEF is the one that sign-off run s16 judged. The released level rebuilt from the same commit gives the final
DEF of release 1.1 byte for byte.

First netlist and outline
-------------------------

.. code-block:: text

                                           cells     area um2
   standard cells                          39554     723246.6
   logic cells (no buffers, no ties)       37039     700006.0
   buffers and delay cells                  2465      22877.8
   tie cells                                  50        362.9
   flops                                    9366     458881.7
   macros                                      8
   standard cells after the scan swap      39554     859406.4

The review estimated about 40,700 synthesized cells and 875,000 um2 after the scan swap. The netlist came out 1,146
cells and 15,594 um2 below, and the outline derived from it at 52% and 1.4:1 is 2,095.68 x 1,496.88 um
(3,136,981 um2, aspect 1.4000, utilization 0.5206), against the estimate of about 2,106 x 1,504 um. It is fixed in
``flow/bta16/outline.tcl``, and its derivation stands in the specification.

Pins
----

Spread over the whole column like the released level's 396, the 528 west pins stand 2.367 um apart, and the last pin
of beam 3 (``beam_data[127]``) fell 0.07 um south of band 0's lower edge, into the band of channel 1. The level
therefore spreads each band's 132 pins within the band (``west_pins_by_band``), 2.358 um apart in bands 0 and 3 and
2.377 um in bands 1 and 2, rounded to the Metal3 tracks. The own targets check finds every beam's pins inside its
channel's band, with at least 1.12 um to spare. The east pins are placed as released.

Placement
---------

The regions of the released floorplan took the wider level without change. Each west band holds the ingress of four
beams, and each west mouth the write queues of four beams.

.. code-block:: text

   region          overflow    H    V  gcells  cells  cell um2   row um2  density
   channel_0              0    0    0       0   1309   19252.6   51017.3    37.7%
   west_0                 0    0    0       0   4552   96772.8  172177.5    56.2%
   west_mouth_0           0    0    0       0    807   14237.6   27188.8    52.4%
   east_mouth_0           0    0    0       0    456   10717.7   17013.6    63.0%
   ...
   west_1                 1    1    0       1   4568   97164.7  174608.8    55.6%
   ...
   west_3                 0    0    0       0   4593   97166.6  172177.5    56.4%
   west_mouth_3           0    0    0       0    862   14720.2   27188.8    54.1%
   crossing               0    0    0       0    753   24356.5   47628.0    51.1%
   read_mux               0    0    0       0    533    8596.6   49696.4    17.3%
   elsewhere              1
   total                  2

The placement-stage estimate of the global route overflowed on 2 gcell edges (5 at 12 beams).

Timing at placement
-------------------

The placement report times the functional mode at the slow corner with scan flops, clock gates, 5% OCV and 0.25 ns
setup uncertainty, with ideal clocks and before the repair after the tree.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - ``bta`` (12 beams)
     - ``bta16``
   * - worst setup, all
     - -0.456 ns
     - -0.778 ns
   * - ingress (west field)
     - -0.46 ns, 47 endpoints below 0
     - -0.78 ns, 164 endpoints below 0
   * - bank write data at the west mouths
     - +0.56 ns (worst bank endpoint)
     - -0.61 ns, 10 endpoints below 0
   * - scheduler
     - -0.38 ns, 6 endpoints below 0
     - +0.56 ns
   * - crossbar, egress
     - met
     - met

The wider scheduler, with four beams a port and sixteen beams of state, is not critical at placement. Its worst data
path ends at ``u_scheduler.g_beam[14].position[3]`` with +0.56 ns, better than the released level's -0.38 ns.

The west field's worst paths start at ``u_scheduler.strobe``, the slot-strobe register in the north-east corner,
whose complement reaches every ingress unit. Synthesis shares one top-level inverter for all sixteen beams, and the
placer put it among its loads at the column's south-west corner, about 1,050 um south and 600 um west of the
register. The inverter
drives that wire in 1.56 ns before the buffer tree of the ingress units begins. The bank paths start at
``u_bist.test_block``, which blocks functional accesses during memory test. Its inverters are shared between banks
and carry a bank's name, so one of them stands in the fences of pair 3 and drives the write-data multiplexer of bank 1 at the
other end of the column (``sg13g2_inv_1``, 1.89 ns). Both are broadcasts of one register across the column's
height, and the cure for a broadcast is a buffer tree along its loads, which the repair after the clock tree
builds. The worst setup slack was -1.485 ns with the tree's clocks before that repair and +1.656 ns after it, with
hold at +0.100 ns, so no change to the placement was made for them.

The setup repair rebuilt part of the scan-enable tree in the shift mode with one buffer driving 10 pins, over IHP's
fanout limit of 8, which the first sign-off run (s15, below) failed in its electrical check. The repair stage now
splits a driver over the limit after the setup repair (``split_fanout`` in ``flow/repair.tcl``): the driver keeps its
nearest loads and the rest move behind a new buffer at their centre. At 16 beams it split one driver, at 12 beams
none.

Global route
------------

Both routes of the global-route stage end without overflow at the flow's seed, and no congestion report is
written. The final table of the second route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   ---------------------------------------------------------------------------------------
   Metal1           42834          7576           17.69%             0 /  0 /  0
   Metal2          215937         90083           41.72%             0 /  0 /  0
   Metal3          506560        138663           27.37%             0 /  0 /  0
   Metal4          526940        114080           21.65%             0 /  0 /  0
   Metal5          980725        208642           21.27%             0 /  0 /  0
   TopMetal1          91464          9751           10.66%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          2364460        568795           24.06%             0 /  0 /  0

Setup was +1.646 ns and hold +0.083 ns on the global routes, after 18 hold buffers and one macro-input driver raised
a size (``A_DIN[35]`` of bank 0, 0.492 ns, ``sg13g2_inv_1`` to ``sg13g2_inv_2``). Detailed routing ended with 0
violations, 4,143,430 um of wire and 395,707 vias.

The same scripts were run to the global route with the global placement's seeds 2, 3 and 4, on 4 threads, beside
the released level's figures with the same seeds (``runs/r25_global_route.rst``).

.. list-table::
   :header-rows: 1

   * - Seed
     - ``bta``: overflow, where
     - ``bta16``: overflow in both routes
     - ``bta16``: setup / hold at the global route (ns)
   * - flow's own (8 threads)
     - 0
     - 0
     - +1.646 / +0.083
   * - 2
     - 2: channel 3's west side-halo strip, between pair 2's east mouth box and the read multiplexer strip
     - 0
     - +1.790 / +0.079
   * - 3
     - 1: between pair 1's east mouth box and the strip
     - 0
     - +1.303 / +0.076
   * - 4
     - 1: channel 3's west side-halo strip
     - 0
     - +1.509 / +0.078

At every seed each channel, west mouth, east mouth, the east flank and the rest of the die carry 0 tracks over the
held-back capacity. The taller core leaves 29 and 30 rows north and south of the column against 24, and the west
field's ingress is a third larger at the same density, so the places where the released level ran at capacity have
more room.

Not kept and not run
--------------------

The first whole sign-off run of the level (s15, on the layout before the fanout split, in the working tree) passed
every check but three: mutants (the bench's reset check, fixed in the bench), electrical (the fanout above) and
record (no figures recorded yet). Its figures for that layout were setup +1.886 ns, hold +0.087 ns and 66.23 mW.
Placement seeds were not varied in the detailed route.

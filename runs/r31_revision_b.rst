r31: revision B, gating by load condition, spare cells and decap
=================================================================

Revision B reimplements ``bta`` and ``bta16`` from one RTL that holds the loss counter clear, with a clock gate on
every register group of 16 flops or more that loads in at most half of the workload's cycles (:doc:`../doc/plan`,
section "Revision B"). The layouts keep the outlines, macro places, pins and pin orders of release 1.2 and add spare
cell clusters and decap. Release 1.2 figures are from sign-off runs s11 (``bta``) and s16 (``bta16``); revision B
figures are from run s26r, ``signoff run --record`` of each level on the layouts that run s26 (``make -j2 signoff``
on a clean checkout of commit ``f2a550c``) had built, unless a row names another run.

Steps and runs
--------------

* Commit ``c5edf9f`` applied ECO 1's patches to the sources. It is the reference for the proof.
* ``make load_rates`` on that RTL measured every group's load condition over the workload (plan, section "Load
  rates"). The crossbar's word data load in 0.451 of the cycles, not in the estimated 0.51, so they are gated.
* Commit ``dd21c31`` gated 156 groups in ``bta16`` and 124 in ``bta``. The testbench passes at 12, 16 and 20 beams
  with the workload figures of release 1.3, and ``make reference-equivalence`` proved the synthesized netlist of
  each level equal to the RTL of ``c5edf9f`` with clock gates as enables (EQUIVALENT, ``bta16`` in 1,490 s). The same
  rule with the RTL of ``4dfd76e``, which lacks the clear, as the reference ends NOT-EQUIVALENT at ``pslverr`` and the
  clear synchronizer (run refeq_bad on ``bta``).
* Flow run rb0 (the gated RTL on the released flow, 4 threads) gave 33.18 mW for ``bta16`` and 24.91 mW for ``bta``
  in the power check, with setup +1.745 and +1.175 ns.
* Runs rb1 and rb2 added the spare clusters and decap (commit ``76fc56a``). The final global route of both ends
  without overflow, router violations 0, and the own checks with their spoiled inputs pass.
* Run s25, ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``43c772a``, ended with SIGNOFF FAIL:
  28 checks passed on ``bta`` and 29 on ``bta16``. Both failed crossings, and ``bta`` also failed electrical.
* Commit ``f2a550c`` mended both. Run s26, ``make -j2 signoff SIGNOFF_FLAGS="--record --release"`` on a clean
  checkout of it, rebuilt both levels to GDS, passed the own checks, their spoiled inputs and the views read-back, and
  then stopped at the sign-off, which refuses to record and apply the release bars in one run ("CI and releases
  compare figures with the record; write it in a run of your own").
* Run s26r, ``signoff run --record`` of each level on s26's layouts, ended with SIGNOFF PASS on both (30 checks
  passed, the record not applicable in a run that writes it). Its figures are committed in ``runs/signoff.csv``.
* Run s27, ``make -j2 signoff SIGNOFF_FLAGS=--release`` in the clone of s26 at commit ``91c5290``, which holds the
  record, reused s26's layouts through make's content stamps, ran the own checks, their spoiled inputs, the hand-off
  views and their read-back again, and ended in 28 minutes with SIGNOFF PASS for both levels under the release bars
  (31 checks each, record 20 of 20). CI passed in 696 s on ``f2a550c``.

What failed on the way
----------------------

Crossings (s25, both levels)::

    fail unlisted/func: 34 crossings with no [[crossing]] entry: u_apb.clear_request (pclk) to
    u_config_sync.u_clear_sync.first_stage (clk_core), u_apb.clear_select[1] (pclk) to
    u_config_sync.queue_full_cycles[9] (clk_core), u_config_sync.clear_acknowledge (clk_core) to
    u_apb.u_clear_acknowledge_sync.first_stage (pclk).

The clear's handshake and select were listed in release 1.3's ECO configurations, which left the head with the ECO
levels, and not in the shared configuration. They are listed there again with the same schemes and reasons.

Electrical (s25, ``bta``)::

    fail fanout/shift/slow_1p08V_125C: 2 pins over; worst fanout_split10336/X 10 (at most 8),
    fanout_split10337/X 10 (at most 8)

The hold repair on the global routes hung a buffer on each of two scan-enable nets that the fanout split had left at
eight loads, beside the read-data registers of banks 0 and 7. The split moved to ``flow/fanout.tcl`` and runs again
after that repair, which split both nets (flow run rb3: electrical 19 of 19, crossings 12 of 12).

The spare clusters' clock gate was first tied off (enable low), as the plan had it. The stage checks of the flow then
stopped at the scan stitch, because in the functional mode, with ``scan_en`` held at 0, the timer finds the spare
flops unclocked ("There are 34 unclocked register/latch pins; 64 unconstrained endpoints"), and sign-off's
constrained check refuses the same report. The gate's enable is tied high, so the spare flops are clocked and hold
their tied data.

Power
-----

Workload power at the typical corner, from sign-off's power check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bta`` 1.2
     - ``bta`` B
     - ``bta16`` 1.2
     - ``bta16`` B
   * - total
     - 52.26 mW
     - 25.79 mW
     - 66.19 mW
     - 33.75 mW
   * - clock tree and gates
     - 13.28 mW
     - 6.09 mW
     - 16.37 mW
     - 7.40 mW
   * - flops
     - 
     - 12.92 mW
     - 37.91 mW
     - 16.12 mW
   * - macros
     - 
     - 4.05 mW
     - 6.91 mW
     - 6.91 mW

Power of ``bta16`` by unit (``make load_rates`` with the instance tables of the power checks of s16 and s25), in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.2
     - B
   * - ingress
     - 20.28
     - 4.90
   * - banks (macros 6.91 of it)
     - 16.31
     - 11.65
   * - crossbar
     - 3.57
     - 3.10
   * - scheduler
     - 4.13
     - 2.37
   * - egress
     - 2.26
     - 2.26
   * - APB, configuration, memory test
     - 0.82
     - 0.86
   * - clock tree cells
     - 16.22
     - 6.62
   * - other buffers
     - 2.65
     - 1.99
   * - all
     - 66.23
     - 33.75

Flop power of ``bta16``'s register groups, whole block, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Load rate
     - 1.2
     - B
   * - ingress sample
     - 512
     - 0.128
     - 2.35
     - 1.68
   * - ingress pair
     - 512
     - 0.063
     - 2.13
     - 0.37
   * - ingress odd word and address
     - 688
     - 0.063
     - 2.91
     - 0.44
   * - ingress queue head
     - 1,200
     - 0.063
     - 5.08
     - 0.68
   * - ingress queue tail
     - 1,200
     - 0
     - 6.16
     - 0.21
   * - bank write bus
     - 512
     - 0.126
     - 2.45
     - 0.89
   * - bank read data
     - 512
     - 0.225
     - 2.94
     - 1.48
   * - bank mouth data
     - 512
     - 0.225
     - 2.56
     - 1.05
   * - crossbar word data
     - 256
     - 0.451
     - 1.61
     - 1.16
   * - scheduler position, due head, due tail
     - 816
     - 0.121, 0.113, 0
     - 2.11
     - 0.41
   * - egress (kept)
     - 344
     - 0.789
     - 2.14
     - 2.14

The sample register keeps most of its power because its data input toggles with the west pins in every cycle of a
valid sample. The 6,720 gated flops took 30.30 mW in release 1.2 and 8.35 mW now. The clock tree cells fell from
16.22 to 6.62 mW, most of it on the ingress write clocks (6.81 to 0.74 mW), whose gate ran while the beam ran.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bta`` 1.2
     - ``bta`` B
     - ``bta16`` 1.2
     - ``bta16`` B
   * - clock gates
     - 38
     - 162 and 28 spare
     - 46
     - 202 and 28 spare
   * - clock power
     - 13.28 mW
     - 6.09 mW
     - 16.37 mW
     - 7.40 mW
   * - skew over all registers
     - 0.313 ns
     - 0.351 ns
     - 0.293 ns
     - 0.312 ns
   * - mean arrival of ``clk_core``, slow corner
     - 1.702 ns
     - 1.716 ns
     - 1.709 ns
     - 1.824 ns
   * - clock transition, worst
     - 
     - 70 ps
     - 73 ps
     - 65 ps

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bta`` 1.2
     - ``bta`` B
     - ``bta16`` 1.2
     - ``bta16`` B
   * - synthesized cells
     - 35,616
     - 25,495
     - 39,554
     - 28,027
   * - logic cells
     - 33,294
     - 23,955
     - 37,039
     - 26,276
   * - cell area of the final layout
     - 831,325 um2
     - 750,374 um2
     - 947,295 um2
     - 862,023 um2
   * - utilization at the floorplan
     - 0.5134
     - 0.4846
     - 0.5206
     - 0.4907
   * - utilization of the final layout (cells and macros over core)
     - 
     - 51.36%
     - 54.91%
     - 52.15%
   * - spare cells
     - 
     - 280 in 28 clusters
     - 
     - 280 in 28 clusters
   * - decap cells, capacitance
     - 
     - 106,895, 3.67 nF
     - 
     - 111,565, 3.82 nF

A cluster takes about 167 um2, so the 28 clusters take about 4,670 um2, 0.54% of ``bta16``'s cell area. The
farthest point of a field lies 206.5 um from a cluster in ``bta16`` and 204.0 um in ``bta``.

Timing
------

Worst slack in ns from sign-off, setup / hold:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``bta`` 1.2
     - ``bta`` B
     - ``bta16`` 1.2
     - ``bta16`` B
   * - functional, slow
     - +1.766 / (fast) +0.075
     - +1.705 / +0.267
     - +1.858 / (fast) +0.083
     - +1.619 / +0.292
   * - functional, typical
     -
     - +2.699 / +0.159
     -
     - +2.577 / +0.176
   * - functional, fast
     -
     - +3.163 / +0.093
     -
     - +3.094 / +0.102
   * - scan shift, slow
     -
     - +3.633 / +0.267
     -
     - +2.065 / +0.292
   * - scan shift, typical
     -
     - +5.399 / +0.159
     -
     - +4.503 / +0.176
   * - scan shift, fast
     -
     - +6.398 / +0.093
     -
     - +5.876 / +0.102

In ``bta16`` the worst functional setup path at the slow corner is now the recovery of the core reset, from the
reset synchronizer's second stage to an egress output register (run s25). The tree is 0.11 ns deeper than release
1.2's, and the reset tree reaches the far registers later. Hold at the fast corner is worst on an APB working
register, fed from the APB reset synchronizer.

IR drop and routing
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bta`` 1.2
     - ``bta`` B
     - ``bta16`` 1.2
     - ``bta16`` B
   * - static IR drop, worst rail
     - 0.266%
     - 0.233%
     - 0.271%
     - 0.225%
   * - final global route overflow, flow's seed (1)
     - 0
     - 0
     - 0
     - 0
   * - seed 2
     - 
     - 1 track (Metal1)
     - 
     - 0
   * - seed 3
     - 
     - 0
     - 
     - 0
   * - seed 4
     - 
     - 0
     - 
     - 0
   * - wire length
     - 3.756 m
     - 3.569 m
     - 4.143 m
     - 3.839 m

The seed runs went to global routing alone, on 4 threads, from commit ``76fc56a`` with ``PLACE_SEED`` (added in
``b696f31``, which does not change the flow's own layouts). ``bta`` at seed 2 ends 1 track over the held-back
capacity on Metal1, after the router had fallen back to routing the upper layers off their tracks; it was not
routed in detail. The tightest global-route areas lie in the east field near the scheduler, at 106% to 118% of what
detailed routing can fill over at most 0.1% of the die.

Not run or not checked
----------------------

Detailed routing at the other seeds. Metal density. The hold-multiplexer cells are not split out of each unit's
power, since they carry names that synthesis gave them. Power at 20 beams.

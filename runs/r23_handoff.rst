r23: hand-off views of the signed-off layout, read back
=======================================================

``make signoff`` from a clean checkout of commit ``baf72d4`` (run s8) rebuilt the layout of run s7, ran the own
checks, wrote the hand-off views with ``make handoff`` and read them back with ``make check-views``, before the
whole sign-off. The final DEF and netlist are byte for byte those of s7.

Views
-----

``make handoff`` writes each corner's parasitics and timing model in a session of its own, then the constraints of
both modes in a third session, and copies the merged GDS. The files of s8, in ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Size, bytes
     - Contents
   * - ``bta.gds``
     - 66,425,248
     - final layout, merged with the kit's cell and macro layouts
   * - ``bta.lef``
     - 1,053,782
     - abstract: outline, pins, supply pins and obstructions
   * - ``bta.v``
     - 11,736,185
     - final netlist
   * - ``bta_slow.lib``
     - 3,042,350
     - timing model, functional mode, slow corner
   * - ``bta_fast.lib``
     - 3,025,982
     - timing model, functional mode, fast corner
   * - ``bta_slow.spef``
     - 74,794,976
     - parasitics at the slow corner
   * - ``bta_fast.spef``
     - 74,794,814
     - parasitics at the fast corner
   * - ``bta_func.sdc``
     - 471,932
     - constraints of the functional mode
   * - ``bta_shift.sdc``
     - 310,179
     - constraints of scan shift

Every file but the GDS, which carries the time it was written, has the same SHA-256 as the views that ``make
handoff`` wrote from the same layout in the working tree.

Read-back
---------

The own views check found the abstract equal to the die (2,037.6 by 1,455.3 um), every one of the 895 port bits of
the final netlist in the LEF and in both models, each LEF pin on its edge and equal to the DEF's pin, and the 396
west and 172 east pins in the order of ``flow/pins/``. It then timed a top that holds only ``bta`` in one session a
mode and corner, with the chip's registers at the mean arrival of ``doc/integration.rst`` (s7: 1.604 and 0.667 ns
for ``clk_core``, 1.650 and 0.666 ns for ``pclk``, 1.608 and 0.667 ns in shift)::

    group        mode   corner ports  setup ns  at                  hold ns  at
    west         func   slow     396     1.923  beam_valid[1]         0.483  beam_data[268]
    east         func   fast     172     3.508  demod_beam[2]         0.080  demod_data[122]
    bist         func   fast     207     3.143  bist_en               0.103  bist_dout[35]
    VIEWS PASS, 0 failures

Its failing counterpart, without ``demod_valid[2]`` in the slow model and without ``beam_data[17]`` in the LEF,
failed in both cases, as in r21.

The sign-off figures below come from a replay of sign-off's timing of s7 in openroad, from its final database, its
parasitics and the constraints of the mode, which searched every path from each group's inputs and to its outputs.
The replay gave sign-off's own worst figures where the run reports them (hold +0.072 ns at ``bist_bank[2]``, output
hold +0.151 ns at ``demod_data[122]``, setup +3.145 ns at the memory-test gate, fast corner).

.. list-table:: Port groups, read-back against sign-off run s7 (setup / hold, ns)
   :header-rows: 1

   * - Group
     - Corner
     - Read-back
     - Sign-off
     - Difference
     - Reason for a difference over 50 ps
   * - west
     - slow
     - 1.923 / 0.483
     - 1.962 / 0.416
     - -0.039 / +0.067
     - hold: (a)
   * - west
     - fast
     - 3.583 / 0.201
     - 3.648 / 0.129
     - -0.065 / +0.072
     - setup: (c); hold: (a) and (b)
   * - slot_strobe
     - slow
     - 3.508 / 0.420
     - 3.466 / 0.344
     - +0.042 / +0.076
     - hold: (a)
   * - slot_strobe
     - fast
     - 3.975 / 0.167
     - 3.993 / 0.103
     - -0.018 / +0.064
     - hold: (a) and (b)
   * - east
     - slow
     - 2.828 / 0.351
     - 2.938 / 0.451
     - -0.110 / -0.100
     - both: (a), which favours sign-off at the outputs, and (b)
   * - east
     - fast
     - 3.508 / 0.080
     - 3.527 / 0.151
     - -0.019 / -0.071
     - hold: (a) and (b)
   * - APB
     - slow
     - 13.534 / 0.397
     - 13.526 / 0.377
     - +0.008 / +0.020
     -
   * - APB
     - fast
     - 14.261 / 0.139
     - 14.259 / 0.117
     - +0.002 / +0.022
     -
   * - memory test
     - slow
     - 1.860 / 0.351
     - 1.816 / 0.265
     - +0.044 / +0.086
     - hold: (a)
   * - memory test
     - fast
     - 3.143 / 0.103
     - 3.145 / 0.072
     - -0.002 / +0.031
     -
   * - scan (shift)
     - slow
     - 16.953 / 0.473
     - 17.087 / 0.415
     - -0.134 / +0.058
     - setup at ``scan_out[9]``: (a) and (c); hold: (a)
   * - scan (shift)
     - fast
     - 18.832 / 0.157
     - 18.846 / 0.120
     - -0.014 / +0.037
     -

The causes are those found in r21:

* (a) Reference derate. Sign-off counts each budget from a register's clock pin whose arrival carries the 5%
  derate, early on hold paths and late on setup paths, which is 80 ps at the slow corner and 33 ps at the fast one
  for ``clk_core``. The read-back places the chip's registers exactly at the mean, so its inputs read more hold and
  its outputs less than sign-off's.
* (b) The views' clock tree. The views' parasitics come from the router's extraction with the kit's nominal rules,
  scaled for each corner, and place the block's registers a little earlier than sign-off's parasitics do. r21
  measured 17 ps (slow) and 44 ps (fast) on the s5 layout. It was not measured again here.
* (c) Setup arcs of the models. The model writer's input setup times exceed the paths that they stand for by about
  80 ps, which errs on the safe side.

No group's slack is negative in either reading. The east outputs keep the least hold at the top (0.080 ns at the
fast corner), so a chip whose registers run earlier than the block's mean arrival loses that margin first.

Not checked: the budgets of ``scan_en`` and the resets, the functional ports in shift, the typical corner, the
SPEF and SDC of the hand-off against sign-off's, the LEF's obstructions and antenna figures, and the order of the
north and south pins, which the specification leaves free.

r21: hand-off views read back at a top
======================================

The hand-off views of the signed-off layout (``make handoff`` on the final database of sign-off run s5, whose
figures equal those of s4 in ``doc/integration.rst``) were read back as chip integration will read them. The target
``check-views`` of ``checks/views.mk`` writes a top netlist that holds only ``bta``, with the ports of the final
netlist, and links it in openroad against the technology LEF, the abstract ``bta.lef`` and one corner's model, in
one session for each mode and corner. The clocks at the block's pins are propagated, and the top has no tree, so the
block's pins see the edge at the top's ports. The top's registers are virtual clocks with a source latency equal to
the mean arrival at the block's registers that ``doc/integration.rst`` gives (1.690 and 0.714 ns for ``clk_core``,
1.663 and 0.669 ns for ``pclk``, 1.689 and 0.711 ns in shift). The port budgets are those of
``constraints/core_ports.sdc``, ``apb_ports.sdc`` and ``scan_ports.sdc``, counted from these virtual clocks, with
the drivers and loads of ``environment.sdc`` and the uncertainty and 5% derates of ``variation.sdc``. The scan ports
are timed in shift, at 40 ns with both clock pins on the one test clock, and the functional ports in the functional
mode.

The same target holds the abstract to the final DEF. The LEF size equals the die (2,037.6 by 1,455.3 um), every one
of the 895 port bits of the final netlist has a pin in the LEF and in both models with its direction, each LEF pin
equals the DEF's pin shape and touches the edge that ``doc/interface.rst`` names for its port, and the 396 west and
172 east pins stand from north to south in the order of ``flow/pins/west.txt`` and ``east.txt``. Every check passed
in 7 seconds::

    group        mode   corner ports  setup ns  at                  hold ns  at
    west         func   slow     396     2.090  beam_valid[10]        0.472  beam_data[378]
    east         func   fast     172     3.571  demod_data[127]       0.067  demod_symbol[1]
    scan         shift  fast      32    18.763  scan_out[13]          0.152  scan_in[1]
    VIEWS PASS, 0 failures

Sign-off's figures below are the worst slack of every endpoint in s5's ``timing/MODE/CORNER/sta.tsv`` whose path
starts at an input of the group or ends at an output of it. A replay of sign-off's timing in openroad from s5's
database, parasitics and constraints gave the same figures to 0.1 ps, and also when it searched every path from the
group's inputs. Three causes account for the differences:

* (a) Reference derate. Sign-off counts a budget from a register's clock pin whose arrival carries the 5% derate,
  late on setup paths and early on hold paths. That makes the inputs 5% of the arrival more pessimistic and the
  outputs as much more optimistic than the read-back, which places the top's registers exactly at the mean: 85 ps
  at the slow corner and 36 ps at the fast one for ``clk_core``, 83 and 33 ps for ``pclk``.
* (b) Clock tree of the views. The parasitics of the views, extracted by the router with the kit's nominal rules
  and scaled by 1.12 and 0.88, put the mean arrival of ``clk_core`` at 1.673 ns (slow) and 0.670 ns (fast), 17 and
  44 ps before sign-off's, and that of ``pclk`` at 1.696 ns (slow), 33 ps after it. These means were taken with
  sign-off's own helper on s5's database with the views' parasitics. An earlier block clock gives the inputs hold
  and takes setup from them, and does the reverse at the outputs.
* (c) Setup arcs of the models. The inputs' setup times of the models are higher than the paths that they stand
  for. For ``beam_valid[10]`` at the slow corner the model gives 1.053 ns at the top's slews, where the same path,
  timed flat with the views' parasitics and the same derates, needs 0.973 ns. A model written with the derates at
  1.0 gives 0.871 ns against 0.793 ns flat, so the excess of about 80 ps comes from the model writer, not from the
  derates. Its cause was not found. It errs on the safe side.

.. list-table:: Port groups, read-back against sign-off run s5 (setup / hold, ns)
   :header-rows: 1

   * - Group
     - Corner
     - Read-back
     - Sign-off
     - Difference
     - Reason for a difference over 50 ps
   * - west
     - slow
     - 2.090 / 0.472
     - 2.133 / 0.383
     - -0.043 / +0.089
     - hold: (a) 85 and (b) 17 ps; setup: (c) 111 ps offsets (a) less (b)
   * - west
     - fast
     - 3.680 / 0.197
     - 3.742 / 0.119
     - -0.062 / +0.078
     - setup: (c) 54, (b) 44 less (a) 36 ps; hold: (a) 36 and (b) 44 ps
   * - slot_strobe
     - slow
     - 3.489 / 0.454
     - 3.454 / 0.354
     - +0.035 / +0.100
     - hold: (a) and (b)
   * - slot_strobe
     - fast
     - 3.962 / 0.186
     - 3.996 / 0.096
     - -0.034 / +0.090
     - hold: (a) and (b)
   * - east
     - slow
     - 2.987 / 0.345
     - 3.073 / 0.467
     - -0.086 / -0.122
     - setup: (a) 85 less (b) 17 ps; hold: (a) 85 and (b) 17 ps; 20 ps or less from the models' tables
   * - east
     - fast
     - 3.571 / 0.067
     - 3.567 / 0.157
     - +0.004 / -0.090
     - hold: (a) 36 and (b) 44 ps
   * - APB
     - slow
     - 13.285 / 0.379
     - 13.420 / 0.346
     - -0.135 / +0.033
     - setup at ``prdata[1]``: (a) 83 and (b) 33 ps on ``pclk``
   * - APB
     - fast
     - 14.184 / 0.118
     - 14.228 / 0.098
     - -0.044 / +0.020
     -
   * - memory test
     - slow
     - 2.022 / 0.386
     - 2.028 / 0.289
     - -0.006 / +0.097
     - hold: (a) and (b); setup: (c) 74 ps offsets (a) less (b)
   * - memory test
     - fast
     - 3.114 / 0.138
     - 3.164 / 0.072
     - -0.050 / +0.066
     - hold: another port binds (``bist_dout[48]``); ``bist_bank[0]`` reads 0.155, (a) and (b)
   * - scan (shift)
     - slow
     - 16.966 / 0.425
     - 17.063 / 0.345
     - -0.097 / +0.080
     - setup at ``scan_out[13]``: (a) 84 less (b) 17 ps, 30 ps from the tables; hold: (a) and (b)
   * - scan (shift)
     - fast
     - 18.763 / 0.152
     - 18.764 / 0.076
     - -0.001 / +0.076
     - hold: (a) and (b)

The hold of the ``clk_core`` inputs at the fast corner therefore reads 76 to 90 ps better at the top than at
sign-off, and that of the east outputs 90 ps worse (0.067 ns). A chip that balances its tree to the documented
arrival of 0.714 ns is timed against a block whose own views clock it 44 ps earlier.

The check was seen to fail on two spoiled views (``make check-views-fails``). Without the pin group of
``demod_valid[2]`` in the slow model::

    FAIL func slow: demod_valid[2]: no pin in bta_slow.lib
    FAIL shift slow: demod_valid[2]: no pin in bta_slow.lib
    VIEWS FAIL, 8 failures

The timer alone would have passed that bit, since a Liberty bus makes all its bits from its type, so the check also
reads the pin groups from the model's text. Without the pin of ``beam_data[17]`` in the LEF, both the pin check and
every session fail::

    FAIL pins: 895 port bits of the final netlist have a LEF pin: not beam_data[17]; 395 west pins of the LEF in
        the order of west.txt (396 names) from north to south: first difference at beam_data[18] for beam_data[17]
    FAIL func slow: beam_data[17]: no pin in bta.lef
    VIEWS FAIL, 17 failures

Three things were found in the views on the way. First, the model writer derates the setup and hold arcs but not the
clock-to-output arcs. A slow model written with the derates at 1.0 had the same clock-to-output arcs and setup and
hold arcs 0.09 to 0.18 ns lower. The chip must therefore derate the block's instance by 5%, like its own cells, as
the read-back does. Second, with ideal clocks the timer subtracts the model's clock tree path from each arc and
check of the block, the earliest one (that of the SRAMs) on hold paths, so the block's registers no longer sit where
the views put them. A first trial of the read-back with ideal clocks and the latency on the outside clocks failed
hold at the east (-0.107 ns), APB (-0.881 ns) and scan (-0.356 ns) outputs at the slow corner. The chip must time
the block's ports with propagated clocks. Third, ``pwdata[31:26]`` connect to nothing inside the block, and
``scan_en`` and ``test_mode`` have no arc in the models, which hold them by case analysis. Each corner's model comes
from a session of its own: all 1,144 clock-to-output arcs of ``bta_fast.lib`` are 0.37 to 0.41 times those of
``bta_slow.lib``, and the setup and hold arcs 0.40 at the median, so ``flow/handoff.tcl`` was left as it is.

Not checked: the budgets of ``scan_en`` (no arc in the models) and of the resets, the functional ports in shift, the
typical corner (no typical model is handed off), the GDS, SPEF and SDC of the hand-off, the LEF's obstructions and
antenna figures, and the order of the north and south pins, which the specification leaves free. The arrivals that
the check uses are the documented ones of s4, so they must be measured again with each new layout.

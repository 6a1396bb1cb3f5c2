Design review
=============

Readings of the plan against the requirements found the cases below, the first before design work, the second during
the first implementation, the third on the signed-off layout, the fourth on the 16-beam level, then on ECO 1, on
revision B, on ECO 2 and on revision C. Each row gives the
failing case that was shown, its severity, the change to the specification, and the testbench run (``+test=NAME``)
or flow run that covers it. The runs are described in :doc:`plan` and their results in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At offset 1 a sample became due before the later sample of its pair arrived, and beam 0 delivered sample 758
       in place of 1014. At offset 0 every even sample failed, and at the largest offset the word was overwritten
       before it was read.
     - high
     - Total delay D = 2R - 4 and legal offsets 0 to D - 4, so that every due sample is at least one whole pair
       behind the newest written word and two samples inside the ring. Illegal offsets are refused. The RTL asserts
       that no read addresses a word in a pair register or write queue.
     - ``offsets`` (both ends of the range, every slot, both beams of a bank with synchronous valids), ``apb``
       (illegal offset refused)
   * - R2
     - The offset was taken as a lead, so with the strobe at cycle 1,000 and beam 2 at offset 40 the slot started
       80 samples early and cut into the next symbol.
     - high
     - The offset is the beam's lag. Sample number ``offset`` after the strobe starts the slot, and every beam is
       delayed to the same total D.
     - ``offsets`` (offsets 0, 40 and 200, first data samples of symbols 0 and 1)
   * - R3
     - Beam 5, enabled at offset 200, delivered samples taken while its ingress was gated, with ``demod_valid`` high
       and stale data.
     - medium
     - A beam starts writing at the strobe that applies its enable, and its read side starts at sample D, so only
       words written since the enable are read.
     - ``enables``, and the four-state simulation (no X on ``demod_data`` while ``demod_valid`` is high)
   * - R4
     - With fixed regions of 128 words, 12 beams had a window of 256 samples against the required 341, and offset
       300 read a sample overwritten 44 samples earlier.
     - high
     - Regions of floor(2048/BEAMS) words end to end over all banks, windows of 340, 256 and 204 samples at 12, 16
       and 20 beams. Beams that share a read slot stay 341 words or more apart.
     - the testbench at 12 beams (sign-off's bench) and at 16 and 20 beams (``make bench-sizes``) with offsets at
       the top of the range
   * - R5
     - A reset of one domain alone made or missed a transfer by the parity of earlier commits, so one APB reset
       disabled every beam at the next strobe.
     - high
     - Four-phase handshake with request and acknowledge reset low, sent from a holding register, so a reset ends a
       handshake and never starts one. The core asks for a resend after its reset.
     - ``resets`` (each reset alone in mid-traffic after odd and even commit counts, an access in the first cycle
       after release)
   * - R6
     - The datasheet forbids access in the cycle before and after ``A_BIST_EN`` changes, and a switch-over met a
       functional access in about 37% of cases. In shift the scanned memory-test registers toggled the macro's BIST
       pins.
     - medium
     - The macro's BIST port is tied off. Memory test enters through the functional multiplexers and owns every bank
       while ``bist_en`` is high. ``test_mode`` holds ``A_MEN`` low.
     - ``bist``, the SRAM-wrapper assertion, and the scan shift simulation
   * - R7
     - With separate memory-test buses a channel carried about 340 wires where its Metal3 had 214 tracks.
     - high
     - Memory test shares the functional write and read wires. A channel carries the two banks' write and read
       buses and about 40 other nets on Metal3 and Metal5, with the Metal5 supply stripes kept off the channels.
     - global-route overflow per channel after the first placement (``runs/``)
   * - R8
     - 836 flops filled 75% of a 90 um channel before muxes, clock and hold cells, and the column left 35 um of a
       1,390 um core.
     - medium
     - Write queues, write multiplexers and the memory-test stage at the west mouth. Only read-data registers, the
       arbiter, mask gates and hold padding in a channel. Pairs back to back 5 um apart, a column of 1,250 um.
     - density per channel after global placement, and the floorplan check
   * - R9
     - Macro input hold is 1.05 ns at the slow corner, and a register beside the pin gave about 0.3 ns, so slack was
       near -0.8 ns on up to 1,160 inputs.
     - medium
     - Hold is budgeted at both corners. The macro clocks are taken early from the tree, and delay cells are counted
       in the channel area. The flow repairs hold at both corners.
     - timing after the clock tree, hold at the macro pins at the slow corner
   * - R10
     - A first count of 28,600 cells at 16 beams would make 20 beams nearest 32,000, and 35,000 would make 12.
     - none
     - No change. The count at 16 beams is recorded at the first synthesis, and the chosen beam count and its
       meaning for the four instances are stated in the README and the integration notes.
     - first synthesis at 16 beams (``runs/``), the testbench at 12, 16 and 20 beams

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With D = 240, a commit that moved an offset from 10 to 30 at a strobe took effect at once and skipped 20
       samples of the last symbol of the slot before. A disable at the strobe left the demodulator 784 of 1,024
       samples.
     - high
     - Offset, plan and disable take effect at each beam's switchover, the arrival of its sample D after the strobe.
       A disabled beam keeps writing and reading until then.
     - ``enables`` (offset 10 to 30 with a new plan, and a disable, each with the last symbol checked whole)
   * - S2
     - With a toggle handshake, an APB reset just after the core acknowledged a commit made the core take a second
       transfer from cleared registers, and the request could circulate while the reset lasted.
     - high
     - Four-phase handshake with both sides reset low. A request starts only while the acknowledge is low, and the
       data come from a holding register that ``presetn`` does not clear.
     - ``resets`` (APB reset during and after a commit)
   * - S3
     - Memory test reaches all 64 mask pins of each macro, which adds 128 mask wires to a channel's west end. The
       channel would need 104 um, and the column would fill the core height.
     - high
     - The mask for the bank under test rides on the idle facing bank's write-data bus, gated at the mask pins by an
       OR per bit, so the mask is all ones outside memory test. No mask wire runs along a channel.
     - ``bist`` (masked writes on every bank), global-route overflow per channel
   * - S4
     - With no committed copy, a core reset while software had written 8 of 16 new offsets gave the core a mix of old
       and new offsets, and a strobe long after a commit could sample registers that ``pclk`` was changing.
     - high
     - A commit copies the working registers into the holding register, which feeds the transfer and every resend.
       A second commit while one is in flight is refused.
     - ``resets`` (core reset with uncommitted edits), ``apb`` (write and commit while a transfer is in flight)

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The staged set, the configuration in force, both plan banks, the status snapshot and its APB copy, and the
       memory-test request words (690 flops) load at most once per strobe, commit, status handshake or test request,
       yet were clocked every cycle through hold multiplexers.
     - low
     - Each group has its own clock gate with ``scan_en`` as test enable. 5,124 of 7,933 flops are gated, against
       4,434 before.
     - own clock-gating check (each unit of the plan's table has gated flops, at least 60% of all flops gated),
       clock power of the workload in sign-off, ``runs/r20_clock_gating.rst``
   * - C2
     - The final global route kept 5 tracks over the held-back capacity, 4 at the west mouth of channel 2, where
       repair ties of banks 4 and 5 stood at the channel's end up to 380 um from their pins, and the stacks under
       the supply stripes took the east flank's vertical tracks.
     - medium
     - Repair ties are moved to their loads inside the channel, and the stripe-to-rail stacks have one cut a layer.
       Buffers join a fence only where they drive one of its cells, and others standing in it go to their loads.
       The memory-test read multiplexer has a strip of its own beyond the east mouths. Hold is repaired again on
       the global routes. The final global route has no overflow.
     - ``runs/r19_mouth_overflow.rst``, ``runs/r25_global_route.rst``, congestion report of every flow run

Review of the 16-beam level
---------------------------

The 16-beam level ``bta16`` was read against the requirements, the plan and the released specification, and its
budgets were computed again at 16 beams.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The west pin pitch was taken as the core height over 528 pins, about 2.8 um. Spread so, beam 0's pins stood
       about 69 um north of the column, where no west band exists, and beam 4's pins fell into band 0, so channel c
       no longer took exactly beams 4c to 4c+3.
     - low
     - The west pins stay along the column's 1,249.96 um, about 2.37 um apart (2.10 to 2.52 um on the Metal3
       tracks). Each band's 132 pins are spread within the band, since spread over the whole column the last pin
       of beam 3 stood 0.07 um inside band 1.
     - own targets check on ``bta16`` (west pins grouped by beam, each beam's pins inside its channel's band, with
       a pin moved across a band edge as its spoiled input), the floorplan stage's band lookup
   * - D2
     - The area estimate took the clock-gating saving off the first count at 16 beams (877,655 um2), which predates
       the growth to the freeze, and so counted the saving twice.
     - low
     - The estimate is about 875,000 um2, and the outline is taken from the level's first netlist alone: 859,406
       um2 after the scan swap, 2,095.68 x 1,496.88 um.
     - the derivation table of ``bta16`` in :doc:`plan`, own targets check (utilization 0.5206 at the frozen
       netlist, aspect 1.4000, die equal to the frozen outline)

Review of ECO 1
---------------

The clear of ``DROPPED`` and ``QUEUE_FULL`` (:doc:`interface`, section "Loss counter clear"; :doc:`plan`,
section "ECO 1: clearing the loss counters") was worked through operation, both resets and the sign-off's checks,
against the released interface specification and the RTL of the configuration synchronizer and the APB registers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ``clk_core`` chains of ``bta`` hold 497 or 498 flops, and the own scan shift and floorplan checks hold
       them within one flop of each other. The configuration synchronizer lies in the north-east corner, nearest
       chains 13 and 14 (498 each), so stitching the clear's new ``clk_core`` flops into the nearest chain would
       give 501 against 497 (593 or 594 against 590 in ``bta16``).
     - medium
     - Each new ``clk_core`` flop joins a different chain shorter than the longest (chains 0, 5 and 10 in ``bta``,
       which then hold 498 like the others), after that chain's flop nearest to it, never at a chain's end. New
       ``pclk`` flops join the ``pclk`` chain.
     - own scan shift check and floorplan check on both ECO levels, with the new flops' chains and the lengths
       before and after; the floorplan check's spoiled inputs with two new flops in one chain and with one at a
       chain's end; ``runs/r30_eco1.rst``
   * - E2
     - With the counter-select bits in an APB register reset by ``presetn``, a ``presetn`` that falls just before
       the core's clearing edge changes the select in the counters' setup window. Some bits clear and others keep
       the count (0xFF00 from a saturated ``DROPPED``), which counts neither from the clear nor from the reset.
     - low
     - ``clear_select`` is held data qualified by the request and has no reset, like the holding register. Its
       reason is written beside it.
     - testbench run ``test=clear_resets``: ``presetn`` at 22 points around the clearing edge in mid-traffic, each
       checked to give either the full count or a count from the clear, with both outcomes seen

Revision B
----------

The revision B plan (:doc:`plan`, section "Revision B") was worked through the workload, both resets, scan, the kept
outline and the budgets, against the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With the east output data and tags behind a gate enabled only by valid samples, a ``rst_core_n`` that falls
       while port 0 shows a sample clears the valid flops, and the gate gets no further edge. ``demod_data`` then
       keeps the old sample with ``demod_valid`` low until the next sample, against "0 when ``demod_valid`` is low".
       A proof against release 1.3 would also fail, since the registers then agree only in reachable states.
     - medium
     - The egress stays as released, with its reset and its valid-pipeline gate. A group whose value is seen at a
       port or read while its load condition is false keeps its reset and released enable, and every gate is
       enabled by exactly its group's released load condition, so the next state is the released one in every
       state.
     - the locked testbench, which compares every east output bit with the model in every cycle and checks the
       outputs at 0 with ``rst_core_n`` (``test=resets``); ``make reference-equivalence`` against commit ``c5edf9f``
       on both levels
   * - V2
     - The library has no enable flop, so every flop of a gated group carries its own hold logic. Gating about
       6,300 flops in ``bta16`` removes several thousand cells and about 0.1 mm2, so the utilization in the kept
       outline falls from 52% to under 50%, not by a few hundred cells.
     - medium
     - The outline, die area, macro places and pins govern. The plan gives the cell change of synthesis (39,143 to
       28,027 cells in ``bta16``) and states the revision B utilization in the kept outline beside the first
       freeze's derivation. The targets check keeps its upper bound on the frozen area.
     - own floorplan check (revision B utilization within one point) and targets check on both levels; the cell
       and area table of ``runs/r31_revision_b.rst``
   * - V3
     - Each issue reads a whole word for one sample, so the first estimate put the crossbar at 0.51 loads per port
       and cycle, and the egress at 0.73, which fails the gating rule. The load conditions need at least four gates
       a beam, three a bank and one a port, about 90 a build, against the 100 to 150 over both builds first expected.
     - low
     - The gating rule is applied to load rates measured from the workload (``make load_rates``). Measured, the
       crossbar loads in 0.451 of the cycles, since prefix samples are never read, and is gated; the egress loads in
       0.789 and stays. The ingress needs five gates a beam and the scheduler three, 156 new gates in ``bta16`` and
       124 in ``bta``.
     - the measured table in :doc:`plan`; the own clock-gating check on both levels
   * - V4
     - Spare gates with open outputs serve no function of the netlist, spare flops outside the chains break full
       scan, and a 150 um reach would put clusters in the macro channels, which hold the read-data registers and
       hold padding.
     - low
     - Spare cells are the provision for metal-only changes, named ``spare_*`` and counted apart from the logic.
       Spare flops sit on the chains behind a cluster gate of their own, whose enable is tied high, since tied
       low it leaves them unclocked in the functional mode, which the constraint checks refuse. Clusters stand on
       a grid over the standard-cell fields only, within about 200 um of any field point, about 0.5% of the cell
       area. A kind that a sign-off check cannot accept is left out with its reason.
     - own scan shift check (every flop, spare flops included, on a chain); sign-off's structure and equivalence
       checks; the spare-cell table of ``runs/r31_revision_b.rst``

Review of ECO 2
---------------

ECO 2 (:doc:`interface`, section "Slot strobe"; :doc:`plan`, section "ECO 2") was worked through both released
layouts, scan, the resets and the timing of both builds. The plan first put the gate on the pin register's output.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The output net of ``u_scheduler.strobe`` also carries its scan successor (in ``bta`` through two inverters of
       its buffer tree, in ``bta16`` directly). Moved to the gate's output, that successor receives the gated strobe
       in scan shift while the spare flop shifts chain data, so the chain unloads 0s where 1s are expected. Joining
       the spare flop's data or the gate's input to that net before all its loads move would move them too, and give
       a loop or two strobes for a 3-cycle strobe.
     - high
     - The change moves to the input side of the pin register. Its output net, buffer tree and scan successor are
       not touched. Only its data input moves, from the pin's input buffer to the gate.
     - own scan shift check on both ECO layouts; sign-off's frozen check; the ECO script's own check that every
       net but the changed ones keeps its wires
   * - W2
     - With the gate on the output side, whenever the second register holds its reset value the pin register is in
       reset too, so a lost-reset mutant of that register survives every test. Moving the spare flop's reset from its
       tie to the core reset is the riskiest wire of the change, since the reset nets near the cluster carry tie-high
       trees.
     - medium
     - The second register samples the pin in every cycle and has no reset. The spare flop's reset stays on its tie.
       The rule states that the edge before is sampled also in reset and at the two ignored edges after it, so a
       strobe already high there is no strobe.
     - the ECO bench's runs of strobes that rise during the core reset or at the two edges after it (no strobe) and
       at the first edge at which inputs are taken (a strobe); mutants on the patched RTL
   * - W3
     - In ``bta`` the pin register's output net runs on Metal5 for about 480 um with three Via4 to a buffer 655 um
       west, so rerouting it would change the frozen upper layers. ECO 1's script also rerouted about 35 nets that it
       had not touched.
     - medium
     - With W1's fix the changed nets are the pin's input buffer net, the spare flop's output, the cluster's tie nets
       and the gate's output, which lie on Metal1 to Metal4 in both layouts. They are rerouted on Metal1 to Metal4 in
       a session in which every other net is held as fixed wiring, and every other net keeps its wires.
     - sign-off's frozen check with Via4, Metal5, TopVia1 and TopMetal1 kept and its ``nets_rerouted`` figure; the
       ECO script's check of the held wires; the rerouted nets listed in the run record

Review of revision C
--------------------

Revision C (:doc:`plan`, section "Revision C") was worked through the 160 MHz level ``bta16_160``: its paths at
6.25 ns from the sign-off timing of release 2.1's ``bta16``, its crossings, resets and bench runs. The plan first
traced the cross-die failures to ``staged_valid`` alone and suggested a registered copy of the selected plan entry.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Twelve endpoints start at a scheduler due count and end at an ingress queue head: the due count makes the
       issue, the read request and the bank's write grant, and the pop loads the head and its clock gate at the west
       mouth (about -0.14 ns at 6.25 ns). A copy of the due count at the mouth would not help, since its own input
       already fails in place. Eleven more endpoints are the ``DROPPED`` sum, which is adder depth.
     - high
     - Each beam's issue is a flop on the free-running clock that equals the former issue in every cycle, the bank
       grants a pick unless a read or memory test blocks it, and the queue heads choose their data without waiting
       for the pop, which enters the gate enable last. Arbitration is still decided in one cycle. The loss sum is a
       balanced tree.
     - placed setup by path class (``make path_classes``) and the sign-off timing of ``bta16_160`` in both modes;
       the locked bench's cycle-for-cycle comparison; proof of the loss sum (``runs/r33_revision_c.rst``)
   * - F2
     - The specification lets an apply rewrite the bank that a beam selects before its switchover, and the locked
       ``strobes`` run does so 703 edges after the switch. A copy of the selected plan entry taken at the selection
       would keep the 16-symbol plan and every beam would go on delivering.
     - high
     - No copy. The plan lookup compares the position with both symbol kinds in balanced trees in place of the
       chain, so it reads the selected bank in every cycle.
     - the locked ``strobes`` run at 16 beams on ``bta16_160``; the equivalence proof of the change
   * - F3
     - ``u_bist.bank_stage`` (the read multiplexer's select) to ``bist_dout`` is register to register, about -0.13 ns
       at 6.25 ns, and the word must stand on ``bist_dout`` four edges after the read, so no stage can be added.
     - medium
     - The select is held decoded beside the multiplexer, one copy a byte, loaded in the same cycle as the released
       select.
     - sign-off timing of ``bta16_160``; the locked ``bist`` run
   * - F4
     - The locked bench counts its watchdogs in ``clk_core`` edges while its APB transfers follow the fixed
       ``pclk``, so an APB-heavy run takes more edges at 6.25 ns (``enables`` at 12 beams ends at 29,948 of its
       30,000 edges at 8.333 ns). At exactly 4:1 every ``pclk`` edge falls at one phase of ``clk_core``.
     - medium
     - The 12- and 20-beam runs stay at 8.333 ns. ``bta16_160`` runs the locked bench at 16 beams and 6.25 ns, and
       its extra benches run the configuration, status and clear crossings at 6.23 ns, where the phase sweeps a
       whole ``clk_core`` period in 78 ``pclk`` cycles.
     - ``make bench160-edges`` (every locked run's edges against its watchdog at both periods) and
       ``make bench160-phase``; the edge table in ``runs/r33_revision_c.rst``


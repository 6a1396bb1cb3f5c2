Integration notes
=================

The block is delivered in three builds of the same RTL, each one flat hard macro with eight SRAM macros. ``bta16`` is
built with 16 beams (``BTA_BEAMS`` 16), and the payload's four instances take it for their 64 beams. ``bta`` is the
released 12-beam build (``define BTA_BEAMS 12`` in ``rtl/bta_pkg.sv``), of which four instances serve 48 beams. The
sections up to `The 16-beam build bta16`_ describe ``bta``, and that section gives what differs for ``bta16``: the
outline, the west pins, the clock arrival and insertion delay, the supply and the hand-off views. ``bta16_160`` is
``bta16`` with ``clk_core`` at 160 MHz in the same footprint (section `The 160 MHz build bta16_160`_). Ports, port
budgets, resets, memory test and the checks at the top are the same for all.

The figures of ``bta`` below come from four sources, each named where it is used:

* the layout of commit ``933a447`` (outline, pins), whose footprint revisions B and C keep
* run s35 of commit ``6ac40f7`` (``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean checkout), which built
  release 3.0: flops per clock and scan chains from its own checks; clock arrival, skew and transition, IR drop and
  power from its sign-off
* the hand-off views of run s35 (timing models and abstract), and the own views check that reads them back

Outline and layers
------------------

.. list-table:: Outline (layout of commit 933a447)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,037.6 um (west to east) by 1,455.3 um
   * - Core
     - 7.68 um to 2,029.92 um by 7.56 um to 1,447.74 um, 381 rows of 3.78 um
   * - Macros
     - eight ``RM_IHPSG13_1P_256x64_c2_bm_bist`` in one column from x = 626.4 um, y = 101.24 um to 1,351.2 um
   * - Routing layers
     - Metal1 to TopMetal1
   * - Free for the chip
     - TopMetal2 over the whole block

The abstract LEF gives the block's obstructions on Metal1 to TopMetal1 shape by shape, and has no shape on TopMetal2.
The chip routes over the block on TopMetal2 only.

Pins
----

Signal pins stand on the die edge. Pins on the west and east edges are on Metal3, and pins on the north and south
edges are on Metal4.

.. list-table:: Pin edges (abstract LEF of the hand-off views)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span along the edge
   * - West
     - ``beam_valid``, ``beam_data``
     - 396
     - y = 102.9 um to 1,349.46 um, in the order of ``flow/pins/west.txt``, 2.94 to 3.36 um apart (3.156 um on
       average)
   * - East
     - ``demod_valid``, ``demod_start``, ``demod_data``, ``demod_beam``, ``demod_symbol``
     - 172
     - y = 105.0 um to 1,347.36 um, in the order of ``flow/pins/east.txt``, 7.14 to 7.56 um apart
   * - North, middle
     - ``clk_core``, ``rst_core_n``
     - 2
     - x = 1,008.96 um and 1,028.64 um
   * - North, east part
     - ``slot_strobe``, ``pclk``, ``presetn``, the APB ports
     - 84
     - x = 1,419.36 um to 2,026.08 um
   * - South, west of the column
     - memory-test inputs (``bist_en`` to ``bist_bm``)
     - 143
     - x = 9.6 um to 619.68 um
   * - South, east of the column
     - ``bist_dout``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 98
     - x = 1,418.88 um to 2,026.56 um

The pin-order files ``flow/pins/west.txt`` and ``flow/pins/east.txt`` are part of the design. They list the west
pins in the channelizer's beam order and the east pins in the demodulators' port order, from north to south. The
west file gives each beam's ``beam_valid`` bit followed by its 32 data bits, beam 0 first. The east file gives each
port's ``demod_valid`` and ``demod_start`` bits, its 32 data bits, its 5 beam bits and its 4 symbol bits, port 0
first, so port 0 is the northmost east port. ``make pins`` writes both files from the beam count of the synthesized
netlist (``flow/pins.py``). The floorplan spreads each list evenly along the macro column, so a change to either file
changes the layout and needs a new flow run. The own views check confirms that the pins of the hand-off LEF stand on
their edges in exactly the order of both files.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Registers
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - north, middle
     - 7,589 flops (28 of them spare) and the eight macros' ``A_CLK``
   * - ``pclk``
     - 25 ns (40 MHz), asynchronous to ``clk_core``
     - north, east part
     - 475 flops of the APB registers and the APB side of the configuration crossing

In scan shift the tester drives both pins from one 25 MHz clock (40 ns). The only paths between the two clocks in
functional mode are the synchronized handshakes of the configuration crossing described in :doc:`plan`, so the chip
needs no phase relation between them.

Each clock has a tree inside the block, and the port budgets below are measured from the mean arrival of the clock
at the block's registers, not from the clock pin. The chip must allow for that latency (see `Checks at the top`_).

.. list-table:: Clock arrival at the registers, functional mode (sign-off run s35 of commit 6ac40f7, clocks check)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival
     - Port registers, largest distance from the mean
   * - ``clk_core``
     - slow (1.08 V, 125 C)
     - 1.842 ns
     - 0.109 ns (earliest 1.734 ns)
   * - ``clk_core``
     - typical (1.2 V, 25 C)
     - 1.155 ns
     - 0.072 ns
   * - ``clk_core``
     - fast (1.32 V, -40 C)
     - 0.762 ns
     - 0.048 ns
   * - ``pclk``
     - slow
     - 2.204 ns
     - 0.028 ns
   * - ``pclk``
     - typical
     - 1.369 ns
     - 0.014 ns
   * - ``pclk``
     - fast
     - 0.905 ns
     - 0.009 ns

In shift mode the mean arrival of ``clk_core`` is 1.865 ns at the slow corner and 0.770 ns at the fast one. The same
run measured a clock skew of 0.509 ns over all registers and a clock transition of at most 72 ps at the typical
corner. The macros take their clock from the upper levels of the tree, earlier than the flops.

The timing models carry the insertion delay of each clock as its clock tree paths, which the chip's tree must balance
against. The table reads them at a transition of 0.097 ns at the clock pin (rising edge). The earliest path of
``clk_core`` ends at the macros.

.. list-table:: Clock insertion delay in the timing models (hand-off views of run s35)
   :header-rows: 1

   * - Clock
     - Slow, earliest / latest
     - Fast, earliest / latest
   * - ``clk_core``
     - 0.348 / 2.010 ns
     - 0.154 / 0.799 ns
   * - ``pclk``
     - 2.223 / 2.315 ns
     - 0.922 / 0.965 ns

Port budgets
------------

The constraints in ``constraints/`` give every port a budget outside the block. Delays are taken from the mean clock
arrival at the block's registers. An input delay is the time after that edge at which the input is valid, and an
output delay is the time that the output must leave for the logic outside before the next edge.

.. list-table:: Functional mode (``constraints/core_ports.sdc``, ``apb_ports.sdc``, ``resets.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``beam_valid``, ``beam_data`` (west)
     - ``clk_core``
     - 3.3 / 0.0 ns
     -
   * - ``slot_strobe``
     - ``clk_core``
     - 3.75 / 0.0 ns
     -
   * - ``demod_*`` (east)
     - ``clk_core``
     -
     - 4.2 / 0.0 ns
   * - memory-test inputs
     - ``clk_core``
     - 4.1665 / 0.0 ns (half the period)
     -
   * - ``bist_dout``
     - ``clk_core``
     -
     - 4.1665 / 0.0 ns (half the period)
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - 10.0 / 0.0 ns
     -
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     -
     - 10.0 / 0.0 ns
   * - ``rst_core_n``, ``presetn``
     - none
     - at most 8.333 ns from the pin to the reset synchronizer, with no hold relation
     -

In functional mode ``scan_en`` and ``test_mode`` are held low, and the scan ports carry nothing. In shift mode
(``constraints/bta_shift.sdc``) ``test_mode`` is high and ``scan_in``, ``scan_en`` and ``scan_out`` have half the
40 ns period, 20 ns, in and out. The functional ports carry nothing in shift mode. The memory-test request inputs
(``bist_addr``, ``bist_din``, ``bist_bm``) reach registers through a clock gate in shift, so they take the same
20 ns as the scan inputs, and the tester holds them.

The environment (``constraints/environment.sdc``) drives each input from an ``sg13g2_buf_4`` and loads each output
with 10 fF, and the ``demod_*`` outputs with 20 fF, since their receivers sit across the die. The minimum delays of
0.0 ns mean that the block was signed off on the assumption that no input changes before the mean clock arrival at
its registers, and that it keeps its outputs stable until that arrival.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronizer
   * - ``rst_core_n``
     - ``clk_core``
     - ``u_core_reset_sync``, two flops
   * - ``presetn``
     - ``pclk``
     - ``u_apb_reset_sync``, two flops

Both resets are active low. Assertion is asynchronous and release passes a two-flop synchronizer inside the block, so
the chip may drive them from any clock or none. ``test_mode`` high bypasses both synchronizers and passes the pins
directly. Each reset may be asserted alone, in mid-traffic. :doc:`interface` gives the details, summed up here:

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - While low
     - After release
   * - ``rst_core_n``
     - East and memory-test outputs are 0 at once. Every write and read side stops, the queues empty, and the staged
       and applied configuration return to their defaults (every beam disabled). The APB registers are unchanged.
     - Inputs are taken from the third ``clk_core`` edge with the reset high. The core asks the APB side for a resend
       and takes the committed set within 48 edges when ``HELD`` is 1. A strobe at least 64 edges after the release
       applies it.
   * - ``presetn``
     - The core keeps its configuration and traffic goes on. The working registers return to their defaults and
       ``HELD`` is 0. A transfer that the core had taken completes, and one that it had not is dropped.
     - ``pready`` stays low for two ``pclk`` edges after the release. A transfer begun then completes afterwards.

Scan and memory test
--------------------

All flops are scan flops. The chains were stitched by location after the first global placement (run s35 of commit
6ac40f7, own scan shift check):

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 14 (``scan_in[14:0]`` to ``scan_out[14:0]``)
     - ``clk_core``
     - 505 or 506 each, 7,589 in all
   * - 15 (``scan_in[15]`` to ``scan_out[15]``)
     - ``pclk``
     - 475

``scan_en`` high shifts all chains. ``test_mode`` is held high for the whole of scan test. It keeps the macros
idle (``A_MEN`` low) and bypasses the reset synchronizers. ``scan_out`` is undefined outside shift.

The SRAM macros are tested by the chip's memory test controller through the functional pins on the south edge
(``bist_en``, ``bist_bank``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``, ``bist_bm`` and
``bist_dout``), all on ``clk_core``. The BIST ports of the macros are tied off inside the block. The controller runs
on ``clk_core``. A request is taken at edge t when ``bist_en`` and ``bist_men`` are both 1, and a read word appears on
``bist_dout`` at edge t + 4 and stays there until the next read word. Every functional access is blocked at edge
t + 1 of every edge t at which ``bist_en`` is 1, so software disables every beam before a memory test and enables
them again with a commit afterwards. Requests while ``test_mode`` is 1 are ignored. The
protocol is given in full in :doc:`interface`.

Supply
------

The block's supply pins are its TopMetal1 stripes, which run north-south over the whole core and feed the Metal5
stripes over the macros and the Metal1 rails through stacked vias.

.. list-table:: Supply pins (abstract LEF of the hand-off views)
   :header-rows: 1

   * - Net
     - Stripes
     - Width
     - Centre lines
     - Extent
   * - ``VDD``
     - 27
     - 2.2 um
     - x = 59.08 um + k x 75.6 um
     - y = 7.34 um to 1,448.37 um
   * - ``VSS``
     - 27
     - 2.2 um
     - x = 21.28 um + k x 75.6 um
     - y = 6.93 um to 1,447.96 um

The chip feeds the block where its TopMetal2 stripes cross these pins. The feed points of sign-off
(``signoff/bta.power.toml``) are written by ``make power_sources`` from the final DEF, for east-west TopMetal2
stripes at a pitch of 75.6 um per net, ``VDD`` at y = 13.6 um + k x 75.6 um and ``VSS`` 37.8 um above each ``VDD``
stripe. That gives 19 crossings on each stripe and 513 feed points per net. With ideal supplies at those points,
sign-off run s35 of commit 6ac40f7 found a static IR drop of 2.28 mV (0.190%) on ``VDD`` and 2.40 mV (0.200%) on
``VSS``, against the specification's 3% of 1.2 V (36 mV) per rail. The same run gives 26.8 mW for the sustained
workload of the testbench at the typical corner. The drops of the block and of the chip's grid add, so the chip's
grid from its supply to the feed points on the block's TopMetal1 stripes may drop at most 33.7 mV (2.81%) on ``VDD``
and 33.6 mV (2.80%) on ``VSS``, with the feed points and the TopMetal2 pitch above. Each stripe is joined to the
Metal1 rails of its net by one cut on each via layer. A chip grid at another pitch or offset needs new feed points
(``make power_sources`` with its figures) and a new IR drop check.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/bta/`` from the final database of the flow. The target depends on
that database, so it first reruns any flow stage whose inputs have changed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bta.gds``
     - final layout, merged with the kit's cell and macro layouts
   * - ``bta.lef``
     - abstract: outline, pins, supply pins and obstructions
   * - ``bta.v``
     - final netlist
   * - ``bta_slow.lib``, ``bta_fast.lib``
     - Liberty timing models of the functional mode at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners
   * - ``bta_slow.spef``, ``bta_fast.spef``
     - parasitics of the routed layout at each corner
   * - ``bta_func.sdc``, ``bta_shift.sdc``
     - constraints of each mode, with the port delays referred to a register clock pin at the mean arrival

Each corner's parasitics and timing model are made in a session of their own, which reads only that corner's cell and
macro libraries. The parasitics are extracted with the kit's rules, which are nominal only. As in sign-off, the slow
SPEF carries 1.12 times their capacitance and the fast SPEF 0.88 times. The timing model is written from the
functional constraints without their ``set_driving_cell``, so each arc counts from the block's pin and the chip's
drivers enter only at the top. A driving cell in the model would add its delay to each input arc and hide hold
violations at the top. The slow session also writes the LEF and the netlist, and a third session writes the
constraints of both modes.

The models leave out path exceptions that name ``-through`` or ``-to`` points, and may be tighter than sign-off on
such paths (the crossings into the core and APB registers, and the bound on the idle scan outputs). They model the
functional mode only. Scan shift is timed at the top from ``bta.v``, the SPEF and ``bta_shift.sdc``.

The own views check (``make check-views``) reads the views back as the chip will: a top that holds only ``bta`` is
linked against the technology LEF, ``bta.lef`` and one corner's model, in a session of its own for each mode and
corner. The block's clock pins see propagated clocks, and the chip's registers are clocked at the mean arrival of
the table above. The budgets of ``constraints/`` apply, with the drivers, loads, uncertainty and 5% derate of
sign-off. The check fails on a port of the final netlist that is missing from a view, on an abstract whose size or
pins differ from the layout, and on any negative slack.

.. list-table:: Slack of each port group read back from the hand-off views of run s35
   :header-rows: 1

   * - Group
     - Setup, slow / fast
     - Hold, slow / fast
   * - west (``beam_valid``, ``beam_data``)
     - 3.618 / 4.274 ns
     - 0.305 / 0.138 ns
   * - ``slot_strobe``
     - 3.067 / 3.781 ns
     - 0.604 / 0.257 ns
   * - east (``demod_*``)
     - 2.697 / 3.467 ns
     - 0.438 / 0.112 ns
   * - APB
     - 13.352 / 14.190 ns
     - 0.677 / 0.260 ns
   * - memory test
     - 2.093 / 3.212 ns
     - 0.306 / 0.127 ns
   * - scan, shift mode
     - 17.049 / 18.840 ns
     - 0.524 / 0.168 ns

The model writer derates the setup and hold arcs of the models but not their clock-to-output arcs, so the chip must
derate the block's instance by 5%, like its own cells. With ideal clocks at the top, the timer takes the models'
clock tree paths out of every arc, the earliest one on hold paths, and reads false hold violations at the outputs.
The block's ports must therefore be timed with propagated clocks. ``scan_en`` and ``test_mode`` have no arcs, since
the models hold them by case analysis, and ``pwdata[31:26]`` connect to nothing inside the block.

Checks at the top
-----------------

Chip integration must check the following with the hand-off views:

* Clock latency balance. The budgets hold only if the chip's registers that talk to the block are clocked at the
  block's mean register arrival, 1.842 ns after the ``clk_core`` pin at the slow corner and 0.762 ns at the fast one
  (2.204 ns and 0.905 ns for ``pclk``). The chip's tree must reach the block's clock pins earlier by that latency at
  both corners, or the difference must be taken out of the budgets. The latency scales with the corner, so a
  balance made at one corner must be checked at the other.
* Hold at the block's ports from the fast model, with propagated clocks and the 5% derate on the block's instance.
  The read-back leaves 0.112 ns of hold at the east outputs and at least 0.127 ns at the other ports, so a chip
  whose registers run earlier than the mean arrival loses that margin first.
* Setup at the ports from the slow model, against the budgets above.
* The chip's TopMetal2 supply stripes at the pitch and offset of the feed points, or new feed points and a new IR
  drop check, with the chip's share of the 3% limit.
* DRC and LVS of the chip with the block's GDS merged in, and metal fill over the block.

The 16-beam build ``bta16``
---------------------------

``bta16`` has the ports of ``bta`` with 16 beams on the west edge, ``beam_valid[15:0]`` and ``beam_data[511:0]``,
and everything else as described above. Its outline and pins come from the layout of commit ``d843986``, which
revisions B and C keep. Its flops per clock and scan chains come from run s35 of commit ``6ac40f7``, its timing models
and port slacks from the hand-off views of run s35, and its clock arrival, skew, IR drop and power from the sign-off of
run s35.

.. list-table:: Outline of bta16 (layout of commit d843986)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,095.68 um (west to east) by 1,496.88 um
   * - Core
     - 7.68 um to 2,088.0 um by 7.56 um to 1,489.32 um, 392 rows of 3.78 um
   * - Macros
     - eight ``RM_IHPSG13_1P_256x64_c2_bm_bist`` in one column from x = 655.68 um, y = 123.92 um to 1,373.88 um
   * - Routing layers
     - Metal1 to TopMetal1, TopMetal2 free for the chip

Pins of bta16
~~~~~~~~~~~~~

.. list-table:: Pin edges of bta16 (abstract LEF of the hand-off views)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span along the edge
   * - West
     - ``beam_valid``, ``beam_data``
     - 528
     - y = 125.16 um to 1,372.56 um, in the order of ``flow/bta16/pins/west.txt``, 2.10 to 2.52 um apart
       (2.367 um on average)
   * - East
     - ``demod_valid``, ``demod_start``, ``demod_data``, ``demod_beam``, ``demod_symbol``
     - 172
     - y = 127.68 um to 1,370.04 um, in the order of ``flow/bta16/pins/east.txt``, 7.14 to 7.56 um apart
   * - North, middle
     - ``clk_core``, ``rst_core_n``
     - 2
     - x = 1,037.76 um and 1,057.92 um
   * - North, east part
     - ``slot_strobe``, ``pclk``, ``presetn``, the APB ports
     - 84
     - x = 1,448.64 um to 2,084.16 um
   * - South, west of the column
     - memory-test inputs (``bist_en`` to ``bist_bm``)
     - 143
     - x = 10.08 um to 648.48 um
   * - South, east of the column
     - ``bist_dout``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 98
     - x = 1,448.16 um to 2,084.64 um

The west file lists the 16 beams in the channelizer's order, beam 0 northmost, each beam's ``beam_valid`` bit and
then its 32 data bits. Channel c takes beams 4c to 4c + 3, and their 132 pins are spread within the channel's band of
the column, 2.358 um apart in the outer bands and 2.377 um in the inner two before rounding to the Metal3 tracks.
Every beam's pins therefore face its own channel, which the own targets check confirms. The east file is that of
``bta``.

Clocks of bta16
~~~~~~~~~~~~~~~

``clk_core`` clocks 8,982 flops (28 of them spare) and the eight macros, and ``pclk`` 523 flops. The port budgets are
measured from the mean register arrival, as for ``bta``.

.. list-table:: Clock arrival at the registers, functional mode (sign-off run s35 of commit 6ac40f7, clocks check)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival
     - Port registers, largest distance from the mean
   * - ``clk_core``
     - slow (1.08 V, 125 C)
     - 1.977 ns
     - 0.108 ns (earliest 1.869 ns)
   * - ``clk_core``
     - typical (1.2 V, 25 C)
     - 1.229 ns
     - 0.074 ns
   * - ``clk_core``
     - fast (1.32 V, -40 C)
     - 0.803 ns
     - 0.051 ns
   * - ``pclk``
     - slow
     - 1.764 ns
     - 0.013 ns
   * - ``pclk``
     - typical
     - 1.092 ns
     - 0.009 ns
   * - ``pclk``
     - fast
     - 0.716 ns
     - 0.005 ns

In shift mode the mean arrival of ``clk_core`` is 1.966 ns at the slow corner and 0.798 ns at the fast one. The same
run measured a clock skew of 0.483 ns over all registers and a clock transition of at most 73 ps at the typical
corner.

.. list-table:: Clock insertion delay in the timing models of bta16 (hand-off views of run s35)
   :header-rows: 1

   * - Clock
     - Slow, earliest / latest
     - Fast, earliest / latest
   * - ``clk_core``
     - 0.417 / 2.214 ns
     - 0.200 / 0.855 ns
   * - ``pclk``
     - 1.757 / 1.849 ns
     - 0.716 / 0.767 ns

The table reads the models' clock tree paths at a transition of 0.097 ns at the clock pin (rising edge). The
earliest path of ``clk_core`` ends at the macros.

Scan of bta16
~~~~~~~~~~~~~

Chains 0 to 14 on ``clk_core`` hold 598 or 599 flops each, 8,982 in all, and chain 15 on ``pclk`` holds 523, with
the ports of ``bta`` (run s35 of commit 6ac40f7).

Supply of bta16
~~~~~~~~~~~~~~~

The supply pins are 27 ``VDD`` and 28 ``VSS`` TopMetal1 stripes, 2.2 um wide, at the centre lines of ``bta``
(x = 59.08 um + k x 75.6 um and 21.28 um + k x 75.6 um), from y = 7.34 um to 1,489.54 um (``VDD``) and 6.93 um to
1,489.95 um (``VSS``). The feed points of sign-off (``signoff/bta16.power.toml``) follow the same TopMetal2 stripes as
those of ``bta``, 20 crossings on each stripe, 540 for ``VDD`` and 560 for ``VSS``. Sign-off run s35 found a static
IR drop of 3.03 mV (0.252%) on ``VDD`` and 2.05 mV (0.171%) on ``VSS``, with 34.6 mW in the sustained workload at 16
beams at the typical corner. The chip's grid from its supply to the feed points may therefore drop at most 33.0 mV
(2.75%) on ``VDD`` and 34.0 mV (2.83%) on ``VSS``.

Hand-off views of bta16
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the views of both builds, each into a folder of its own: ``build/handoff/bta/`` and
``build/handoff/bta16/``. Each view of the 16-beam build names its cell ``bta16``: the GDS top cell, the LEF macro
and its ``FOREIGN`` name, the Liberty library (``bta16_slow``, ``bta16_fast``) and cell, the netlist module, the
SPEF design and the SDC's ``current_design``. Both builds can therefore stand in one library. The standard cells and
SRAM macros inside them are the kit's and carry the kit's names in both. The layout and the sign-off of ``bta16``
keep the RTL's top name ``bta``, and only the views are renamed. The files are ``bta16.gds``, ``bta16.lef``,
``bta16.v``, ``bta16_slow.lib``, ``bta16_fast.lib``, ``bta16_slow.spef``, ``bta16_fast.spef``, ``bta16_func.sdc``
and ``bta16_shift.sdc``, made as described for ``bta``. The own views check reads them back for a top that
instantiates ``bta16``, and fails on any view that names another cell.

.. list-table:: Slack of each port group of bta16 read back from the hand-off views of run s35
   :header-rows: 1

   * - Group
     - Setup, slow / fast
     - Hold, slow / fast
   * - west (``beam_valid``, ``beam_data``)
     - 3.542 / 4.246 ns
     - 0.419 / 0.168 ns
   * - ``slot_strobe``
     - 3.066 / 3.835 ns
     - 0.544 / 0.201 ns
   * - east (``demod_*``)
     - 2.857 / 3.516 ns
     - 0.459 / 0.113 ns
   * - APB
     - 13.475 / 14.239 ns
     - 0.445 / 0.154 ns
   * - memory test
     - 2.302 / 3.275 ns
     - 0.300 / 0.102 ns
   * - scan, shift mode
     - 17.152 / 18.856 ns
     - 0.481 / 0.164 ns

The least hold margin lies at the memory-test inputs at the fast corner (0.102 ns), then the east outputs (0.113 ns),
and the chip's tree must balance against the arrival of the table above at both corners.

The 160 MHz build ``bta16_160``
-------------------------------

``bta16_160`` is the 16-beam build with ``clk_core`` at 6.25 ns (160 MHz) for a payload processor whose processing
clock runs at 160 MHz. It has the ports, outline, die area, macro places, grid, pins, pin orders, supply stripes and
feed points of ``bta16`` (section "The 16-beam build ``bta16``"), so it drops into the place of ``bta16`` on the chip.
``make signoff`` compares its abstract LEF with that of ``bta16`` (``checks/footprint.py``): size, pin set, each
pin's direction, use and shapes, and the pin order along every edge must be equal, and only the macro's name and the
obstructions may differ. Its synthesis, placement, clock tree and routing are its own, so its netlist, timing models
and parasitics differ from those of ``bta16``. The port budgets in nanoseconds are those of ``bta16``, and the bounds
on the crossings, resets and idle ports are one ``clk_core`` period, 6.25 ns. The strobe rule is that of every build
of revision C (section "Strobe rule").

The figures below come from the layout of run s36 (``make signoff-bta16_160 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``d20f2c1``, which places ``bta16_160`` at a density of its own), timed by sign-off's checks on that
layout, whose verdict is SIGNOFF OPEN: every layout, timing, power and equivalence check passed, and only the checks
that run the locked ``clear`` run at 6.25 ns are open (section "Open on bta16_160").

Clocks of bta16_160
~~~~~~~~~~~~~~~~~~~

``clk_core`` clocks 8,982 flops and the eight macros, and ``pclk`` 523 flops (scan chains of run s36).

.. list-table:: Clock arrival at the registers, functional mode (sign-off run s36, clocks check)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival
     - Port registers, largest distance from the mean
   * - ``clk_core``
     - slow (1.08 V, 125 C)
     - 1.909 ns
     - 0.150 ns (earliest 1.759 ns)
   * - ``clk_core``
     - typical (1.2 V, 25 C)
     - 1.184 ns
     - 0.092 ns
   * - ``clk_core``
     - fast (1.32 V, -40 C)
     - 0.771 ns
     - 0.056 ns
   * - ``pclk``
     - slow
     - 1.805 ns
     - 0.042 ns
   * - ``pclk``
     - typical
     - 1.110 ns
     - 0.027 ns
   * - ``pclk``
     - fast
     - 0.717 ns
     - 0.021 ns

In shift mode the mean arrival of ``clk_core`` is 1.903 ns at the slow corner and 0.768 ns at the fast one. The same
check measured a clock skew of 0.344 ns over all registers and a clock transition of at most 72 ps at the typical
corner. The worst setup slack is +0.768 ns in the functional mode at the slow corner (from the plan bank to a beam's
position register) and +1.078 ns in shift, and the worst hold slack +0.093 ns in both modes at the fast corner.

.. list-table:: Clock insertion delay in the timing models of bta16_160 (hand-off views of run s36)
   :header-rows: 1

   * - Clock
     - Slow, earliest / latest
     - Fast, earliest / latest
   * - ``clk_core``
     - 0.353 / 2.106 ns
     - 0.154 / 0.821 ns
   * - ``pclk``
     - 1.801 / 1.922 ns
     - 0.721 / 0.774 ns

The table reads the models' clock tree paths at a transition of 0.097 ns at the clock pin (rising edge).

Hand-off views of bta16_160
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes ``build/handoff/bta16_160/``, every view named ``bta16_160`` as described for ``bta16``. The
own views check read them back for a top that instantiates ``bta16_160`` (run s36, ``VIEWS PASS``), with the clock
arrival above and the port budgets of ``bta16`` in nanoseconds at 6.25 ns. The footprint comparison with the abstract
of ``bta16`` passed in the same run.

.. list-table:: Slack of each port group of bta16_160 read back from the hand-off views of run s36
   :header-rows: 1

   * - Group
     - Setup, slow / fast
     - Hold, slow / fast
   * - west (``beam_valid``, ``beam_data``)
     - 1.439 / 2.143 ns
     - 0.489 / 0.216 ns
   * - ``slot_strobe``
     - 0.956 / 1.654 ns
     - 0.651 / 0.305 ns
   * - east (``demod_*``)
     - 0.913 / 1.517 ns
     - 0.364 / 0.053 ns
   * - APB
     - 13.274 / 14.195 ns
     - 0.322 / 0.133 ns
   * - memory test
     - 1.138 / 2.175 ns
     - 0.509 / 0.137 ns
   * - scan, shift mode
     - 17.267 / 18.905 ns
     - 0.508 / 0.101 ns

The least hold margin lies at the east outputs at the fast corner (0.053 ns), less than in ``bta16`` (0.113 ns), so
a chip whose registers behind the east outputs are clocked earlier than the block's mean arrival loses it first. The
least setup margin also lies at the east outputs (0.913 ns at the slow corner), then at the strobe (0.956 ns).

Power and supply of bta16_160
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check (run s36) puts the workload power of ``bta16_160`` at 45.82 mW at the typical corner, of which
the clock tree takes 9.81 mW, against 34.62 mW for ``bta16`` at 120 MHz (run s35): 4/3 of the clock rate takes 1.32
times the power. At 160 MHz each beam's workload loads 0.128 samples a cycle, 20.48 Msps, a third above the product's
15.36 Msps, so the workload power overstates the data path's share. The static IR drop from its feed points, the same
crossings of the chip's stripes as ``bta16``, is 3.27 mV (0.27%) on ``VDD`` and 2.60 mV (0.22%) on ``VSS``, against
3.03 mV (0.25%) and 2.05 mV (0.17%) for ``bta16``, so the chip's grid may drop at most 32.7 mV (2.73%) on ``VDD`` and
33.4 mV (2.78%) on ``VSS``.

Open on bta16_160
~~~~~~~~~~~~~~~~~

The locked ``clear`` run fails at 6.25 ns (``signoff/pending``), so the case of a loss after the clear's window is not
exercised at 160 MHz, and the bench, coverage, mutants and gate-level checks of ``bta16_160`` stay open.

Revision B
----------

Revision B is a new implementation of both builds from one RTL that holds the loss counter clear. For the chip it
replaces the ECO views of release 1.3 (``bta_eco1``, ``bta16_eco1``) and the views of release 1.2:

* Registers. Both builds have ``CLEAR`` at 0x028 and ``STATUS[3]`` CLEARING (:doc:`interface`, section "Loss
  counter clear"), with the behaviour of release 1.3's ECO builds. Software can still tell release 1.2 apart by
  writing 0 to 0x028, which only release 1.2 answers with ``pslverr``.
* Footprint. Outlines, die areas, macro places, pins, pin orders, supply stripes and feed points are those of
  release 1.2. The cells are again named ``bta`` and ``bta16``, so a chip that took ECO 1 by instantiating
  ``bta_eco1`` or ``bta16_eco1`` goes back to ``bta`` or ``bta16``.
* Timing models and power. The views are new: the clock tree was rebuilt for 156 new clock gates in ``bta16`` and
  124 in ``bta``, so the clock arrival, the port slacks and the models' arcs change (see the tables of each build
  above). The workload power at the typical corner falls from 66.2 to 33.8 mW in ``bta16`` and from 52.3 to 25.8 mW
  in ``bta``.
* Scan. The chains keep their ports and their balance within one flop. They also hold the spare flops, one in each
  spare cluster, so each build's ``clk_core`` chains are 28 flops longer in all than in release 1.3.

Spare cells
~~~~~~~~~~~

Both builds carry clusters of spare cells for later metal-only changes. A cluster holds one each of NAND2, NOR2,
inverter, 2:1 mux, AND-OR (``a21o``) and buffer, a scan flop behind a clock gate of its own, and a high and a low
tie cell. The gate inputs are tied, and the outputs are open. The flop's data input is tied low and its reset high;
it shifts on its chain in scan and holds 0 in functional operation, since its gate's enable is tied high. A change
can use a cluster's cells by cutting their ties and routing to them in metal. The clusters stand on a grid over the
standard-cell fields, not in the macro channels, within about 210 um of any point of a field.

.. include:: spares/bta16.rst

.. include:: spares/bta.rst

Strobe rule
-----------

Every build takes ``slot_strobe`` on its rising edge (:doc:`interface`, section "Slot strobe"), so the slot strobe
may be of any width. A strobe that stays high for several cycles acts as a one-cycle strobe at its first edge, and a
one-cycle strobe acts at the same edge as in release 2.0. This is ECO 2, which release 2.1 made as a metal change of
the layouts of release 2.0 (levels ``bta_eco2`` and ``bta16_eco2``, whose views named their cells after those levels)
and which revision C takes into the RTL. The strobe's second register is an ordinary flop of the RTL without reset, on
a scan chain. Software cannot tell the strobe rules apart by a register. A strobe of two cycles tells them apart at
the east ports, since release 2.0 restarts the counts at the second edge.

Open items
----------

Release 3.0 is revision C. Sign-off in run s35 (``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``6ac40f7``) ended with ``SIGNOFF PASS`` for ``bta`` and for ``bta16``, 30 checks each, and with ``SIGNOFF
OPEN`` for ``bta16_160``, 26 checks passed and the checks that run the locked ``clear`` run at 6.25 ns open, which
run s36 (commit ``d20f2c1``) gave again for its new layout. The following stays open for chip integration:

* Metal density was not checked by the runs, and no build has metal fill. The chip's fill must cover the
  block's area, and the chip's density check must include it.
* DRC and LVS treat the eight SRAM macros as black boxes and do not check inside them.
* The equivalence check compares the netlist with the RTL with ``scan_en`` held low.
* The final global routes of all three builds have no overflow at the flow's placement seed (runs s35 and s36), nor
  that of ``bta16_160`` at seeds 2, 3 and 4. At the density of ``bta16`` that of ``bta16_160`` kept 1 to 8 tracks at
  three of the four seeds, so a metal change on ``bta16_160`` has less room than on the other builds
  (``runs/r34_core_reset.rst``).

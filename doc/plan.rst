Hamal-BTA specification
=======================

The block is a 16-beam uplink timing aligner for the regenerative payload processor. Every beam arrives from the
channelizer at 15.36 Msps with its own residual delay. The block writes each beam into a delay line, reads it back so
that every beam leaves with the same total delay after the common slot strobe, strips the cyclic prefix and delivers
whole symbols, tagged with beam and symbol numbers, to four east ports that feed the FFT demodulators. The chip holds
four instances.

The block is one flat level named ``bta`` with top module ``bta``. It is built on IHP SG13G2 with eight single-port
SRAM macros (``RM_IHPSG13_1P_256x64_c2_bm_bist``) and standard cells, and runs ``clk_core`` at 120 MHz and the APB
clock ``pclk`` at 40 MHz. What is seen at the ports and registers is given in :doc:`interface`. This document gives
the architecture, the derivation of the main sizes and the rules that the reference model and the RTL share.

Sizing
------

The parameter ``BEAMS`` sets the beam count. It was planned at 16, and the RTL builds and passes the testbench at
any value from 12 to 20. It is set by the define ``BTA_BEAMS`` in ``rtl/bta_pkg.sv``, from which every other size
follows. The plan fixes it after the first synthesis at the value whose cell count comes nearest 32,000. That count
was 37,839 logic cells at 16 beams and 33,054 at 12 (``runs/synth_sizes.rst``), so the block is built with 12 beams.
Four instances then serve 48 beams, and the payload's 64 beams need six instances, or the four instances built at
16 beams, which the RTL and testbench support unchanged.

The specification's limits plan the block at 32,000 cells, and the size check of the sign-off accepts up to 1.5 times
that (48,000 cells in the synthesized netlist). The die area is bounded by the outline frozen at RTL freeze, at most
2,965,320 um2 (see `RTL freeze and outline`_).

.. list-table::
   :header-rows: 1

   * - Name
     - Rule
     - 12 beams
     - 16 beams
     - 20 beams
   * - ``SLOTS`` (K)
     - ceil(BEAMS/4)
     - 3
     - 4
     - 5
   * - ``REGION`` (R), words
     - floor(2048/BEAMS)
     - 170
     - 128
     - 102
   * - ``WINDOW``, samples
     - 2R
     - 340
     - 256
     - 204
   * - ``DELAY`` (D), samples
     - 2R - 4
     - 336
     - 252
     - 200
   * - ``OFFSET_MAX``, samples
     - D - 4
     - 332
     - 248
     - 196
   * - Window at 15.36 Msps
     - WINDOW / 15.36 MHz
     - 22.1 us
     - 16.7 us
     - 13.3 us

The input load is 0.128 samples per cycle per beam (15.36 Msps at 120 MHz, one sample every 7.8125 cycles), which is
2.05 samples per cycle at 16 beams. Each east port carries up to one sample per cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Contents
   * - Beam ingress
     - ``bta_ingress``
     - BEAMS
     - input register at the pin, pair packing into 64-bit words, write queue of two words, sample counter and
       ring index, clock gate on the beam's write side
   * - Delay-line bank
     - ``bta_bank``
     - 8
     - SRAM wrapper, bank arbiter, bank input register (address, control and write data), read-data register at the
       macro pins, mask gating for memory test
   * - SRAM wrapper
     - ``bta_sram``
     - 8
     - one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` with its own BIST port tied off, ``A_DLY`` tied high and ``A_MEN``
       held low in test mode
   * - Read scheduler
     - ``bta_scheduler``
     - 1
     - slot counter, per-beam strobe count, read pointer, plan position and due sample, per-port issue, configuration
       in force and the two plan banks
   * - Crossbar
     - ``bta_crossbar``
     - 1
     - eight 64-bit banks into four ports, selected by the issue pipeline
   * - Egress port
     - ``bta_egress``
     - 4
     - half-word select, tags, start of symbol, output register at the pin
   * - APB registers
     - ``bta_apb``
     - 1
     - APB3 slave on ``pclk``, working and committed configuration, status
   * - Configuration crossing
     - ``bta_config_sync``
     - 1
     - four-phase handshake that moves the committed configuration into ``clk_core`` and the status back
   * - Memory-test access
     - ``bta_bist``
     - 1
     - memory-test bus from the south edge into every bank's input multiplexers, read-data return
   * - Wrappers
     - ``bta_sync``, ``bta_reset_sync``, ``bta_clock_gate``
     - many
     - two-flop synchronizer, reset synchronizer with test bypass, ``sg13g2_slgcp_1`` clock gate

Delay-line banks
----------------

The qualified memory release offers single-port macros of 256x64 and 512x32. The 256x64 is used because it keeps the
64-bit word that ingress packs, so the crossbar stays at eight banks of 64 bits and each macro holds exactly two
beams at 16 beams. Eight macros of 256 words hold 2,048 words or 4,096 samples, the capacity of the withdrawn plan
of four 512x64 macros. The read latency is unchanged (one macro access between the issue register and the read-data
register), and so is the write latency.

Bank mapping
~~~~~~~~~~~~

The eight banks form one space of 2,048 words, bank 0 first. Each beam owns a region of R words, laid end to end in
beam order, so that a region may continue into the next bank:

* word address of beam ``b`` at ring index ``i``: ``A = b*R + floor(i/2)``, with ``0 <= i < 2R``
* bank ``floor(A/256)``, macro address ``A mod 256``
* the sample of even ring index lies in bits 31 to 0 of the word, the odd one in bits 63 to 32

.. list-table:: Regions at 16 beams
   :header-rows: 1

   * - Bank
     - Words
     - Beams
   * - k (0 to 7)
     - 256k to 256k + 255
     - 2k (first half), 2k + 1 (second half)

At 12 beams a bank holds parts of up to three beams, and at 20 beams parts of up to four. At 12 and 20 beams the
last ``2048 - BEAMS*R`` words (8 at both) are unused. Functional writes are whole pairs, so the bit mask is all ones
outside memory test.

Each beam has a ring index that starts at 0 when its write side starts and advances by one for every written sample,
modulo 2R. Pairs are formed by ring index: the even sample waits in the pair register until the odd one arrives,
and the word then enters the beam's write queue.

Read slots
~~~~~~~~~~

A slot counter counts K cycles and restarts at every slot strobe. Beam ``b`` may issue a read only in slot
``b mod K``, and it is served by east port ``floor(b/K)``. Two beams that own one slot are K beams apart, so any of
their words are at least ``(K-1)R + 1`` words apart: 341 at 12 beams, 385 at 16 and 409 at 20, and at least 341 for
every value from 12 to 20. Two words closer than 256 are needed to share a bank, so two reads in one cycle never meet
in a bank, and they lie on different ports. In any cycle each bank sees at most one read, and each port issues at
most one sample.

A write goes to its bank in any cycle in which no read is issued there. The write queues whose head word lies in one
bank take turns (round robin) and the first turn after a reset is free. At 16 beams a bank's two beams own two of the
four slots, and each beam reads at most once per arrival, so at least two write cycles are free in every four. Bank
conflicts between reads cannot occur, and a write never delays a read, so the read latency is the same for every sample.

Offsets and total delay
-----------------------

Samples are counted on each beam from the slot strobe: the first sample at or after the strobe's clock edge is
number 0. The offset ``offset_b`` is the beam's lag behind the common slot boundary. Sample number ``offset_b`` is
the first sample of the beam's slot, the first prefix sample of symbol 0.

Every beam is given the same total delay of D samples. When sample number D of a beam arrives after a strobe, the
first sample of that beam's slot (number ``offset_b``) becomes due. From then on each arrival makes the next sample
due, so the beam is read ``L_b = D - offset_b`` samples behind its newest sample, and every beam leaves aligned to
its own sample D after the strobe. The delay through the block is the same for every beam and every slot.

Legal range
~~~~~~~~~~~

The lag must keep every due sample in a word that is already written and not yet overwritten.

* Lower end. When sample m arrives, the newest written word may be the pair before the one that m completes, and a
  word may wait in its queue. The due sample must lie at least one whole pair behind the newest written word. With
  m odd (ring index 2k+1) the newest complete word is k-1 and the due sample must lie in word k-2 or earlier, so
  ``L >= 4``. This also covers the pair that waits one sample period in the pair register, and a word that waits in
  its queue for less than two sample periods.
* Upper end. Writing word k overwrites the samples of ring index 2k and 2k+1 from one window earlier. The read of
  the sample due at m happens within 9 cycles of m's arrival, before the next word of the beam is complete. The due
  sample must lie in a word newer than the one that the completion of m's word overwrites, so ``L <= 2R - 1``. Two
  samples are kept in reserve, so ``L <= 2R - 4``.

D is fixed at the upper end, ``D = 2R - 4``, so offsets run from 0 to ``OFFSET_MAX = D - 4``. At 16 beams D is 252
samples (16.4 us) and offsets run from 0 to 248. An APB write of a larger offset is refused with an error and leaves
the register unchanged.

Switchover at sample D
~~~~~~~~~~~~~~~~~~~~~~

A configuration changes the read side of a beam only at its switchover, the arrival of its sample number D after
the strobe at which the configuration is applied. Until then the beam's read side finishes the slot before with its
old lag, plan and enable. This keeps the last symbol of the previous slot whole: with D = 252 and an offset moved
from 10 to 30 at a strobe, the old slot's last 242 samples are still read with the lag of 242, and the new lag of
222 is taken only when sample 252 arrives, at which point the new slot starts with sample 30.

At the switchover the beam takes its offset, its enable and the newest plan bank. If the read side stays enabled,
its read pointer is set to the ring index of sample D less the new lag, and its plan position is set to the start
of symbol 0. A strobe that comes before a beam's switchover restarts its count, and the beam switches at sample D of
the newer strobe.

Enable and disable
~~~~~~~~~~~~~~~~~~

A beam that a configuration enables starts writing at the strobe at which that configuration is applied: its first
written sample is number 0, with ring index 0. A beam whose write side is still running (disabled at an earlier
strobe and not yet at its switchover) keeps writing with its ring index unchanged. Its read side starts at its switchover, so every sample that it
delivers was written after the enable, and no word from before the enable can be read.

A beam that a configuration disables keeps writing and reading until its switchover, so the slot before is
delivered whole. At the switchover its read side stops, its write side stops (sample D and later are not written,
and a half-filled pair is discarded), and its ingress clock is gated.

Symbol plan
-----------

The plan is common to all beams and describes one slot: the number of symbols (1 to 16), the data length of a
symbol (1 to 2,048 samples), a short and a long cyclic-prefix length (0 to 1,023 samples), and a 16-bit mask whose
bit j gives symbol j the long prefix. Symbol j occupies ``cp_j + fft`` samples, the prefix first.

.. list-table:: Plans used in the tests
   :header-rows: 1

   * - Numerology
     - Data length
     - Prefixes
     - Long mask
     - Symbols
     - Samples per slot
   * - 15 kHz
     - 1024
     - 80 long, 72 short
     - symbols 0 and 7
     - 14
     - 15,360 (1 ms)
   * - 30 kHz
     - 512
     - 44 long, 36 short
     - symbol 0
     - 14
     - 7,680 (0.5 ms)

From its switchover each beam walks the plan, one position for each due sample. A position in a prefix is skipped
without a read. A position in the data part is issued with the beam, the symbol number and a start flag on the first
data sample of the symbol. After the last symbol, due samples are skipped until the next switchover. A strobe that
comes before the plan's end cuts the symbol in progress at the switchover, and the next slot starts with its own
start flag.

Two plan banks hold the plan in force and the newest one. A configuration applied at a strobe writes its plan into
the bank that is not the newest and makes it the newest, and each beam moves to the newest bank at its switchover.
If two configurations are applied at strobes less than D samples apart, a beam that has not yet switched reads the
rest of its slot with the later plan's labels.

Due samples and the input pattern
---------------------------------

The channelizer delivers each beam at 15.36 Msps, with consecutive samples of one beam 7 or 8 cycles apart and no
backpressure. The block is sized for that pattern, with at least 7 cycles between samples of a beam:

* a due sample waits at most K - 1 cycles for its slot, and K is at most 5, so it is issued before the next sample
  of the beam becomes due. A strobe that restarts the slot counter can stretch one wait to 2K - 1 cycles, which the
  due queue of two absorbs.
* a beam completes a word at most once every 14 cycles and its queue holds two words, so a word would have to wait
  14 cycles to fill the queue. At 16 beams a word waits at most 3 cycles (two read cycles of the bank and one turn of
  the other queue). At 12 and 20 beams a bank serves up to three or four queues, and the testbench runs at those
  sizes count full queues.

Outside that pattern the block counts what it loses. A due sample that finds two samples waiting in its beam's due
queue is lost. A word that finds its queue full is lost as two samples. Both add to the
``DROPPED`` counter, and every cycle in which some queue is full adds to ``QUEUE_FULL``.

Pipelines and latencies
-----------------------

Clock edges of ``clk_core`` are numbered. An input is taken at the edge that samples it, and an output is given at the
edge that loads its output register.

.. list-table:: Write path
   :header-rows: 1

   * - Edge
     - Register
   * - a
     - input register at the west pin
   * - a + 1
     - pair register, or word complete with its address
   * - a + 2
     - write queue at the channel's west mouth
   * - a + 3
     - bank input register (address, data, write enable)
   * - a + 4
     - macro write

The sample is on the pin in the cycle before edge a, and the macro writes it at edge a + 4, five cycles after it
appeared on the pin, which meets the bound of 5 cycles without contention. The bound counts from the later sample of
a pair. The earlier one waits one sample period in the pair register.

.. list-table:: Read path
   :header-rows: 1

   * - Edge
     - Register
   * - a + 1
     - arrival event from ingress
   * - a + 2
     - due sample in the scheduler
   * - c (first edge at or after a + 3 whose slot is ``b mod K``)
     - issue: bank input register with the read, and the issue pipeline with port, half and tags
   * - c + 1
     - macro read
   * - c + 2
     - read-data register at the macro pins
   * - c + 3
     - channel mouth register at the east end of the channel
   * - c + 4
     - crossbar register
   * - c + 5
     - unpack register
   * - c + 6
     - output register at the east pin

The issue decision is made in the cycle before edge c, and the sample is on the east pin from edge c + 6, seven
cycles after the issue cycle began. The seven register stages from issue to pin are the same for every sample, so
bank placement never changes the delivery time. The slot of edge c is ``(c - s - 2) mod K``, where s is the latest
strobe edge with ``s <= c - 2``.

The delivery edge of a sample therefore depends only on the arrival edge of the sample that makes it due, the
strobe edges, the offsets, the slot rule and the plan. The reference model uses these rules and knows nothing of
banks.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - north pin
     - every flop outside the APB registers, and every macro's ``A_CLK``
   * - ``pclk``
     - 25 ns (40 MHz), asynchronous to ``clk_core``
     - north pin
     - APB registers and the APB side of the crossing

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 40 ns (25 MHz) and ``scan_en`` is timed as an
input. In ``func``, ``scan_en`` and ``test_mode`` are held low by case analysis.

Each domain has its own active-low asynchronous reset (``rst_core_n``, ``presetn``). Assertion is asynchronous, and
release passes a two-flop reset synchronizer, which ``test_mode`` bypasses.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Software writes the working registers and then commits them. A commit copies every configuration register into a
holding register on the APB side, which the crossing and every later resend read, so that a configuration reaches
the core only as a committed set. ``presetn`` does not clear the holding register. It clears only its valid flag, so a
transfer in flight reads stable data.

The holding register crosses by a four-phase handshake whose request (``pclk``) and acknowledge (``clk_core``) are
both reset low. The APB side raises the request only while the synchronized acknowledge is low and the holding
register is valid, and lowers it when the acknowledge is seen high. The core takes the holding register when it sees
the synchronized request high with its acknowledge low, raises the acknowledge, and lowers it when the request is
seen low. A reset therefore drives its own side low, which the other side reads as the end of a handshake, never as
the start of one. The APB side's acknowledge synchronizer is not reset by ``presetn``, so ``BUSY`` shows the core's
acknowledge from the first cycle after that reset, even with ``clk_core`` stopped across it, and a commit cannot start
a transfer that the core, still acknowledging the last one, would never take.

The core keeps the set that it took as staged. At the next strobe the staged set is applied: offsets and enables
are loaded, the plan goes into the free plan bank, and the beams switch at their sample D as above.

* A reset of the APB domain alone leaves the core running with its configuration. A transfer that the core has
  already taken completes. One that it has not taken is dropped. The working registers return to their defaults, and
  the holding register is marked invalid until the next commit.
* A reset of the core alone stops all traffic and returns the core to its defaults, with every beam disabled. After
  release the core asks for a resend, from the first edge after the release until it takes a set, and never while
  it is in reset. The APB side sends the holding register again if it is valid. The resent set is staged and applied
  at the next strobe. If no committed set exists, the core stays disabled until the next commit.
* A commit made while the core is in reset waits and is taken when the core leaves reset.
* A second commit while a transfer is in flight is refused with an error. A commit that reaches the core while an
  earlier one is still staged replaces it.

Status crosses back by a snapshot handshake of the same four-phase form: the core copies its counters and flags into
a snapshot register, raises its request, and the APB side copies the snapshot when it sees the request. The core
loads the snapshot only with the handshake at rest, never while it is in reset, and not before the sixteenth edge
after the release. A core reset leaves the snapshot as it was, so that the APB side's copy is the last one taken
before the reset, and a copy that the APB side still makes of a request that the reset cut short, up to three
``pclk`` edges after the reset, reads a snapshot that does not change. On the APB side the synchronizer and the
acknowledge of the status handshake are not reset by ``presetn``, so that reset cannot end an acknowledge early and
let the core load its next snapshot under a copy. No copy is taken while ``presetn`` is low or at the first two
``pclk`` edges after its release, so the first copy comes no earlier than from a synchronizer in reset; a request
acknowledged in that time is not copied, and the next one is.

No port accepts a transfer while the logic behind it is in reset. While ``presetn`` is low and for two ``pclk`` edges
after it rises, ``pready`` stays low. While ``rst_core_n`` is low and for two ``clk_core`` edges after it rises, the
beam, strobe and memory-test inputs are ignored and every east and memory-test output is 0.

Test mode
~~~~~~~~~

While ``test_mode`` is high every macro's ``A_MEN`` is held low, so the macros stay idle during shift and capture,
and the reset synchronizers pass the reset pins directly.

Memory test
-----------

The macro's own BIST port is tied off with ``A_BIST_EN`` low, so the datasheet's rule against access in the cycle
before and after a change of ``A_BIST_EN`` never applies. The memory-test bus enters through the functional pins. It
is registered at the south edge and again in the addressed bank's input register, where it takes the bank's
address, control and write-data multiplexers. While ``bist_en`` is high, no functional read or write is made to any
bank. Software must disable the beams before ``bist_en`` rises. If it does not, due samples are lost and writes wait
in their queues and are lost when the queues fill, and both are counted.

Only one bank is tested at a time, so the bit mask for the tested bank is carried on the write-data bus of the other
bank of its channel, which is idle. At the macro's mask pins an OR gate per bit forces the mask high outside memory
test. The channels therefore carry no separate mask bus.

Read data return through the bank's read-data register to a multiplexer in the east region and a register at the
south edge. A read taken at edge t gives its word on ``bist_dout`` from edge t + 4.

Scan and clock gating
---------------------

Every flop is a scan flop. There are 16 chains of balanced length, 15 on ``clk_core`` and one on ``pclk``, stitched by
location after the first global placement. No chain ends on a synchronizer's first stage. Scan ports are declared in
the RTL, with the outputs tied low until the chains are stitched.

Every clock gate is a ``bta_clock_gate`` (``sg13g2_slgcp_1``) whose test enable is ``scan_en``, so every gated flop
shifts in scan. A gate's enable is formed from registers of its own clock, and the gate's latch holds it steady while
the clock is high. A gated group is clocked only in the cycles in which it loads, in place of a hold multiplexer.
Every group of 32 flops or more that loads at most once per slot strobe, APB transfer or status handshake is gated,
and so are the ingress, scheduler and egress groups that idle between samples. The table gives the flop counts of the
synthesized netlist at 12 beams.

.. list-table:: Gated register groups
   :header-rows: 1

   * - Unit
     - Group
     - Flops
     - Enable
   * - ``bta_ingress``, each beam
     - write side (ring index, pair register and write queue)
     - 238
     - write side running or started at a strobe, or a sample, word or queued word in flight
   * - ``bta_scheduler``, each beam
     - beam state (strobe count, read pointer, plan position and due queue)
     - 74
     - ``strobe``, a sample or arrival of the beam, or a due sample waiting
   * - ``bta_scheduler``
     - configuration in force (``applied_offset``, ``applied_enable``, ``newest``)
     - 121
     - ``apply``, a strobe with a staged set
   * - ``bta_scheduler``
     - plan bank 0
     - 65
     - ``apply`` while ``newest`` is set
   * - ``bta_scheduler``
     - plan bank 1
     - 65
     - ``apply`` while ``newest`` is clear
   * - ``bta_egress``, each port
     - unpack and output registers
     - 86
     - a word, an unpacked sample or a sample at the pins
   * - ``bta_apb``
     - working registers
     - 173
     - an accepted write to a configuration register
   * - ``bta_apb``
     - holding register
     - 173
     - an accepted commit
   * - ``bta_apb``
     - status copy (``status_copy``)
     - 33
     - the synchronized status request seen and not yet acknowledged, from the third edge after ``presetn``
   * - ``bta_config_sync``
     - staged set (``staged``)
     - 173
     - ``take``, the synchronized configuration request not yet acknowledged
   * - ``bta_config_sync``
     - status snapshot (``snapshot``)
     - 33
     - no status request raised, no acknowledge seen and 16 edges since the release of the reset
   * - ``bta_bist``
     - request words (``test_address``, ``test_data``, ``test_mask``)
     - 136
     - a memory-test request, never in functional operation
   * - ``bta_bist``
     - read word at the pins (``bist_dout``)
     - 64
     - a memory-test read returning

At 12 beams the 38 gates of release 1.x clocked 5,124 of the 7,933 flops (65%). Revision B adds a gate to every
group of 16 flops or more that loads in at most half of the workload's cycles (see `Revision B`_), which gives 162
gates at 12 beams and 202 at 16. The own clock-gating check counts the gated flops of each unit in the final netlist,
and fails when a unit of the table has none or when fewer than 60% of all flops are gated.

Floorplan
---------

The outline is a rectangle whose west-east span is 1.4 times its height, with 52% of its core taken by cells and
macros at the floorplan. The core area is ``(A_cells + A_macros) / 0.52``, where ``A_macros`` is 8 x 93,180.5 um2 =
0.745 mm2 and ``A_cells`` is the synthesized cell area after the scan swap. The outline is derived from the frozen
netlist's area at RTL freeze.

The eight macros stand in one column in the middle of the die, bank 0 at the north. They are paired: the upper macro
of each pair in R0 with its pins along its bottom edge, the lower one mirrored (MX) so that both face a shared
horizontal channel. The backs of neighbouring pairs stand 5 um apart. Rows keep 3 um from a macro's pin edge and
2.5 um from its back. The pair pitch is an odd number of rows, so the first channel row is flipped in every other
channel, and its NWell then faces the macro's NWell, which reaches 0.225 um past the pin edge. The 3 um leaves
2.385 um of PWell between them against the 1.8 um minimum (rule NW.b1).

Channel height
~~~~~~~~~~~~~~

A channel holds its two banks' read-data registers, arbiter and address register near the address pins, the mask
gates, and the hold padding of the macro inputs. Its bank input register for write data, the write queues and the
memory-test stage stand at the west mouth. Along the channel run the two 64-bit write-data buses from the west and
the two 64-bit read-data buses to the east. The data pins are spread over the macro's width, so a write bit leaves
the channel where a read bit joins it, and a cut across the channel at any point meets about 128 data wires, plus
about 40 address, control, clock and memory-test nets, 168 in all. The mask for memory test rides on the facing
bank's write-data bus and adds no wire.

Metal2 and Metal4 run north-south, so the channel's wires run on Metal3 and Metal5, both at a 0.42 um pitch, and the
Metal5 supply stripes are kept off the channels. At 60% use a channel of height h offers ``2 x 0.6 x h / 0.42``
tracks, and 168 wires need h >= 59 um. The channel has a floor of 70 um, which leaves room for the channel's cells
(about 11,000 um2 against 54,900 um2 of channel area), and is raised to 71.18 um so that a pair pitch of
``2 x 118.78 + 71.18 + 5 = 313.74 um`` is 83 whole rows of 3.78 um.

The column is ``8 x 118.78 + 4 x 71.18 + 3 x 5 = 1,249.96 um`` tall. The floorplan check compares it with the core
height from the synthesized area before the outline is fixed, and requires at least two rows of standard cells north
and south of the column.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit ``e0a9c63``, and the freeze is declared with the frozen outline in
``flow/bta/outline.tcl``, which the flow uses from then on in place of the outline that it derives. An RTL change
after freeze needs a reason from a report, a review or a failing test, and keeps this outline, whose area is the
specification's upper limit on the die area. One change followed, at commit ``8d291a6``: a review of the clock
gating put eight more register groups behind gates (see `Scan and clock gating`_), which took the synthesized
netlist from 37,431 to 35,616 cells and its area after the scan swap from 768,320 to 749,837 um2. In the frozen outline
it fills 51.34% of the core, against the 51.98% for which the outline was derived, and the own targets check holds
the outline to the frozen area and the later netlist to no more than that. The outline comes from the frozen netlist at 12 beams (flow run r17 of
2026-12-22, ``runs/r17_pin_halo.rst``):

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - synthesized standard cells
     - 37,431 cells, 652,866.3 um2
   * - scan swap, 7,933 flops to their scan twins
     - +115,453.9 um2, so ``A_cells`` = 768,320.2 um2
   * - macros, ``A_macros``
     - 8 x 784.48 x 118.78 um = 745,444.3 um2
   * - core area at 52%
     - (768,320.2 + 745,444.3) / 0.52 = 2,911,085.4 um2
   * - die height, 1.4 times as wide as tall, core margins 7.68 um (x) and 7.56 um (y)
     - solving ``(1.4 H - 2 x 7.68) (H - 2 x 7.56) = 2,911,085.4`` gives H = 1,455.04 um
   * - core rounded to whole rows and sites
     - 381 rows of 3.78 um = 1,440.18 um by 4,213 sites of 0.48 um = 2,022.24 um, core area 2,912,389.6 um2
   * - die
     - 2,037.6 um wide, 1,455.3 um tall, 2,965,319 um2; aspect 1.4001, utilization 0.5198
   * - column fit
     - 1,249.96 um of column in a 1,440.18 um core, from y = 101.24 um to 1,351.2 um, with 24 rows of cells north and
       south of it

The 16-beam level
~~~~~~~~~~~~~~~~~

The payload's four instances carry 64 beams, so the block is also built at 16 beams as a second level, ``bta16``,
beside the released 12-beam ``bta``. It is made from the frozen RTL with ``BTA_BEAMS`` set to 16 and from the same
constraints, testbench and flow scripts. Its own parts are its settings in ``flow/bta16/``, which are read after the
released ones, its pin orders in ``flow/bta16/pins/``, its outline in ``flow/bta16/outline.tcl`` and its sign-off
configuration ``signoff/bta16.toml``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``bta``
     - ``bta16``
   * - beams, region per beam
     - 12, R = 170 words, up to three beams a bank
     - 16, R = 128 words, beams 2k and 2k + 1 in bank k
   * - read slots
     - K = 3
     - K = 4, beams 4p to 4p + 3 on port p
   * - beams a channel and west band
     - 3
     - 4, beams 4c to 4c + 3 in channel c
   * - west pins, pitch
     - 396, spread along the column, 3.16 um
     - 528, each band's 132 spread within the band, 2.36 to 2.38 um (2.10 to 2.52 um on the tracks)

The column and channels are those of the released level. A channel's cut carries the same 168 wires at any beam
count, and the taller core leaves 29 rows north of the column and 30 south. Spread over the whole column, the last
pin of beam 3 would stand 0.07 um inside band 1, so at 16 beams each band's pins are spread within the band
(``west_pins_by_band``).

The outline is derived from the level's first netlist exactly as the released one was, and is fixed from there on,
since its RTL was already frozen. Its die area is a goal of ``signoff/bta16.toml``. The first netlist at 16 beams
(flow run r27) gives:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - synthesized standard cells
     - 39,554 cells, 723,246.6 um2 (37,039 logic cells)
   * - scan swap, 9,366 flops to their scan twins
     - +136,159.8 um2, so ``A_cells`` = 859,406.4 um2
   * - macros, ``A_macros``
     - 8 x 784.48 x 118.78 um = 745,444.3 um2
   * - core area at 52%
     - (859,406.4 + 745,444.3) / 0.52 = 3,086,251.4 um2
   * - die height, 1.4 times as wide as tall, core margins 7.68 um (x) and 7.56 um (y)
     - solving ``(1.4 H - 2 x 7.68) (H - 2 x 7.56) = 3,086,251.4`` gives H = 1,497.79 um
   * - core rounded to whole rows and sites
     - 392 rows of 3.78 um = 1,481.76 um by 4,334 sites of 0.48 um = 2,080.32 um, core area 3,082,534.9 um2
   * - die
     - 2,095.68 um wide, 1,496.88 um tall, 3,136,981 um2; aspect 1.4000, utilization 0.5206
   * - column fit
     - 1,249.96 um of column in a 1,481.76 um core, from y = 123.92 um to 1,373.88 um, with 29 rows of cells
       north and 30 south of it

Four instances of ``bta16`` take 12.55 mm2 for the payload's 64 beams, where the released level would need six
instances and 17.79 mm2.

Regions
~~~~~~~

Ingress lies west of the column at the height of its bank, so beams 0 to 3 enter channel 0 from the west. The
scheduler, crossbar, the memory-test read multiplexer and egress lie to the east, and the APB registers and the
slot-strobe register in the north-east corner. The read multiplexer has a strip of its own, 40 um wide and as tall as
the column, 40 um beyond the east mouth boxes, so that its wires keep off the column's east edge, where the read data
leave the channels. The memory-test bus runs north from the south edge on the west side of
the column to the west mouths, and its read data return on the east side. Write data reach every macro through its
own channel and never cross a macro.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route from Metal1 to TopMetal1. TopMetal2 belongs to the chip. The power grid has Metal1 rails, Metal5
stripes over the macros that cross the macros' Metal4 supply pins, and TopMetal1 stripes that are the block's supply
pins. The TopMetal1 stripes feed the Metal5 stripes over the macros and reach the Metal1 rails of every row, the
channel rows included, by stacked vias. Metal5 carries no supply over the logic, because it is the only horizontal
layer above Metal3 and the channels and the east-west spans need it for signals. A Metal1 rail then runs at most
half a TopMetal1 pitch (37.8 um) from its nearest via stack. Static IR drop is at
most 3% of 1.2 V (36 mV) on each rail, with the block fed where the chip's TopMetal2 stripes are expected to cross its
TopMetal1 pins.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Setup at the slow corner (1.08 V, 125 C)
     - 8.333 ns less 0.25 ns uncertainty, with 5% derate early and late
   * - Hold at both corners
     - 50 ps uncertainty and 5% derate
   * - SRAM read path
     - 5.22 ns clock to output at the slow corner, leaving about 2.5 ns for the read-data register
   * - Macro input hold
     - about 1.05 ns at the slow corner and 0.41 ns at the fast one. The macro clock pins are fed from the upper
       levels of the clock tree, which gives them an earlier clock than the flops and also lengthens the read path's
       budget. Delay cells, counted in the channel area, cover the rest.
   * - West inputs
     - 3.3 ns after the mean clock arrival at the input registers
   * - Slot strobe
     - 3.75 ns
   * - East outputs
     - 4.2 ns before the next edge at the pin, 20 fF load
   * - APB
     - 10 ns in and out on ``pclk``
   * - Memory test and scan
     - half the period in and out
   * - IR drop
     - 3% of 1.2 V on each rail

ECO 1: clearing the loss counters
---------------------------------

``DROPPED`` and ``QUEUE_FULL`` saturate at 65,535 and, in the released builds, count from the last core reset, so a
saturated counter tells software nothing until ``rst_core_n`` is pulsed, which stops every beam. ECO 1 adds the
``CLEAR`` register and ``STATUS[3]`` CLEARING of :doc:`interface` to both builds as a functional change on their routed
databases. The RTL and the scripts of release 1.2 stay as they are, so that make still rebuilds ``bta`` and ``bta16``
byte for byte. The levels ``bta_eco1`` and ``bta16_eco1`` start from the final databases of ``bta`` and ``bta16``.

Release 1.3 built ECO 1 this way. Revision B takes its patches into ``rtl/``, ``model/`` and ``tb/`` and drops the ECO
levels, so the gate-level change, scan and targets below describe release 1.3 (commit ``4dfd76e``), while the
handshake, the held select and the clearing edge describe the RTL of both builds.

Design
~~~~~~

The clear has its own four-phase handshake beside the configuration and status handshakes.

.. list-table::
   :header-rows: 1

   * - Part
     - Design
   * - Write
     - A write of ``CLEAR`` with bit 0 or 1 set, while CLEARING is 0, loads the two select bits and raises
       ``clear_request``. With CLEARING at 1 the same write ends with ``pslverr`` and changes nothing
   * - Select bits
     - ``clear_select`` is held data qualified by the request. Like the holding register it has no reset, so a
       ``presetn`` while the core may be applying the clear cannot change the select in the counters' setup window
       and clear part of a counter
   * - Request
     - Reset by ``presetn``, lowered when the synchronized acknowledge is seen high
   * - Core
     - The request enters a two-flop synchronizer (``u_clear_sync``). The clearing edge is the edge at which the
       synchronized request is high and ``clear_acknowledge`` low. ``clear_acknowledge`` follows the synchronized
       request one edge later
   * - Clearing edge
     - At that edge the cleared counter's adder or incrementer reads 0 in place of the register, so the counter
       restarts from the losses held at that edge. The snapshot still reads the register
   * - Acknowledge on the APB side
     - A two-flop synchronizer (``u_clear_acknowledge_sync``) whose reset is held off, so that CLEARING shows the
       core's handshake from the first ``pclk`` cycle after ``presetn`` ends
   * - CLEARING
     - ``clear_request``, the synchronized acknowledge, or ``clear_wait`` above 0. ``clear_wait`` is loaded with 2
       when the request falls and counts down at each status copy. The first copy after the acknowledge can have been
       taken before the clearing edge; the second cannot, because the core takes its next snapshot only after the APB
       side has acknowledged the first

The change adds ten flops: three on ``clk_core`` (the two stages of ``u_clear_sync`` and ``clear_acknowledge``) and
seven on ``pclk`` (``clear_request``, ``clear_select[1:0]``, the two acknowledge stages and ``clear_wait[1:0]``).
Reset of either domain alone follows the rule of the other handshakes: a reset drives its own side low, which the
other side reads as the end of a handshake. A core reset during a clear leaves the request high, so the core applies
it again after the release, to counters that are already 0.

Crossing
~~~~~~~~

``clear_request`` and ``clear_acknowledge`` each enter a two-flop synchronizer. ``clear_select`` crosses as held
data: it is loaded only at an accepted write, which needs the handshake at rest, and the core reads it only at the
clearing edge, at least two ``clk_core`` edges after the request rose. The bound of one ``clk_core`` period on paths
from ``pclk`` into the configuration synchronizer covers the select's path into the counters.

Gate-level change
~~~~~~~~~~~~~~~~~

The patched RTL is synthesized by the released script, and that netlist is what the layout is proved equal to. The
layout itself is changed by ``flow/eco.tcl`` on the base level's final database, with the same logic built from the
registers of the start:

* the address decode of 0x008 and 0x028 from ``address_held``, the response from ``select_held``, ``enable_held`` and
  ``access_before``, the accepted and the refused write
* a multiplexer ahead of ``pslverr`` (CLEAR refuses only while clearing) and an OR ahead of ``prdata[3]`` (CLEARING
  on a read of STATUS)
* the request, select, synchronizer and wait registers with their next-state logic
* one gate on each of the 32 counter bits between the register and its adder or incrementer, driven by the clearing
  edge and the counter's select, in two copies of eight loads each

The adders themselves are the released ones. Synthesis of the patched RTL builds the loss adder of ``DROPPED`` with
another structure, which the sign-off's equivalence check cannot relate to the released one within its effort, so
that check leaves those register bits undecided. The project's own equivalence run proves each ECO layout's final
netlist equal to the patched RTL, and the sign-off's RTL check passes on it. Copying the patched netlist's adder into
the layout would have needed the released one removed, against the target that no start cell is removed.

Every new register is a scan flop. The ``clk_core`` chains must stay within one flop of each other, so each new
``clk_core`` flop joins a different chain that is shorter than the longest, after that chain's flop nearest to it,
and never at a chain's end. ``bta`` has exactly three such chains (0, 5 and 10 hold 497 flops, the others 498), so
all chains end at 498. The nearest flop of such a chain can lie far away on another clock leaf, so each new
``clk_core`` flop is joined to both its chain neighbours through delay cells, each beside the register that drives
it. The ``pclk`` flops join the ``pclk`` chain after their nearest flop.

Each new flop takes the nearest clock leaf of flops alone with room under the fanout limit of 8 within 80 um, and
otherwise a new leaf buffer of the same kind beside it, on the parent net of the nearest leaf. The macros' leaves hang
higher in the tree and would clock it early. Reset and scan enable come from the nearest net of the right polarity in
the tree of a register of the same kind. The request reaches the core's first synchronizer stage through a delay cell,
for hold in scan shift, where both clocks run at 40 ns. The acknowledge reaches the APB side through a buffer beside
its register, which keeps the long wire off the register that starts the clearing edge.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Plan
   * - Start cells
     - none moved or removed, fill cells under the new cells aside
   * - Cells added
     - about 10 flops and 70 gates, ties and delay cells, at most 100 in all
   * - Ports, pins, pin order and outline
     - unchanged
   * - Nets
     - only the nets whose pins change are rerouted
   * - Limits
     - those of the base level, in ``signoff/bta_eco1.limits.toml`` and ``signoff/bta16_eco1.limits.toml``

Revision B
----------

Revision B is a new implementation of ``bta`` and ``bta16`` from one RTL that carries the loss counter clear. Its
aim is workload power. Release 1.2's ``bta16`` took 66.23 mW in the workload at the typical corner, and most of it
went to flops that are clocked in every cycle and load in few of them: the ingress write side, whose gate stays
enabled while the beam runs, and the bank and crossbar data registers, which kept hold multiplexers. The target is
at most 46 mW for ``bta16``, with every other target of release 1.2 held. Ports, registers, outlines, die areas,
macro places, pins and pin orders do not change.

Gating rule
~~~~~~~~~~~

Every register group of 16 flops or more whose load condition is false in at least half of the workload's cycles is
clocked through its own ``bta_clock_gate``, enabled by exactly that load condition, in place of its hold
multiplexer. The group's next state is then the released one in every state, not only in reachable ones, so the
equivalence tool proves the new RTL against the RTL of commit ``c5edf9f`` with clock gates taken as enables. Where
a group sat behind the ingress or scheduler gate, its load condition implies that gate's enable, and the new gate
takes ``clk`` directly. Enables come from registers of the same clock or from the same cycle's decode. The slowest is
the scheduler's due-queue enable, with 3.27 ns of setup slack in the synthesized netlist at the slow corner with
ideal clocks.

A group whose value is seen at a port or read while its load condition is false keeps its reset and its released
enable. That is the egress: its output registers load in 0.79 of the cycles and are cleared with ``rst_core_n``, so
it stays as released. Groups that load in every cycle (the crossbar's tag stages, the loss counters, the APB's input
and output registers) have no load condition to gate by.

Load rates
~~~~~~~~~~

The load rates are measured, not estimated. ``make load_rates`` binds a counter to each group's load condition and
runs the workload of the locked testbench. The table gives the rates of the RTL of commit ``c5edf9f`` at 16 beams
over the 45,147 cycles after reset, and the flops' power in release 1.2's workload (sign-off power check of
``bta16``). At 12 beams the rates are within 0.01 of these, except the bank data (0.095 and 0.167) and the crossbar
word data (0.333).

.. list-table:: Register groups of bta16 by load rate
   :header-rows: 1

   * - Unit
     - Group
     - Flops
     - mW
     - Load rate
     - Revision B
   * - ingress, each beam
     - sample register
     - 32
     - 2.35
     - 0.128
     - gated by ``beam_valid``
   * - 
     - pair register
     - 32
     - 2.13
     - 0.063
     - gated
   * - 
     - odd word and word address
     - 43
     - 2.91
     - 0.063
     - gated
   * - 
     - write queue head (data and word)
     - 75
     - 5.08
     - 0.063
     - gated, source selection kept
   * - 
     - write queue tail
     - 75
     - 6.16
     - 0
     - gated
   * - 
     - ring index
     - 8
     - 0.55
     - 0.127
     - kept, fewer than 16 flops
   * - scheduler, each beam
     - plan position (symbol, position, past end)
     - 17
     - 0.67
     - 0.121
     - gated by the union of its conditions
   * - 
     - due queue head
     - 17
     - 0.68
     - 0.113
     - gated
   * - 
     - due queue tail
     - 17
     - 0.77
     - 0
     - gated
   * - 
     - read pointer
     - 8
     - 0.31
     - 0.121
     - kept, fewer than 16 flops
   * - bank, each of 8
     - write bus (data, or the facing bank's mask in memory test)
     - 64
     - 2.45
     - 0.126
     - gated
   * - 
     - read data at the macro pins
     - 64
     - 2.94
     - 0.225
     - gated
   * - 
     - mouth data
     - 64
     - 2.56
     - 0.225
     - gated
   * - 
     - address
     - 8
     - 0.33
     - 0.352
     - kept, fewer than 16 flops
   * - crossbar, each of 4 ports
     - word data
     - 64
     - 1.61
     - 0.451
     - gated
   * - crossbar
     - tag stages and word tags
     - 212
     - 1.34
     - 1
     - kept, loads in every cycle
   * - egress, each of 4 ports
     - unpack and output registers
     - 86
     - 2.14
     - 0.789
     - kept as released, seen at the east pins
   * - scheduler, APB, configuration, memory test
     - groups behind the gates of release 1.x
     - 
     - 
     - below 0.21
     - as released

The crossbar's word data load in 0.451 of the cycles, below the 0.51 of a first estimate, because the prefix
samples of a symbol are never read. The write queue tails never load in the workload, since every bank takes its
writes before a second word waits. The mW column counts only the flops: the hold multiplexers carry synthesis names
and are counted with their unit's other cells, at most 0.6 mW a unit.

The rule gives 5 gates a beam in the ingress, 3 a beam in the scheduler, 3 a bank and 1 a crossbar port: 156 new
gates in ``bta16`` (46 to 202) and 124 in ``bta`` (38 to 162). They clock 6,720 flops at 16 beams, whose flops took
30.30 mW in release 1.2.

Cells and utilization
~~~~~~~~~~~~~~~~~~~~~

The library has no enable flop, so every flop of a gated group had its own hold multiplexer, and those leave with the
gating. Synthesis of the revision B RTL gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bta`` c5edf9f
     - ``bta`` revision B
     - ``bta16`` c5edf9f
     - ``bta16`` revision B
   * - cells
     - 35,919
     - 25,495
     - 39,143
     - 28,027
   * - registers
     - 7,943
     - 7,943
     - 9,376
     - 9,376
   * - cell area after the scan swap
     - 751,112.7 um2
     - 665,737.0 um2
     - 859,826.2 um2
     - 767,422.7 um2
   * - utilization of the kept core at the floorplan
     - 0.5139
     - 0.4845
     - 0.5208
     - 0.4908

The outline stays as derived at the first freeze (see `RTL freeze and outline`_ and `The 16-beam level`_), since
the chip's floorplan holds each instance's footprint. In that outline the revision B netlist fills 48.5% of the core
of ``bta`` and 49.1% of that of ``bta16`` at the floorplan, against the 52% of the derivation. The floorplan check
holds each level to its revision B utilization within one point, and the targets check still holds every netlist
to at most the frozen area.

Clock tree
~~~~~~~~~~

The tree is rebuilt for the new gates. Each gate is placed by the placer among the flops that it clocks and drives
their subtree, so a gated branch carries the clock only in the cycles in which its group loads. The tree's power,
skew and insertion delay before and after are in the run record.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

Spare cells are the block's provision for later metal-only changes. They are counted apart from the logic cells and
named ``spare_*``. Clusters of spare gates (NAND, NOR, inverter, multiplexer, AND-OR, buffer) and scan flops stand on
a regular grid over the standard-cell fields, not in the macro channels, so that any point of a field is within
about 200 um of a cluster, about 0.5% of the cell area in all. Gate inputs are tied through tie cells and outputs
are left open. Spare flops keep full scan: they sit on the chains behind a cluster gate of their own, with their data
input tied low and their reset tied high. The gate's functional enable is tied high, not low. Tied low, the spare
flops are unclocked in the functional mode, where ``scan_en`` is held at 0, and the constraint checks of the flow
and of sign-off refuse unclocked registers. The flops therefore take their tied data in every cycle. The clusters
are placed before the other cells and fixed. A kind that a sign-off check cannot accept is left out, with its
reason in the run record.

Decap cells go into the gaps that the fill would otherwise take, before detailed routing, so that the router sees
them. Placed after routing as fill, the kit's decap cells break rule M1.b.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Plan
   * - workload power of ``bta16``, typical corner
     - at most 46 mW (goal ``power_mw`` of ``signoff/bta16.toml``), ``bta`` reported
   * - function
     - the locked testbench passes at 12, 16 and 20 beams with the workload figures of release 1.3, and the RTL is
       proved equal to that of commit ``c5edf9f``
   * - every target of release 1.2
     - held: setup in both modes at the slow corner, hold at the fast corner, port budgets and skew, crossings, IR
       drop, DRC and LVS without waiver, latencies, workload figures, die areas and pin orders
   * - global route
     - no overflow at the flow's seed, and the overflow at three other placement seeds recorded

ECO 2: the slot strobe on its rising edge
-----------------------------------------

Release 2.0 takes every edge at which ``slot_strobe`` is high as a strobe. A strobe held high for two or more cycles
therefore restarts every beam's count and the slot rotation again at its later edges, and a beam whose sample arrived
at the first of those edges numbers its next sample 0 too. Its delay through the block then grows by one sample
period (about 65 ns), while the ground's timing advance assumes a constant delay. ECO 2 makes the block take the strobe
on its rising edge (section Slot strobe of :doc:`interface`), as a metal-only change of the routed databases of revision B.
Spare cells that release 2.0 placed are wired in, and no cell is added, removed, moved or resized. The RTL and the
scripts of release 2.0 stay as they are, so that make rebuilds ``bta`` and ``bta16`` byte for byte. The levels
``bta_eco2`` and ``bta16_eco2`` start from their final databases.

Logic
~~~~~

The change sits on the input side of the strobe's pin register (``u_scheduler.strobe``). A second register on the pin
holds ``slot_strobe`` as sampled at the edge before, and the pin register loads ``slot_strobe`` AND NOT that register.
The pin register keeps its name, its reset, its output net and buffer tree, and its scan successor, so every user of
the strobe (slot rotation, counts, configuration apply, write start, switchover) sees exactly what it saw in release
2.0 for a one-cycle strobe.

The second register has no reset. While it would hold a reset value the pin register is in reset too, so such a reset
could never be seen at an output. Without it the register follows the pin also while ``rst_core_n`` is low and at the
two edges after its release, so a strobe that is already high at the first edge at which inputs are taken is no
strobe, as the specification states.

A gate on the pin register's output would have broken a scan chain. That net also carries the register's scan
successor, which would then receive the gated strobe in scan shift while the spare flop shifts chain data.

Cells, nets and masks
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Cells
     - in each build, from the spare cluster nearest to the pin register (``spare_25`` in both): its scan flop as the
       second register and its 2:1 multiplexer as the AND with the inverted input, with the select on the flop's
       output, the first data input on the pin's input buffer net and the second on the cluster's low tie. The flop's
       reset stays on its high tie, its clock on the cluster's clock gate and its scan pins as stitched, so every
       chain keeps its length
   * - Nets changed
     - the pin's input buffer net (gains the flop's data input and the multiplexer's first data input, loses the pin
       register), the spare flop's output (gains the select), the cluster's high and low tie nets (lose the inputs that
       move) and a new net from the multiplexer's output to the pin register's data input
   * - Masks
     - every cell of the release 2.0 layout in its place, fill and decap included. The changed nets lie on Metal1 to
       Metal4 in both layouts and are rerouted on those layers alone. Every other net keeps its wires. Via4, Metal5,
       TopVia1 and TopMetal1, which carry the grid and the buses over the macros, keep their shapes
   * - Ports
     - ports, pins, pin order and outline unchanged

In the release 2.0 layouts the spare flop of ``spare_25`` lies 70 um from the pin register in ``bta`` and 99 um in
``bta16`` (origin to origin).

Timing
~~~~~~

The multiplexer and its wires lie on the strobe's input path, which starts 3.75 ns into the cycle and had about 3 ns
of setup slack at the slow corner in release 2.0 (3.087 ns in ``bta``, 2.976 ns in ``bta16``, run s28). The strobe's paths from the pin register to every beam do not change.
The input buffer is a delay cell placed for hold, so the second register's data path from it needs no further hold
repair, which the fast corner must show. A hold repair, if one were needed, would use a spare buffer and wire only.
The second register is clocked through the cluster's own clock gate, whose arrival is close to that of the pin
register's leaf.

Proof and tests
~~~~~~~~~~~~~~~

The patched RTL is synthesized by the released script, and each ECO layout's netlist is proved equal to that netlist
and to the patched RTL. The spare cells that stay unused keep their tied inputs and reach no output. The testbench and
the model get the rule as patches: strobes of 2, 3 and 8 cycles and one held high for most of a slot, each also
against a one-cycle strobe at its first edge, two strobes one low cycle apart, strobes that rise during the core reset
or at the two edges after it, one that rises at the first edge at which inputs are taken, and a strobe during memory
test. Every released run passes unchanged on the patched RTL, and the wide-strobe run fails on the RTL of release 2.0.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Plan
   * - Cells
     - none added, removed, moved or resized (goals of ``signoff/bta_eco2.toml`` and ``signoff/bta16_eco2.toml``)
   * - Frozen layout
     - ports, clock tree, placement, base layers, pins, pin order and outline of the start kept, with Via4, Metal5,
       TopVia1 and TopMetal1 as kept layers
   * - Wires
     - only the nets whose pins change are rerouted, on Metal1 to Metal4
   * - Every target of the base level
     - held, the power goal of ``bta16`` (46 mW) included
   * - Limits
     - those of the base level, in ``signoff/bta_eco2.limits.toml`` and ``signoff/bta16_eco2.limits.toml``

Revision C
----------

Revision C is a new implementation of every build from one RTL. ECO 2 enters ``rtl/``, ``model/`` and ``tb/`` (its
strobe's second register is an ordinary flop without reset, on a scan chain), the paths that 6.25 ns cannot carry are
shortened in the RTL, and the level ``bta16_160`` joins ``bta`` and ``bta16``. ``bta16_160`` is ``bta16`` with
``clk_core`` at 6.25 ns (160 MHz) in the functional mode, ``pclk`` at 25 ns and both at 40 ns in scan shift, with the
clock names, modes, ports and port budgets in nanoseconds of ``bta16``. It keeps the outline (2,095.68 by 1,496.88
um), die area, macro places, grid, pins, pin orders and spare clusters of ``bta16`` and has its own synthesis,
placement, clock tree and routing. Each level's constraints start from a file of its own that sets its functional
core period (``constraints/LEVEL_func.sdc`` and ``LEVEL_shift.sdc``), and the crossing, reset and idle-port bounds are
one such period in both modes.

Path fixes
~~~~~~~~~~

No fix moves a cycle at any port or register: the read latency stays exactly 7 cycles, the write bound 5, the
memory-test read return 4, and bank arbitration is decided in one cycle.

.. list-table::
   :header-rows: 1

   * - Path
     - Change
   * - Plan lookup: each beam's position, symbol and due count from ``plan_select`` and the plan registers
     - The position is compared with both symbol kinds in balanced trees in place of a chain. No copy of the
       selected plan entry is kept, since an apply may rewrite the selected bank before the switchover.
   * - Arbitration: due count, issue, read request, the bank's write grant and the pop of the ingress queue head
     - Each beam's issue is a flop on the free-running clock, loaded with the next slot and a nonzero next due count,
       so it equals the former issue in every cycle. The bank grants a pick unless a read or memory test blocks it,
       since a pick always has a request. The queue heads choose the tail whenever two words wait, which is the only
       case in which they load from it, and the pop enters the head's gate enable last.
   * - ``staged_valid`` across the die
     - A copy in each ingress unit, loaded by the same condition.
   * - ``DROPPED`` sum
     - The beams' losses are added as a balanced tree, and the high byte is carry-selected.
   * - Memory-test read return
     - The read multiplexer's select is held decoded beside the multiplexer, one copy a byte.

Each change is proved against the RTL of the ECO 2 commit by the equivalence tool with clock gates taken as enables,
in its sequential mode where the register set changes. Where a proof is undecided, ``tests/bta_fix_checks.sv``, bound
into the locked testbench, holds the added registers against the signals that they stand for in every cycle of four
locked runs (``make fix_checks``, in CI and ``make signoff``), and ``make fix_checks_fails`` shows it failing on an
issue flop loaded one slot early. It runs outside sign-off, since sign-off's mutant runs read a flattened RTL in
which its hierarchical names do not exist.

Verification at 160 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The locked testbench counts its watchdogs in ``clk_core`` edges while its APB transfers follow ``pclk``, so
``bta16_160`` runs it at 16 beams with ``clk_core`` at 6.25 ns, and the 12- and 20-beam runs stay at 8.333 ns. A run
that overruns its watchdog at 6.25 ns is a miss with its edge count. At 4:1 every ``pclk`` edge meets ``clk_core`` at
one phase, so extra runs at 6.23 ns let the phase sweep a whole ``clk_core`` period in 78 ``pclk`` cycles, through the
configuration, status and clear crossings. The workload is counted in cycles, so at 160 MHz each beam loads 0.128
samples a cycle, 20.48 Msps, a third above the product's 15.36 Msps, and the workload power at 160 MHz overstates the
data path's share.

Targets
~~~~~~~

``bta16_160`` meets the limits of ``signoff/bta16_160.limits.toml`` at the slow and fast corners in both modes, every
limit of ``bta16`` (cells, die area, IR drop, layers, workload goals, DRC and LVS without waiver) and the latencies,
and its workload power is reported beside that of ``bta16``. ``bta`` and ``bta16`` keep every target of release 2.1,
the power goal of ``bta16`` (46 mW) included. Global route ends without overflow at the flow's seed.

Verification
------------

The specification and the reference model (``model/``) come first. The model is written from this document and
:doc:`interface` and knows nothing of banks. The self-checking testbench (``tb/``) compares every east-port sample
with the model, cycle for cycle. One run is the sustained workload, under 50,000 cycles, with every beam at 15.36 Msps
and offsets that put both beams of each macro in the same symbol. It prints ``FIGURE cycles``,
``FIGURE beam_rate_per_kcycle`` (input samples per 1,000 cycles of the slowest beam), ``FIGURE delivered_ratio``
(samples delivered over those that the model delivers), ``FIGURE dropped_samples`` and
``FIGURE write_queue_full_cycles``, the last two read from the block's status over APB.

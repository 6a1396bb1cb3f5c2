Interface
=========

This document gives what is seen at the ports and registers of ``bta``, fully enough to verify the block from it.
Sizes follow ``BEAMS`` as in :doc:`plan` (``SLOTS`` K, ``REGION`` R, ``DELAY`` D, ``OFFSET_MAX``). Figures in
examples are for 16 beams.

Conventions
-----------

Rising edges of ``clk_core`` are numbered. An input is taken at the edge that samples it. An output is given at an
edge when its output register loads at that edge, and it holds the value until the next edge. Every input and output
is registered at its edge of the block, so an input taken at edge a acts in the cycle after it.

Every output is 0 while its domain's reset is low. East and memory-test outputs that carry no valid data are 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 120 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 40 MHz, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``beam_valid``
     - in
     - BEAMS
     - ``clk_core``
     - west
     - bit b: a sample of beam b is on ``beam_data``
   * - ``beam_data``
     - in
     - 32 x BEAMS
     - ``clk_core``
     - west
     - bits 32b+31 to 32b: sample of beam b, I in the upper 16 bits and Q in the lower
   * - ``slot_strobe``
     - in
     - 1
     - ``clk_core``
     - north
     - common slot boundary, taken on its rising edge, any width (see `Slot strobe`_)
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - north
     - APB3 byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - APB3 write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - north
     - APB3 read data, 0 unless ``pready`` is high on a read
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - north
     - APB3 ready
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - APB3 error, valid with ``pready``, else 0
   * - ``demod_valid``
     - out
     - 4
     - ``clk_core``
     - east
     - bit p: port p delivers a sample
   * - ``demod_start``
     - out
     - 4
     - ``clk_core``
     - east
     - bit p: the sample is the first data sample of its symbol
   * - ``demod_data``
     - out
     - 128
     - ``clk_core``
     - east
     - bits 32p+31 to 32p: the sample of port p, as it arrived
   * - ``demod_beam``
     - out
     - 20
     - ``clk_core``
     - east
     - bits 5p+4 to 5p: beam number
   * - ``demod_symbol``
     - out
     - 16
     - ``clk_core``
     - east
     - bits 4p+3 to 4p: symbol number within the slot
   * - ``bist_en``
     - in
     - 1
     - ``clk_core``
     - south
     - memory test owns the banks
   * - ``bist_bank``
     - in
     - 3
     - ``clk_core``
     - south
     - bank under test
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - ``clk_core``
     - south
     - memory enable, write enable, read enable
   * - ``bist_addr``
     - in
     - 8
     - ``clk_core``
     - south
     - word address in the bank
   * - ``bist_din``, ``bist_bm``
     - in
     - 64 each
     - ``clk_core``
     - south
     - write data and bit mask (bit i is written where the mask bit is 1)
   * - ``bist_dout``
     - out
     - 64
     - ``clk_core``
     - south
     - read data
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode: macros idle, reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - chain inputs, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - chain outputs, undefined outside scan shift

Beam ingress
------------

A beam delivers a sample by holding ``beam_valid[b]`` high for one cycle with the sample on its 32 bits of
``beam_data``. There is no backpressure. The block is sized for consecutive samples of one beam at least 7 cycles apart,
as the channelizer gives them at 15.36 Msps (7 or 8 cycles apart). A sample of a beam whose write side is stopped is
ignored. Outside that pattern the delivery rule still gives which samples leave, when, and with which tags, and the
losses are counted, but the data of a delivered sample are not guaranteed, since its word may not yet be written or
may already be overwritten.

Slot strobe
-----------

The samples of each beam are numbered from the strobe: a sample taken at strobe edge s is number 0. Strobes normally
come every slot (1 ms, or 120,000 cycles). Any spacing is accepted, and an early, late or missing strobe has the
outcome given below. Which edges are strobes depends on the build.

.. list-table::
   :header-rows: 1

   * - Builds
     - Strobe at edge s
   * - Every build from revision C on (release 3.0), and ``bta_eco2``, ``bta16_eco2`` (release 2.1, ECO 2)
     - ``slot_strobe`` is high at s and was low at the edge before s.
   * - ``bta``, ``bta16`` of release 2.0 and earlier (history)
     - ``slot_strobe`` is high at s. The pin must be high for exactly one cycle, since every edge at which it is high
       restarts the counts and the slot rotation.

The first rule is that of ECO 2, which revision C takes into the RTL. These are the rising-edge builds. In them the
value of ``slot_strobe`` at the edge before is sampled at every edge, also while
``rst_core_n`` is low and at the two edges after its release, when the strobe itself is ignored. A strobe that stays
high for any number of cycles then acts exactly as a one-cycle strobe at its first edge, and a one-cycle strobe acts at
the same edge in every build. All other rules of this document hold for every build.

Delivery rule
-------------

This is the rule that the reference model implements. All state is per beam b, except the strobes, the staged and
applied configuration and the plan banks.

Configuration in force. A set that the core has taken is staged. At a strobe at edge s with a staged set, the set is
applied: each beam's offset and enable are loaded, and the plan goes into the plan bank that is not the newest, which
becomes the newest. Sets that are not applied at a strobe have no effect.

Write side. A beam's write side is running or stopped, and stopped after reset. At a strobe at edge s where the applied
enable of a stopped beam is 1, its write side starts, and samples taken at s and later are written. The beam's count
restarts at 0 at every strobe. Each written sample gets the next sample number.

Switchover. When the sample numbered D arrives (taken at edge a), the beam switches: its read side takes the applied
enable and offset, the lag ``L = D - offset``, the newest plan bank, and the plan position of symbol 0, offset 0. If
the read side is now disabled, the write side stops and sample D is not written. If a strobe comes before sample D,
the count restarts and the switchover waits for sample D of the new strobe.

Due samples. While the read side is enabled, every written sample (taken at edge a), the switchover's sample
included, makes the sample L places earlier in the beam's written sequence due at the current plan position, and
the position advances by one. For symbol j with prefix length ``cp_j`` (long if bit j of the long mask is set), a
position ``x`` in ``0 .. cp_j + fft - 1`` is prefix if ``x < cp_j`` and data otherwise. The first data position
(``x = cp_j``) carries the start flag. After ``cp_j + fft`` positions the next symbol begins at ``x = 0``. After the
last symbol every position is past the end. Prefix and past-the-end positions are skipped. Data positions are
issued.

Issue. A data position due at the arrival taken at edge a enters the beam's due queue at edge a + 2. The queue holds
two samples. A due sample that finds two samples waiting before edge a + 2 is lost and counted as dropped, even if the
head leaves at that edge. The head of the queue is
issued at the first edge c at or after a + 3 whose slot is ``b mod K``, and later than the issue of the sample before
it. The slot of edge c is ``(c - s - 2) mod K``, where s is the latest strobe edge with ``s <= c - 2``.

Delivery. A sample issued at edge c is given on east port ``floor(b/K)`` at edge c + 6, with ``demod_valid`` high, its
data exactly as it arrived, its beam number, its symbol number and its start flag.

Example at 16 beams, D = 252: beam 5 (port 1, slot 1) at offset 40. The strobe is at edge 1000 and sample 252 of
beam 5 is taken at edge 2970. Sample 40, the first prefix sample of symbol 0, becomes due and is skipped. With the
15 kHz plan the first data sample of symbol 0 is sample 120, due when sample 332 arrives, and leaves port 1 with
``demod_start`` high six edges after the first slot-1 edge at or after three edges past that arrival.

Reset of the core. While ``rst_core_n`` is low and at the first two edges after it rises, the beam, strobe and
memory-test inputs are ignored. In the rising-edge builds the strobe pin is still sampled as the edge before (see
`Slot strobe`_). The reset stops every write and read side, empties every due queue and every write
queue, and clears the staged and applied configuration to the defaults (every beam disabled). A write that has not
reached its macro when ``rst_core_n`` falls is lost, a memory-test write included. Inputs are taken from the third
edge at which ``rst_core_n`` is high.

East ports
----------

Port p serves beams ``pK`` to ``pK + K - 1`` (beams 4p to 4p+3 at 16 beams), each in its own slot, so a port gives at
most one sample per cycle. When ``demod_valid[p]`` is low, the port's data, beam, symbol and start bits are 0. Two due
samples of one port belong to different beams, which own different slots, so each is issued in its own slot and
neither waits for the other.

APB registers
-------------

The APB3 slave answers every transfer with two wait states: ``pready`` is high at the third ``pclk`` edge of the
access phase, counting the first access edge, and low at every other edge. A write takes effect at the edge that
raises ``pready``. ``prdata`` holds the read value and ``pslverr`` the error flag while ``pready`` is high, and both are
0 otherwise. An access with an error has no effect, and a read with an error returns 0. Addresses are byte addresses
of 32-bit registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``INFO``
     - read
     - 
     - [7:0] BEAMS, [15:8] SLOTS, [31:16] DELAY
   * - 0x004
     - ``COMMIT``
     - write
     - 
     - [0] write 1 to commit the working registers. Reads give 0. Writing 0 does nothing
   * - 0x008
     - ``STATUS``
     - read
     - 0, except CLEARING (see `Loss counter clear`_)
     - [0] BUSY: a transfer to the core is in flight. [1] HELD: a committed set is held. [2] STAGED: the core holds
       a set that waits for a strobe. [3] CLEARING: a loss counter clear is in flight (see below)
   * - 0x00C
     - ``ENABLE``
     - read, write
     - 0
     - [BEAMS-1:0] beam enables
   * - 0x010
     - ``PLAN_FFT``
     - read, write
     - 1024
     - [11:0] data length of a symbol, 1 to 2,048
   * - 0x014
     - ``PLAN_SYMBOLS``
     - read, write
     - 14
     - [4:0] symbols in a slot, 1 to 16
   * - 0x018
     - ``PLAN_CP``
     - read, write
     - 0x0050_0048
     - [9:0] short prefix, [25:16] long prefix, 0 to 1,023 each
   * - 0x01C
     - ``PLAN_LONG``
     - read, write
     - 0x0081
     - [15:0] bit j: symbol j has the long prefix
   * - 0x020
     - ``DROPPED``
     - read
     - 0
     - [15:0] samples lost, saturating at 65,535
   * - 0x024
     - ``QUEUE_FULL``
     - read
     - 0
     - [15:0] cycles in which some write queue was full, saturating at 65,535
   * - 0x028
     - ``CLEAR``
     - write
     - 
     - [0] write 1 to clear ``DROPPED``, [1] write 1 to clear ``QUEUE_FULL``. Reads give 0. Writing 0 does
       nothing. See the loss counter clear below
   * - 0x100 + 4b
     - ``OFFSET_b``
     - read, write
     - 0
     - [8:0] offset of beam b in samples, 0 to OFFSET_MAX (248 at 16 beams)

The working registers (``ENABLE``, the plan and the offsets) read back as last written. Bits outside a field are
ignored on write and read as 0. The defaults describe the 15 kHz plan.

A transfer ends with ``pslverr`` high and no effect when:

* the address is not in the table, including ``OFFSET_b`` for b of BEAMS or more, or ``paddr[1:0]`` is not 0
* it writes ``INFO``, ``STATUS``, ``DROPPED`` or ``QUEUE_FULL``
* it writes ``PLAN_FFT`` outside 1 to 2,048, ``PLAN_SYMBOLS`` outside 1 to 16, or an offset above OFFSET_MAX, the
  field bits alone being judged
* it writes 1 to ``COMMIT`` while ``STATUS.BUSY`` is 1, which includes a resend after a core reset

Commit and status timing
------------------------

A commit copies the working registers into the holding register, sets ``HELD`` and ``BUSY``, and sends the set to the
core. ``BUSY`` falls once the core has taken the set and the handshake has returned to rest. While the core is out of
reset, it falls within 32 ``pclk`` cycles of the edge that raised ``pready`` on the commit, and after a core reset
within 32 ``pclk`` cycles of the release of ``rst_core_n``. The core takes the set within 12 ``clk_core`` edges of the
``pclk`` edge that raised ``pready`` on the commit. A strobe taken at least 16 ``clk_core`` edges after that ``pclk``
edge applies it. One taken earlier applies it or leaves it staged for the next strobe. Once ``BUSY`` reads 0 after a
commit, the next strobe applies it.

``STATUS.STAGED``, ``DROPPED`` and ``QUEUE_FULL`` show the core's state as it was no more than 32 ``pclk`` cycles
earlier while the core is out of reset. While ``rst_core_n`` is low, and until a copy taken after its release
arrives, they show the last copy taken before the reset. After ``presetn`` they read 0 until the next copy arrives,
within 32 ``pclk`` cycles of its release. The counters count from the last core reset.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to a working register while a commit is in flight
     - The register changes. The transfer carries the holding register, so the write reaches the core only with the
       next commit.
   * - Commit while ``BUSY`` is 1
     - Refused with ``pslverr``. The set in flight is unchanged.
   * - Commit while the core is in reset
     - Accepted while ``BUSY`` is 0. ``BUSY`` stays 1 until the core leaves reset and takes the set, which the next
       strobe applies.
   * - Two commits taken by the core before one strobe
     - The later set replaces the staged one. The strobe applies the later set.
   * - Commit near a strobe
     - A strobe at least 16 ``clk_core`` edges after the commit completes applies it. One closer may apply it or the
       previous set.
   * - APB write of an illegal offset, length or symbol count
     - Refused with ``pslverr``. The register keeps its value.
   * - ``presetn`` alone, in mid-traffic
     - The core keeps its configuration and traffic goes on unchanged. The working registers return to their defaults
       and ``HELD`` is 0. A transfer that the core had taken completes, and ``BUSY`` reads 1 after the reset until
       the core has lowered its acknowledge, so a commit then is refused. One that it had not taken is dropped.
       ``pready`` stays low during the reset and for two ``pclk`` edges after it, and a transfer begun then completes
       afterwards.
   * - ``rst_core_n`` alone, in mid-traffic
     - East outputs are 0 at once. The core returns to its defaults, and after release it asks for a resend, which
       the core takes within 48 ``clk_core`` edges of the release when ``HELD`` is 1. A strobe taken at least 64 edges
       after the release applies the resent set. Enabled beams start writing at that strobe and deliver from their
       sample D. The APB registers are unchanged.
   * - A second strobe before a beam's switchover
     - The beam's count restarts, and the switchover waits for sample D of the later strobe.
   * - ``slot_strobe`` high for 2, 3 or 8 cycles, or for most of a slot
     - Rising-edge builds: one strobe at the first edge. Every output, count and loss is that of a one-cycle strobe at that
       edge. Release 2.0 builds: a strobe at every edge at which the pin is high. A beam whose sample is taken at the
       first of those edges numbers its next sample 0 again, so its delay through the block grows by one sample
       period.
   * - Two strobes one low cycle apart (high, low, high)
     - Two strobes in every build, at the first and the third edge. The second restarts the counts as any strobe
       does.
   * - ``slot_strobe`` rises while ``rst_core_n`` is low or at one of the two edges after its release, and is still
       high at the first edge at which inputs are taken
     - Rising-edge builds: no strobe at that edge nor at any later edge while the pin stays high. The next rising edge is
       the first strobe. Release 2.0 builds: a strobe at that edge and at every later edge at which the pin is high.
   * - ``slot_strobe`` rises at the first edge at which inputs are taken (low at the edge before)
     - A strobe at that edge in every build.
   * - Strobe while ``bist_en`` is high
     - The strobe acts as at any other edge by the rule of the build. Counts and slot rotation restart and a staged
       set is applied. Reads and writes stay blocked as given for memory test below, and the losses are counted.
   * - Strobe in mid-symbol (early strobe)
     - At each beam's switchover the symbol in progress is cut, and the new slot starts with symbol 0. The
       demodulator sees the next start flag early.
   * - Late or missing strobe
     - After the plan's last symbol no sample is delivered until the switchover of the next strobe.
   * - Configurations applied at two strobes less than D samples apart
     - A beam that has not switched reads the rest of its slot with the later plan. Its symbol number and position are
       kept. A position at or past the last position of its symbol under the later plan makes the next due sample the
       last data sample of its symbol, and a symbol number at or above the later plan's symbol count is past the end. A
       beam already past the end stays past the end until its switchover.
   * - New offset, plan or disable at a strobe
     - Takes effect at each beam's switchover. The last symbol of the slot before is delivered whole with the old
       offset and plan.
   * - Two due samples of one port
     - They belong to different beams and slots, so each is issued in its own slot.
   * - A due sample that finds two waiting in its beam's due queue
     - Lost, and counted in ``DROPPED``.
   * - A completed pair whose second sample was taken at edge a and that finds two words waiting in its beam's write
       queue before edge a + 2, even if the head leaves at that edge
     - Lost, and counted in ``DROPPED`` as two samples.
   * - ``bist_en`` high while beams run
     - Every functional read and write is blocked. Due samples are lost when they reach their issue edge, and write
       queues fill and then lose words. Both are counted. Traffic resumes when ``bist_en`` falls, with the words lost
       in between missing from the delay line. A sample whose word still waits in its write queue when ``bist_en``
       falls can be read before the word is written, and then carries the old contents.
   * - Memory-test read and write at once (``bist_wen`` and ``bist_ren``)
     - Write-through: the word is written under the mask and the read returns the new word.

Loss counter clear
------------------

Software can clear ``DROPPED`` and ``QUEUE_FULL`` while traffic runs. The ``CLEAR`` register and ``STATUS[3]`` are part
of the design from revision B on, in both builds ``bta`` and ``bta16``. Release 1.3 had them only in its ECO builds
``bta_eco1`` and ``bta16_eco1``, with the same behaviour. The builds of release 1.2 do not have them: there 0x028 is
not in the register table and ``STATUS[3]`` reads 0. A write of 0 to 0x028 tells them apart, since only a build with
the clear answers it without ``pslverr``.

A write of ``CLEAR`` with bit 0 or bit 1 set is accepted while CLEARING is 0. It sets CLEARING and sends the request to
the core, which applies it at one ``clk_core`` edge, the clearing edge. Both counters are cleared at the same edge when
both bits are set. The clearing edge comes no later than 12 ``clk_core`` edges after the ``pclk`` edge at which
``pready`` rises on the write. A write of ``CLEAR`` with bit 0 or bit 1 set while CLEARING is 1 ends with ``pslverr`` and has
no effect, so the clear in flight keeps its bits.

Clearing edge. At that edge a cleared counter restarts from the losses that the core counts at the edge, as if it had
been 0 before it. Every loss is counted once, either before the clear, which discards it, or after it. A loss that
occurs before the edge at which ``pready`` rises on the write never counts after the clear, and one that occurs more than 12
``clk_core`` edges after it always does. A counter that was saturated at 65,535 counts again from the clear.

CLEARING stays 1 until a copy of the counters taken after the clearing edge has reached the APB side and the
handshake has returned to rest, which takes at most 32 ``pclk`` cycles from the write while the core is out of reset.
A read of a cleared counter that starts after CLEARING falls counts only losses after the clear, unless ``presetn``
fell during the clear (see below).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A loss at the clearing edge
     - Counted after the clear, once.
   * - Clear at saturation
     - The counter restarts from 0 plus the losses counted at the clearing edge.
   * - Bits 0 and 1 in one write
     - Both counters are cleared at the same clearing edge.
   * - ``CLEAR`` written with bit 0 or 1 while CLEARING is 1
     - Refused with ``pslverr``. The clear in flight and its bits are unchanged.
   * - ``CLEAR`` written with bits 1 and 0 both 0
     - Accepted without ``pslverr``, also while CLEARING is 1, and does nothing.
   * - ``rst_core_n`` alone during a clear, in mid-traffic
     - The core's counters are 0 from the reset and count from its release, and reads show them as given in
       `Commit and status timing`_. CLEARING stays 1 while the core is in reset.
       After the release the core applies the clear in flight (the counters are still 0), and CLEARING falls within
       32 ``pclk`` cycles of the release of ``rst_core_n``.
   * - ``presetn`` alone during a clear, in mid-traffic
     - The clear in flight is applied at most once, and always to both of its counters or to neither, so a counter
       read afterwards holds either the full count or a count from the clear, never a mix. CLEARING reads 1 after the
       reset for as long as the core still acknowledges a clear, so a new clear is accepted only with the handshake at
       rest. ``DROPPED`` and ``QUEUE_FULL`` read 0 after the reset until the next copy of the counters arrives. That copy
       can still be one taken before the clearing edge, so software that needs a count from the clear writes
       ``CLEAR`` again once CLEARING reads 0.
   * - ``CLEAR`` write in the first access after ``presetn`` ends
     - Accepted when the core acknowledges no clear, and refused with ``pslverr`` while it still does.
   * - ``CLEAR`` write in the first access after ``rst_core_n`` ends, or while it is low
     - Accepted. The core applies it once it is out of reset and takes inputs.
   * - Counter read in the first access after ``presetn`` ends
     - Returns 0, the reset value of the APB side's copy.
   * - Counter read in the first access after ``rst_core_n`` ends
     - Returns the last copy taken before the reset until a copy taken after it arrives, within 32 ``pclk``
       cycles.
   * - Scan shift and memory test
     - A clear has no effect on either. Losses during a memory test are counted as above and can be cleared.

Memory test
-----------

A request is taken at edge t when ``bist_en`` and ``bist_men`` are both 1. It addresses word ``bist_addr`` of bank
``bist_bank``. It writes ``bist_din`` where ``bist_bm`` is 1 if ``bist_wen`` is 1, and reads if ``bist_ren`` is 1. The
word read is given on ``bist_dout`` at edge t + 4, and ``bist_dout`` holds it until the next read's word arrives. Every
functional access is blocked at edge t + 1 of every edge t at which ``bist_en`` is 1. Requests while ``test_mode`` is
high do nothing.

Software must disable every beam, wait until its switchover has passed, raise ``bist_en``, test the banks, lower
``bist_en``, and then enable the beams again with a commit.

Scan
----

``test_mode`` high holds every macro idle and bypasses both reset synchronizers. ``scan_en`` high shifts the chains:
chain i runs from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on ``clk_core`` and chain 15 on ``pclk``. In shift
mode both clocks run at 25 MHz. ``scan_out`` is undefined in functional mode.

Integration notes
=================

The block is one flat hard macro, ``bta``, placed four times on the chip. Each instance aligns 16 beams, so the four
instances serve the payload's 64 beams. This page lists what chip integration needs from the block and what the block
needs from the chip. Figures that come from a run name that run in ``runs/``.

What the block needs
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - ``clk_core``
     - 120 MHz, the chip's processing clock, entering on the north edge
   * - ``pclk``
     - 40 MHz APB clock, asynchronous to ``clk_core``, north edge
   * - Resets
     - ``rst_core_n`` and ``presetn``, active low, asynchronous. Each may be pulsed alone (see :doc:`interface`).
   * - Beam inputs
     - registered in the channelizer, arriving 3.3 ns after the clock at the block's west edge, in beam order
   * - Slot strobe
     - one ``clk_core`` cycle high at every slot boundary, 3.75 ns after the clock at the north edge
   * - Demodulator ports
     - captured by registers across the die, 4.2 ns allowed outside the block
   * - Supply
     - TopMetal1 stripes of the block, to be crossed and fed by the chip's TopMetal2 stripes. TopMetal2 is not used
       by the block.

Hand-off views
--------------

``make handoff`` builds the GDS, the abstract LEF, Liberty timing models at the slow and fast corners, the final
netlist, SPEF and the SDC of each mode into ``build/handoff/``. The west and east pin orders are in
``flow/pins/west.txt`` and ``flow/pins/east.txt``.

Open items
----------

The list of what is not yet closed is kept in the README and in ``signoff/pending``.

First synthesis and the beam count
==================================

Run synth-sizes, synthesis of commit 4327f4b at the slow corner (``make synth BEAMS=N`` into a folder per count),
before any layout. The plan sets the beam count to the value, from 12 to 20, whose cell count comes nearest 32,000.
Cells are counted without buffers and tie cells, since placement and repair replace those.

.. list-table::
   :header-rows: 1

   * - Beams
     - Logic cells
     - Flops
     - Cell area um2
     - Area after the scan swap um2
     - Distance from 32,000
   * - 12
     - 33,054
     - 7,933
     - 614,451
     - 752,039
     - 1,054
   * - 13
     - 34,476
     - 8,322
     - 647,436
     - 789,184
     - 2,476
   * - 16
     - 37,839
     - 9,366
     - 716,222
     - 877,655
     - 5,839
   * - 20
     - 47,541
     - 10,907
     - 858,141
     - 1,050,473
     - 15,541

The 20-beam figures come from the same RTL one run earlier. Each beam adds about 1,100 logic cells and 360 flops,
most of them in its ingress queue and its scheduler state. The fixed part (banks, crossbar, egress, APB and
memory-test stages) is about 19,700 cells, which is why no count reaches 32,000 at 16 beams. The flop count is 34%
over the early estimate of 7,000, because every pin is registered and each beam has a two-word queue and a due queue
of two.

Decision: the block is built with 12 beams (``BTA_BEAMS`` 12). Four instances then serve 48 beams, and the
payload's 64 beams need six instances, or four instances built at 16 beams. The RTL and the testbench run
unchanged at 16 and 20 beams (``make bench-sizes``).

Not checked: synthesis timing is an estimate with ideal clocks and no wires, so it decides nothing here.

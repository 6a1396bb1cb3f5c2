r11: clock tree, macro clock branch and repair
=============================================

The clock tree stage starts from r10's placement with both corners and both modes loaded. Trial trees were built
on the placed design and judged by the tree builder's own report (slow corner, placement wires):

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers
     - Depth
     - Latency ps
     - Skew ps
     - Clock wire um
   * - regions kept, default options
     - 2,939
     - 10 to 17
     - 2,500 to 2,829
     - 328
     - 1,034,902
   * - regions kept, clusters up to 150 um and 0.3 ns skew
     - 2,563
     - 10 to 16
     - 2,709 to 2,879
     - 170
     - 931,620
   * - regions taken down
     - 1,372
     - 8 to 9
     - 1,484 to 1,576
     - 92
     - 167,763

With the regions in place 1,221 of the tree's buffers drove one load: the legalizer keeps clock buffers out of every
region, so the leaves of the ingress, channel and mouth registers were driven from the free rows. The stage now
takes the regions down for the tree and puts the channel fences back afterwards with their cells and the 25 to 32
tree buffers that stand in each. Leaves drive 8 sinks at most (IHP's fanout limit).

The macro clock pins are taken off the tree before it is built and given a branch of their own from the clock
port: a ``sg13g2_buf_16`` above the column drives a trunk down its middle, and a ``sg13g2_buf_8`` in each channel
drives its two macros. An earlier trial that hung each macro on the nearest tree net with the wanted arrival found
only four such nets, up to 1,236 um away. With the branch the macros are clocked 0.96 to 1.21 ns before the mean of
the registers (1.68 ns) at the slow corner, bank 0 earliest.

The constraints are then read again with ``clock_tree_built`` set, and the repair runs setup and then hold with a
0.1 ns margin in all four scenes (func and shift, slow and fast). The first repair found -20.6 ns in the shift mode
(r12) and spent 2,044 resizes on it; after that fix:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup before, ns
     - Setup after, ns
     - Hold after, ns
   * - func, slow
     -
     - +1.656
     - +0.247
   * - func, fast
     -
     - +2.969
     - +0.101
   * - shift, slow
     -
     - +0.020
     - +0.247
   * - shift, fast
     -
     - +4.331
     - +0.101
   * - all
     - -0.363
     - +0.020
     - +0.101

The repair added 1,270 buffers, took out 1,300 and 267 hold cells, 31 to 46 of which joined each channel. The
shift-mode setup end at +0.020 ns is the recovery of a bank enable register from ``rst_core_n`` through the test
bypass of its synchronizer, along a chain of 30 buffers that the first design repair built for the reset net.

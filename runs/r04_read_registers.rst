r04 and r05: registers at the macro pins, mouth cones
====================================================

r04 placed each bank's 64 read-data registers before global placement, in the two rows along the macro's pin edge,
each under its ``A_DOUT`` pin (even bits nearest the macro), and fixed them there. The macro lookup of the buffer
joining was also mended: the channel boxes had been rounded to rows, so the test for a macro edge on a box edge
failed and the tie cells of the macro inputs joined no channel.

r05 moved the mouth registers' own multiplexers out of the channels: the floorplan now takes, for the write-data
and the mouth registers, every cell of the bank that feeds them alone, and puts the write side in the west band and
the mouth side in a 100 um box at the channel's east end. Only buffers, inverters, ties and delay cells join a
region by their loads; in r04 a few hundred scheduler cells whose loads lay in one bank had joined its channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS ns
     - TNS ns
     - Hold ns
     - Channels 0 to 3
     - Elsewhere
     - Total overflow
   * - r03
     - -1.280
     - -18.2
     - -0.586
     - 1,142 / 1,390 / 1,421 / 997
     - 6,582
     - 13,468
   * - r04
     - -1.045
     - -14.3
     - -0.475
     - 552 / 464 / 368 / 320
     - 1,038
     - 2,898
   * - r05
     - -0.593
     - -8.8
     - -0.435
     - 0 / 0 / 0 / 0
     - 10
     - 22

In r04 the overflow had left the macros and stood in the last 40 um of each channel, where 128 mouth registers'
enable multiplexers (732 cells in the four channels) had gathered beside the mouth box. r05's channels hold 1,376
to 1,433 cells at 40% of their rows. Its global route used 25.8% of the resources, against 34.9% in r01.

Two paths failed in r05: the status counter of the crossing (-0.59 ns, its held registers at the ends of the
column) and the write-data multiplexer select of bank 1 (-0.28 ns), which ran from the scheduler through the
arbiter to write-data registers spread over the west band, 3,130 um of wire for 1,660 um of distance.

r08 to r10: cells the legalizer moved far
=========================================

After r07 the detailed placement still moved cells by up to 1,435 um. A trace of the moves over 50 um (460 cells)
found three kinds:

* buffers that the repair of the placement stage made between their driver and loads, then joined to the region of
  their loads, from as far as the die's south edge;
* buffers without a region that were left inside a region's box, which the legalizer then put into the only free
  rows near by, the 4.8 um strips of the macros' side halos at the channel mouths;
* cells that the global placement left over a macro at its final overflow of 10%.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS ns
     - TNS ns
     - Overflow
     - Largest move um
   * - r07
     -
     - -0.336
     - -0.34
     - 27
     - 1,435
   * - r08
     - channel fence over the side halos; incremental global placement after the last repair
     - -2.653
     - -107.3
     - 111
     - 647
   * - r09
     - no second placement; a buffer joins the region of its loads only where it stands, or the region it stands in
       if it serves it
     - +0.433
     - 0
     - 80
     - 635
   * - r10
     - final spreading of the placement to an overflow of 3%
     - +0.340
     - 0
     - 40
     - 621

r08 failed: the incremental placement, which is not timing-driven, pulled the buffer trees of the reset and of
the memory-test broadcast apart (11 to 21 buffers with 7.7 to 8.0 ns of buffer delay on one path). It was taken
back. r09 and r10 kept the fence over the side halos. In r10 81 cells still move over 50 um, most of them buffers
that the last repair puts over a macro; they cost no slack that the report shows (placed WNS +0.34 ns), and the
clock tree stage places again. Cell area 806,664 um2 (43,459 cells), placed hold -0.588 ns before the tree.

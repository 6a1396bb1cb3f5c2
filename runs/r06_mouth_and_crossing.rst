r06 and r07: west mouth box and crossing box
============================================

r06 gave the write-data registers and their multiplexers a 160 um box of their own at each channel's west mouth,
cut out of the ingress band. r07 put the configuration crossing (``u_config_sync``, 25,400 um2) in a 300 x 160 um
box by the north-east corner, between the APB registers and the scheduler.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS ns
     - TNS ns
     - Worst path
     - Overflow
   * - r05
     - -0.593
     - -8.8
     - crossing counter; bank 1 write select (-0.28)
     - 22
   * - r06
     - -0.850
     - -10.8
     - crossing counter, held registers 1,677 um from the adder
     - 28
   * - r07
     - -0.336
     - -0.34
     - scheduler plan bank to the crossing's lost-sample register
     - 27

r06 closed the write-select path (the multiplexers now sit at the mouth) and left only the crossing counter, whose
27 gate levels could not absorb its held registers standing at the ends of the column. With the crossing boxed the
counter met, and the last failing end (-0.34 ns) was a scheduler path of 21 gates and 1,890 um of wire for 330 um of
distance, left to the repair after the clock tree. The placed WNS was then within 5% of the period (0.417 ns).

The west mouth boxes run at 63% density and the east ones at 62%, against a placement target of 55%; neither
shows overflow.

r01: first placement at 12 beams
================================

The committed flow (fences hold each bank's registers by name, timing-driven global placement, inputs buffered)
was run at 12 beams through detailed placement and a global route with the flow's layer adjustments.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, placed area
     - 42,509, 803,195 um2
   * - placed setup WNS, TNS (slow corner, ideal clocks)
     - -0.029 ns, -0.029 ns
   * - placed hold WNS
     - -0.529 ns
   * - global-route overflow, channels 0 to 3
     - 3,530, 4,364, 4,425, 3,812
   * - global-route overflow elsewhere, total
     - 9,887, 26,018
   * - channel density
     - 22.2 to 22.6%

By layer the overflow was 9,685 on Metal3, 6,762 on Metal1, 4,550 on TopMetal1, 2,885 on Metal5, 1,489 on
Metal2 and 647 on Metal4. A map of the congestion report showed horizontal overflow in the last 200 um at both
ends of every channel and vertical overflow spread over the macros, where only TopMetal1 and part of Metal4 run
upright. The route guides named the nets:

* Synthesis wrote a flat netlist, so only the banks' registers carried a bank's name. The arbiter, address and
  enable logic, the mask gates and every tie cell of the macro inputs stayed outside the channel fences. The
  placer put them in the mouths and in the rows north and south of the column, and their wires crossed the macros
  upright (a tie cell 330 um above its A_BIST pin, read-data muxes above bank 0).
* The channel fences held the read-data registers, which the placer pulled to the east end, so the read buses and
  their registers' clock and scan wires met there.
* The ingress input registers (``sample_valid``) sat by the scheduler on the east side, 1,580 um from their pins,
  and a buffer on a west path fed an egress register across the die.

Fixes for the next runs: cells named by module so that a fence holds all of its unit (r02, r03), regions for the
ingress, the mouths and the egress ports, and the read-data registers at their pins (r04).

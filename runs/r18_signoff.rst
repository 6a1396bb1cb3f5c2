r18: sign-off passes from a clean checkout
==========================================

A clean checkout of commit ``a7bc0a6`` (the frozen outline and the 3 um pin-edge halo of r17) was built from the
sources to GDS on 8 threads, with the feed points, the floorplan check and the project's own checks, in 1 minute
54 seconds. Its final DEF is byte for byte the one of r17, and the feed points equal the committed copy. The whole
``signoff run signoff/bta.toml --record`` (run s4) then passed, in 23 minutes on 8 cores, and wrote
``runs/signoff.csv``::

    PASS  crossings    10 of 10 items passed, 118 s
    PASS  slack        39 of 39 items passed, 195 s
    PASS  lvs          10 of 10 items passed, 477 s
    PASS  drc          3 of 3 items passed, 1368 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bta: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s4
   * - setup slack, functional, slow / typical / fast
     - +1.473 / +2.740 / +3.164 ns
   * - setup slack, scan shift, slow
     - +0.998 ns
   * - hold slack, functional, slow / typical / fast
     - +0.289 / +0.153 / +0.072 ns
   * - hold slack, scan shift, fast
     - +0.070 ns
   * - clock skew, port skew, clock slew
     - 0.174 ns, 0.100 ns, 69 ps
   * - timed ends, exceptions over ends
     - 44,551, 11 over 4,332
   * - power in the workload, of which clock
     - 56.39 mW, 14.34 mW
   * - static IR drop, worst rail
     - 0.106% (1.27 mV)
   * - DRC markers, LVS
     - 0, match
   * - placed cells, cell area, wire length
     - 45,783, 843,625 um2, 3,843,786 um
   * - lines, branches, mutants, control mutants
     - 100%, 99.6%, 100%, 100%

The final global route leaves 5 tracks over the capacity that the router holds back, on 4 gcells, none short of
physical tracks: 4 tracks at the west entrance of channel 2 (banks 4 and 5), in the side halo of the column, and
1 elsewhere. Channels 0, 1 and 3 have none. The detailed router finishes with 0 violations. A trial with less capacity
held back on Metal3 (0.2) and Metal4 (0.1) left 4 tracks in other places and was not kept.

Own checks on the same layout: 16 chains shift (0 to 14 of 497 to 498 flops, 15 on ``pclk`` of 466), no unknown
control output from reset on RTL and netlist, writes within 5 cycles and reads exactly 7, outline, utilization and
pin edges on target. Each was also run on its spoiled input and failed there.

Left out by the run: the inside of the SRAM macros (black boxes in DRC and LVS), metal density (the block has no
fill; the chip fills), the scan path in the equivalence and RTL checks (``scan_en`` held low), and glitch power (the
activity comes from a run without cell delays). 16 of 26,325 compare points of the RTL check rest on 20,000 random
cycles.

``make signoff`` from a clean checkout of commit ``8e96bd9`` (run s5) then ran the same sequence as one target: the
layout, the feed points, the floorplan check, the own checks and their spoiled inputs, and the whole sign-off, in
22 minutes. It gave ``SIGNOFF PASS bta: 31 passed``, with ``record 20 of 20 items passed`` against the figures of s4.

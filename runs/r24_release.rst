r24: release 1.0
================

``signoff run signoff/bta.toml --release`` on the clean checkout of commit ``baf72d4`` that ``make signoff`` had
just built (run s9) passed every release bar with nothing open, in 7.5 minutes::

    PASS  sdc          23 of 23 items passed, 356 s
    PASS  lvs          10 of 10 items passed, 442 s
    PASS  drc          3 of 3 items passed, 445 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bta: 31 passed; not applicable: frozen, levels, faults

At a release the DRC leaves out the kit's extra rules for a block of over 10,000 cells, which the whole runs s7 and
s8 included, so DRC took 445 s against about 1,250 s there. Every figure equals that of s7 and s8 (setup +1.531 ns,
hold +0.072 ns, power 52.36 mW, 35,616 synthesized cells, cell area 829,920 um2, wire length 3,827,734 um).

The runs behind the release:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - s7
     - 324dcfb
     - clean checkout, sources to GDS, whole ``signoff run --record``
     - SIGNOFF PASS, 30 checks
   * - s8
     - baf72d4
     - clean checkout, ``make signoff``: sources to GDS, feed points, own checks and their spoiled inputs, hand-off
       views and their read-back, whole sign-off with the record check, 23 minutes
     - SIGNOFF PASS, 31 checks, record 20 of 20
   * - s9
     - baf72d4
     - ``signoff run --release`` on the layout of s8
     - SIGNOFF PASS, 31 checks

Commits after ``324dcfb`` change only the own targets check, the records and the documents, and s8 rebuilt the
final DEF and netlist of s7 byte for byte.

``make signoff`` from a clean checkout of the release commit itself (``3e56232``, tag ``v1.0``, run s10) gave the
README's figures again: the own checks and their spoiled inputs passed, the views read back with the table of r23,
and the whole sign-off ended with SIGNOFF PASS, the record check 20 of 20, in 21 minutes::

    PASS  drc          3 of 3 items passed, 1143 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bta: 31 passed; not applicable: frozen, levels, faults

Open at the release, and listed in the README: the final global route keeps 3 tracks over the held-back capacity
(``runs/r19_mouth_overflow.rst``), metal density is not checked and the block has no fill, DRC and LVS take the SRAM
macros as black boxes, and the equivalence and RTL checks hold ``scan_en`` low.

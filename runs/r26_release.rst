r26: release 1.1
================

Release 1.1 carries the layout whose final global route has no overflow (``runs/r25_global_route.rst``). Its RTL and
constraints are those of release 1.0. The flow changes are those of commit ``933a447``: buffers join a fence only
where they drive one of its cells, the memory-test read multiplexer has a strip of its own, hold is repaired again on
the global routes, and drivers of macro inputs over the slew aim take a larger size.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - s11
     - 933a447
     - clean checkout, sources to GDS, whole ``signoff run --record``, 23 minutes with the flow
     - SIGNOFF PASS, 30 checks; ``runs/signoff.csv`` written
   * - s12
     - 5908ed0
     - clean checkout, ``make signoff``: sources to GDS, feed points, own checks and their spoiled inputs, hand-off
       views and their read-back, whole sign-off with the record check, 23 minutes
     - SIGNOFF PASS, 31 checks, record 20 of 20
   * - s13
     - 5908ed0
     - ``signoff run --release`` on the layout of s12
     - SIGNOFF PASS, 31 checks, nothing open

Commit ``5908ed0`` changes only records and documents after ``933a447``, and s12 rebuilt the final DEF of s11 byte for
byte. The hand-off views of s12 and those that ``make handoff`` wrote from the same layout in the working tree are
equal file for file (Liberty and LEF compared).

``make signoff`` (s12)::

    PASS  drc          3 of 3 items passed, 1216 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bta: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/bta.toml --release`` on the clean checkout that s12 had built (run s13) passed every release
bar with nothing open, in 12 minutes (it shared the machine with a CI run)::

    PASS  sdc          23 of 23 items passed, 357 s
    PASS  lvs          10 of 10 items passed, 437 s
    PASS  drc          3 of 3 items passed, 445 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bta: 31 passed; not applicable: frozen, levels, faults

At a release the DRC leaves out the kit's extra rules for a block of over 10,000 cells, which the whole runs s11 and
s12 included. Every figure equals that of s11 and s12 (setup +1.766 ns, hold +0.075 ns, power 52.26 mW, 35,616
synthesized cells, cell area 831,325 um2, wire length 3,755,937 um).

CI (``.ci/run`` with an empty environment and no ``HOME``, on a clean clone of commit ``bb452f4``) passed in
4 minutes 9 seconds.

The views read back in s12 with the clock arrival of s7 still in the integration notes, and all groups passed. With
the notes brought to the arrival of s11 (1.702 ns slow, 0.724 ns fast for ``clk_core``), ``make check-views`` on the
same views gives the table of ``doc/integration.rst``: the least hold is 0.074 ns at the east outputs at the fast
corner, against 0.080 ns for release 1.0.

``make signoff`` from a clean checkout of the release commit itself (``c57f74a``, tag ``v1.1``, run s14) rebuilt the
final DEF of s11 and s12 byte for byte, passed the own checks and their spoiled inputs, read the views back with the
table of the integration notes (least hold 0.074 ns at the east outputs), and ended with SIGNOFF PASS, the record
check 20 of 20, in 24 minutes::

    PASS  drc          3 of 3 items passed, 1260 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bta: 31 passed; not applicable: frozen, levels, faults

Open at the release, and listed in the README: the global route's margin is one track at a few places (1 or 2 tracks
at other placement seeds), metal density is not checked and the block has no fill, DRC and LVS take the SRAM macros
as black boxes, and the equivalence and RTL checks hold ``scan_en`` low.

ECO scripts and patches of release 2.1
======================================

This folder keeps the ECO step and the patches of release 2.1, which the layouts of revision C no longer need: ECO 2
is part of the sources since revision C, and every level is laid out from them. Nothing here is part of the build
or of CI. The Makefile includes none of these files, and they run only at the release commit ``28e1f6a``, where they
lie at the paths below:

.. list-table::
   :header-rows: 1

   * - Here
     - At ``28e1f6a``
     - What it is
   * - ``eco/eco.mk``
     - ``eco/eco.mk``
     - make rules of the ECO levels ``bta_eco2`` and ``bta16_eco2``: patched sources, ECO step, checks
   * - ``eco/eco2/rtl.patch``, ``model.patch``, ``tb.patch``
     - ``eco/eco2/``
     - ECO 2 (rising-edge slot strobe) as patches of the RTL, the model and the testbench of release 2.0
   * - ``eco/flow/eco.tcl``, ``eco_route.tcl``, ``eco_final.tcl``
     - ``flow/``
     - the ECO step on each base level's routed database: spare cells rewired, wires rerouted, final views
   * - ``eco/flow/eco_timing.tcl``, ``eco_wires.py``, ``eco_picture.py``
     - ``flow/``
     - timing of the changed paths, the check that every other wire is held, and the picture of the change
   * - ``eco/tests/eco2_bench.mk``
     - ``tests/eco2_bench.mk``
     - the locked bench on the patched sources at 12, 16 and 20 beams

To run them, in a clone with history: ``git checkout 28e1f6a && make -j2 signoff SIGNOFF_FLAGS=--release`` rebuilds
release 2.1 with its ECO levels. ``make reference-equivalence REFERENCE=28e1f6a REFERENCE_PATCH=eco/eco2/rtl.patch``
at the head reads the RTL patch from that commit.

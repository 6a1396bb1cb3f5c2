r14: first routed layouts against sign-off timing
================================================

The flow was run to GDS (global and detailed routing, antenna repair, fill, final database, DEF, netlist and the
GDS merged by klayout from the DEF's folder) and checked with ``signoff run --only timing,electrical``.

The first layout (r12's constraints) routed with no violation of the router's checks, no antenna and no wiring
fault, and its slack passed in every mode and corner, but three items failed:

::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 5 of 46567 loaded nets have no or partial parasitics (unrouted or open?):
            macro_clock_0, macro_clock_1, macro_clock_2, macro_clock_3, macro_clock_trunk
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 117 ports meet logic with no buffer or pad between: bist_dout[0], ...
    FAIL  constrained  18 of 19 items passed
            fail crossings/shift: clk_core to pclk: no bound on the paths to u_apb.access_before$_DFF_PN0_/SCE, ...

* The macro clock branch's buffers had the names of their nets, and the extracted parasitics, whose name map holds
  both, were read onto the instances. The buffers are now ``macro_clock_buffer_N`` and ``macro_clock_trunk_buffer``.
* Only inputs had been buffered; outputs now are too, and each scan input gets a buffer when the chains are
  stitched, because the port buffering runs before them.
* A crossing must keep a bound, and r12's false paths for ``scan_en`` removed it, while a bound of one ``clk_core``
  period cannot hold an input delay of 20 ns. In shift the tester drives both clock pins from one 25 MHz clock, so
  the shift constraints now create ``clk_core`` on both pins and have no crossings; the resets keep their bound in
  both modes (``resets.sdc``). To keep the paths between the two domains free of hold padding in shift, the clock
  tree stage delays the ``pclk`` tree at its root by one ``sg13g2_dlygate4sd3_1`` to the core registers' mean
  arrival (1.74 against 1.67 ns at the slow corner).

The second layout passed parasitics, slack, corners, constrained, clocks, exceptions and sdc, and failed only the
port buffers of 8 scan inputs that a long-net repair had not buffered by chance:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup ns
     - Slow hold ns
     - Typical hold ns
     - Fast setup ns
     - Fast hold ns
   * - func
     - +0.578
     - +0.120
     - +0.061
     - +3.108
     - +0.017
   * - shift
     - +1.272
     - +0.120
     - +0.060
     - +5.457
     - +0.016

Clock latency 1.607 ns, clock skew 0.205 ns, port skew 0.119 ns, clock slew 66 ps. Hold at the fast corner keeps
17 ps against the flow's 0.1 ns margin on placement and route estimates.

r12: scan enable in the shift mode
==================================

The first repair after the clock tree timed the shift mode for the first time and found 778 failing ends, the
worst at -20.6 ns:

::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_apb.working[36]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by pclk)
    Path Group: path delay          Mode: shift          Corner: shift_slow
       20.000   21.693 v input external delay
    ...
                8.333   max_delay
              -15.021   slack (VIOLATED)

``scan_en`` has a delay on each clock (half of the 40 ns shift period), and the delay on ``clk_core`` also launched
paths into the ``pclk`` registers. There the crossing bound of one ``clk_core`` period applied, which is less than
the input delay itself; the same held for the ``pclk`` delay into the crossing's ``clk_core`` registers. The scan
constraints now cut those two pairings only, each with its reason beside it:

::

    set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
    set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]

Each register still sees ``scan_en`` against its own clock's delay. After the change the shift mode met setup by
+0.020 ns and hold by +0.101 ns in the flow's timing (r11). Sign-off then rejected the two lines, because a
crossing must keep a bound (r14), and the shift constraints were changed to one clock on both pins.

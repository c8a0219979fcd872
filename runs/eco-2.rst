eco-2: release 1.2 as an ECO on the routed 1.1 database
========================================================

Run capture-1 found the capture mode met on the 1.1 layout, but lane 3 was
outside its window of the test clock balance at the fast corner
(specification, Test clock balance). Lane 3 takes scan_clk 43 ps before
core_clk's registers, and its Gray pointer, wired straight into its
synchronizer, kept +0.044 ns of hold in sign-off and +0.016 ns in our own
timing, under the flow's 0.03 ns margin. The fix is one buffer on scan_clk's
leaf net into lane 3's clock mux, at its A1 pin, which only test mode
selects.

A first trial put buffers on lane 0, lane 3 and hclk. Its hclk buffer took
the AHB pins' hold into hclk from +0.093 to +0.028 ns at the fast corner in
both test modes, more than hclk-to-core gained, and the review of the plan
showed the same case (design review, Review of release 1.2). hclk and
lane 0 were therefore left alone.

The stage
---------

eco/eco2/layout.tcl reads the routed 1.1 database, takes the nearest fill
site wide enough for the buffer, connects it between the leaf buffer and
the mux, routes only the two nets again, refills, extracts at sign-off's
scale and times func, shift and capture at the slow and fast corners. It
makes no repair and stops on any miss. From its summary::

    eco2_scan_delay_lane3_0: sg13g2_buf_1 at (1956.48, 15.12) um, 2.61 um from g_lane\[3\].u_rx_clk_mux.u_mux, in place of FILLER_1_4055
    eco2: 1 cells added, 2 nets routed again
    after capture_fast  setup 7.735 ns hold 0.085 ns
    after capture_fast  hold lane3 -> core  0.086 ns
    repair: none needed

The router reported no violation and no antenna fault. The stage's own
session times six scenes at once and reads capture hold at fast 33 ps
better than the one-corner sessions of sign-off and the own checks. Those
are the figures below.

Results
-------

``make eco2``, then ``make eco2-checks`` and ``signoff run
signoff/ponrx_eco2.toml`` at commit 724a1d1 (output folder so-eco2-full).
Sign-off passed every check but the record, which had no row for the new
configuration yet::

    PASS  frozen       7 of 7 items passed, 399 s
    PASS  slack        51 of 51 items passed, 966 s
    PASS  lvs          11 of 11 items passed, 1029 s
    PASS  mutants      2 of 2 items passed, 2245 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ponrx_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (capture-1)
     - 1.2
   * - Capture hold, slow / typical / fast (sign-off)
     - +0.218 / +0.115 / +0.044 ns
     - +0.244 / +0.142 / +0.080 ns
   * - Capture setup, slow (rx_lock bound)
     - +7.379 ns
     - +7.379 ns
   * - Shift hold, slow / typical / fast
     - +0.247 / +0.142 / +0.084 ns
     - +0.247 / +0.142 / +0.084 ns
   * - Func setup (slow) and hold (fast)
     - +0.327 / +0.084 ns
     - +0.327 / +0.084 ns
   * - Lane 3 to core, capture hold at fast (own)
     - +0.016 ns
     - +0.052 ns
   * - Lane 3's gap to core, fast / slow (own)
     - -0.043 / -0.092 ns
     - -0.004 / +0.004 ns
   * - Cells added, moved, removed, resized
     - none
     - 1, 0, 0, 0 (goals 1, 0, 0, 0)
   * - Nets rerouted
     - none
     - 3 (goal 4)
   * - IR drop, power
     - 0.072%, 64.31 mW
     - 0.072%, 64.31 mW

Sign-off's worst capture hold at fast is still lane 3's pointer, now
+0.080 ns. The worst pairs at fast in our own timing are lane 3 to core
(+0.052), hclk to core (+0.054) and lane 0 to core (+0.056 ns). The AHB
pins' hold into hclk reads +0.078 ns in both test modes, against +0.093 on
1.1, because the port budgets count from the register nearest the mean
arrival, and with lane 3 moved another register was chosen, 15 ps away. Sign-off does not count the buffer as a clock-tree change, so the
frozen table keeps the clock tree with no exception.

The own checks on the 1.2 database all passed: the clock check in three
modes (the test clock balance with every domain inside its window), Gray
buses, scan_en's settle time (8.097 ns at slow), scan shift through all
eight chains of the routed netlist, the four-state reset and the timestamp
with the layout's latencies. core_clk and the rx clocks kept their
insertion and skew (2.514 and 0.335 ns for core_clk; rx_clk2's insertion
reads 0.890 against 0.891 ns). The balance check fails on the 1.1 database
for lane 3 at the fast corner, as ``make check-clocks-balance-negative``
requires.

Not checked: the ECO stage's own figures are not one corner a session, so
a miss under about 33 ps would not stop it; sign-off and the own checks
stand behind it.

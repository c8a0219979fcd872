r4-9: hclk's test clock window, and 4.0's own checks
====================================================

Run r4-8's own checks failed on one item: hclk's test clock window at the
fast corner came out empty (0.015 to 0.011 ns), so its gap of -0.026 ns
could not meet it, on both Liberty readings. The window's lower edge came
from hclk's output to ahb_readyout, with -0.011 ns of capture hold, where
the flow's stop check read +0.119 ns and sign-off +0.216 ns.

The tester ports' budgets count from the register nearest the mean clock
arrival, which the constraints pick when they are read. The own checks'
loader reads them before the parasitics, with the tree's clocks propagated
over unloaded wires, and on 4.0 that pick arrives 0.157 ns after the
mean once the wires count (capture clock at the reference pin 1.368 ns
against a mean of 1.211 ns at fast). 3.0's pick happened to lie nearer
the mean. Two changes followed, both in 4.0's own files:

- signoff/scripts/load_layout_r4.tcl reads the constraints again once the
  wires are loaded. balance_windows.tcl takes a loader from CHECK_LOADER,
  as the clock and Gray checks do, and uses load_layout.tcl otherwise, so
  older releases' windows are unchanged. The reading rose to +0.024 ns,
  still under the windows' 0.03 ns.
- flow/r4/port_hold.tcl, after the clock slew step on the global route,
  lowers the minimum output delay of hclk's AHB outputs by 0.12 ns in its
  own session and repairs hold, which added 74 hold buffers. The
  constraints are unchanged. A first try on all outputs added 279.

::

    budget 0: capture_fast worst AHB output hold 0.040 ns
    budget -0.12: capture_fast worst AHB output hold -0.064 ns
    after repair, budget -0.12: capture_fast worst AHB output hold 0.159 ns

    WINDOW hclk fast gap -0.020 lower -0.081 upper 0.018 launch_hold 0.091 capture_hold 0.068

The layout was built again (DEF eec5e30d, the same in a second build
folder), with setup +0.538 ns and hold +0.091 ns in the flow and no limit
miss. ``make r4-balance-windows`` wrote 4.0's windows from it, and ``make
r4-checks`` then passed on it: clocks in three modes on both Liberty
readings, Gray buses, scan_en, scan shift through the eight chains with
and without late trees, the four-state reset run, the floorplan with
4.0's rules, the timestamp on the layout's latencies, the LEF, the trial
top, the sign-off bench's runs on the routed netlist and the clock
transition check (worst 0.216 ns, shift mode at slow).

.. list-table::
   :header-rows: 1

   * - Figure (own checks, larger of the two Liberty readings)
     - r4-9
   * - core_clk insertion and skew at slow
     - 2.487 ns, 0.489 ns (flow's Liberty 2.376 ns, 0.447 ns)
   * - rx_clk insertion and skew at slow
     - 1.056 to 1.421 ns, 0.049 to 0.153 ns
   * - hclk's scan_clk gap and window at fast
     - -0.020 ns in -0.081 to 0.018 ns
   * - worst clock transition (limit 0.220 ns)
     - 0.216 ns, shift mode, slow
   * - Gray buses, worst skew and arrival
     - 0.089 ns, 2.499 ns
   * - timestamp error on the layout's latencies
     - 12.50 ns (slow), 12.20 ns (fast)
   * - routed cells, utilization
     - 59,858, 1,184,640 um2, 69.4%

The clock check reads core_clk's latest sink 111 ps later on the kit's
Liberty than the flow does on 4.0 (21 ps on 3.0), since the clock slew
step's larger drivers load the tree more in the kit's pin capacitance
ranges. The tree stage's bound in flow/r4/settings.tcl became 2.489 ns
(2.7 ns less 111 ps and 0.1 ns), against 3.0's 2.558 ns. The tree stage
reads 2.190 ns, so the bound does not bind, and the layout built again
with it gave the same DEF.

Not run here: sign-off on this layout, which ``make signoff`` runs. Run
r4-8's figures are of run r4-7's layout, without the 74 hold buffers.

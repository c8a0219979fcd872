route-7: the route-5 flow on the overlapped output picks
=========================================================

The output arbiter changed after route-5 (its picks now overlap, so that
64-byte frames drain at one beat per cycle), so ``make route gds`` rebuilt
everything from synthesis with the route-5 flow unchanged. The new
netlist has 47,204 cells and 11,892 registers, against 46,412 and 11,798.

Every stage passed its gate. Global route read +0.385 ns of setup and
+0.150 ns of hold after repair, the detailed route left no violation, and
the flow read +0.340 ns of setup before the routed repair round. The
placement's utilization came to 57.0%, the edge of the floorplan check's
52% within 5, which still passed::

    ok   utilization                        57.0% of the core less macros (target 52% within 5)
    core_clk 10965 sinks (7 macro), insertion min 2.286 mean 2.447 max 2.593 ns, skew 0.307 ns
    PASS  electrical   19 of 19 items passed, 174 s
    PASS  slack        36 of 36 items passed, 175 s
    PASS  clocks       25 of 25 items passed, 411 s
    figures: period_ns=8 setup_slack_ns=0.004849 hold_slack_ns=0.10524

Sign-off's timing group passed every item, but setup is met by 5 ps
where the flow read +0.340 ns, so the difference between the flow's
nominal wires and sign-off's is now larger than the 0.3 ns that the
routed repair round keeps in hand. The whole sign-off (drc, lvs, the
benches) has not been run on route-7, so route-5 is the last layout with
a whole run, on the RTL before the change.

=================================  ===============  ===============
Figure                             route-5          route-7
=================================  ===============  ===============
netlist cells (synthesis)          46,412           47,204
placed cells (no fill)             71,415           70,666
cell area                          1,265,916 um2    1,262,367 um2
utilization at placement           56.9%            57.0%
core_clk insertion, slow           2.646 ns         2.593 ns
core_clk skew, slow                0.493 ns         0.307 ns
setup WNS, flow after extraction   +0.435 ns        +0.340 ns
setup WNS, sign-off                +0.265 ns        +0.005 ns
hold WNS, sign-off                 +0.090 ns        +0.105 ns
router violations                  0                0
=================================  ===============  ===============

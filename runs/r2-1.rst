r2-1: release 2.0's tree, routing and ECO stages on release 1.0's placement
===========================================================================

Before the 2.0 placement existed, we ran the new stages from the clock tree
on (flow/r2/cts.tcl, capture_check.tcl, global_route.tcl, route.tcl,
eco.tcl) on a copy of release 1.0's placed database, which has the same
floorplan but no spares and no lockup latches, to shake the scripts out.

The routed database failed the stop check. core_clk's latest sink arrival
at the slow corner was 2.711 ns on the extracted wires (2.733 ns in ``make
check-clocks``), against the bound of 2.514 ns that release 1.2 keeps.
The tree stage itself had left it at 2.39 ns. The cause was in global
routing: repair moved the clock buffer clkbuf_0__000882_ by 1.92 um, and the
incremental global route then took that clock net 2,452 um round the
congested area east of the spine, where release 1.0 had 665 um.

The fix holds every clock tree cell in place while repair legalizes in the
global route, route and ECO stages of release 2.0. With it, the same input
gave capture hold of +0.246 / +0.145 / +0.085 ns (slow / typical / fast,
one corner a session), core_clk at 2.487 ns, no branch buffer and nothing
for the ECO stage to mend. The run also showed that the stop check does
stop the stage on a real miss. Its planted case, lane 2's mux made 1.5 ns
slow (``make r2-capture-check-negative``), fails with ``MISS capture hold
rx_code -> lane2 -1.155 ns``.

Nothing of this run is kept. Its database was replaced by run r2-2.

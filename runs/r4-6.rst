r4-6: clock slew repair after detailed routing
==============================================

Run r4-5 left 23 clock pins over 4.0's 0.220 ns limit after detailed
routing, and repair does not touch clock nets. A first repair step ran on
the routed database: each missing net's driver became an sg13g2_buf_16,
and a net more than 30 ps over got a buffer among its far loads, with the
touched nets routed again.

It helped little and broke the routing. Only two nets were buffered, and
the buffer of the worst one (clknet_3_2_0__00903_) went to the centroid of
its three loads, which lie on both sides of row S's east macro, so the
wire still went round the macro (0.37 ns). The drivers of the small misses
were inverters, which the first rule did not resize. A second try that
also resized inverters to sg13g2_inv_16 left 31 violations in the
incremental detailed route, shorts where the larger cells met the old
wires, and extraction stopped (``RCX-0577 7 faults of the layout``). An
inverter made that strong also loaded the clock gate before it, whose
output then slewed to 0.29 ns.

The step therefore moved before detailed routing (run r4-7), where the
global route's wires already go round the macros and detailed routing
routes the changed nets from scratch.

route-8: the whole flow on sign-off's wire scale, with shared ties and the ECO stage
====================================================================================

``make all`` at commit 9507cca rebuilt the frozen RTL from synthesis (the
netlist came out byte for byte as before, 47,204 cells) through placement,
trees, routing, the ECO stage, GDS and views in 3 min 43 s. It is the first
whole run of the flow that times on sign-off's scaled wires, shares tie
cells in 40 um squares, drops hold on the scan flops' D pins in shift mode
and ends in the ECO stage. The tree is still the stock builder's from
wherever the placer put the core_clk mux.

The ECO stage found nothing to mend::

    before setup_wns_ns 0.315 hold_wns_ns 0.081 limit_misses 0
    eco: no miss, nothing changed

Sign-off's timing group (``--only timing``) on it read setup +0.329 ns and
hold +0.053 ns, and failed two items::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_lock[3]
    fail port_hold: 128 ports are timed against a clock for setup, with hold cut
    (give an asynchronous one a set_max_delay): ahb_addr[0], ahb_addr[10], ...

The first is luck of placement: buffer_ports leaves out the asynchronous
inputs (rx_lock, rx_sigdet), and placement repair had buffered only three
of the four rx_lock pins. The cts stage now gives every input that still
reaches logic a buffer of its own. The second came from the new shift-mode
exception, which cut hold on every path into a scan flop's D pin, from the
tester's ports too; it now starts at registers only.

The own clock check, now on sign-off's extraction and derates, read
core_clk's latest late arrival at 2.732 ns at the slow corner (midpoint
mean 2.350 ns, sign-off's arrival 2.356 ns), over the 2.7 ns target. The
core_clk mux stood at the south edge (1902, 15 um) while the core_clk pin
is on the north edge (1915, 1024 um), so the clock crossed the core once
before the tree began. The next run places the mux at the spine's centre.

The flow still extracted with the platform's 2 ohm vias here, and its
slack was within 14 ps (setup) and 28 ps (hold) of sign-off's.

=================================  ===============  ===============
Figure                             route-7          route-8
=================================  ===============  ===============
placed cells (no fill)             70,673           64,088
tie cells                          8,193            2,664
hold cells (at SRAM pins)          3,154 (180)      1,112 (228)
repair buffers                     9,564            10,723
clock tree cells                   4,987            4,911
utilization at placement           57.0%            54.9%
setup WNS slow, flow (extracted)   +0.340 ns        +0.315 ns
setup WNS slow, sign-off           +0.005 ns        +0.329 ns
hold WNS fast, flow (extracted)    (not scaled)     +0.081 ns
hold WNS fast, sign-off            +0.105 ns        +0.053 ns
core_clk latest late arrival, slow 2.990 ns         2.732 ns
sign-off clock arrival core_clk    2.583 ns         2.356 ns
=================================  ===============  ===============

The route-7 clock figures are the new own check's reading of route-7.

route-10: the aligner fix through the flow, and the west bank nets again
========================================================================

``make all`` at commit bbfc3df, the first run of the RTL with the aligner's
noise fix (run realign-1): synthesis gave 47,187 cells, against 47,204 for
the frozen RTL. ``make signoff`` then ran the project's own checks, which
all passed, before the sign-off command was stopped in favour of route-11::

    core_clk 10965 sinks (7 macro), late insertion min 2.144 mean 2.283 max 2.540 ns, skew 0.396 ns, mean midpoint 2.153 ns
    FIGURE timestamp_layout_worst_error_ns_slow 13.20
    FIGURE timestamp_layout_worst_error_ns_fast 12.50
    CHECK PASS own checks

The routed setup slack came out at +0.156 ns, only just over the 0.15 ns
aim, on the address and data pins of banks 1 and 0::

    global route: setup -0.249 ns, hold -0.038 ns before repair
    detailed route: setup 0.068 ns, hold 0.036 ns before repair
    u_queue_mgr.g_bank[1].u_bank.u_macro/A_ADDR[2]   10.27   10.11    0.16 (MET)

The path runs about 25 logic levels from the output's read pick and then
along roughly 1 mm of wire to the west row, buffered by repair with
sg13g2_inv_1 and inv_2 cells at 0.2 to 0.36 ns each. Global route repair
had left +0.201 ns, and detailed routing took 0.133 ns of it; the routed
repair round then stopped at its own margin of 0.15 ns. So the margin
before routing did not cover what detailed routing takes from these nets.
Repair now keeps 0.30 ns before routing and 0.20 ns after it (route-11).

==================================  ==============  ==============
Figure                              route-9         route-10
==================================  ==============  ==============
netlist cells (synthesis)           47,204          47,187
setup WNS slow, flow (extracted)    +0.287 ns       +0.156 ns
hold WNS fast, flow (extracted)     +0.087 ns       +0.086 ns
core_clk latest late arrival, slow  2.449 ns        2.540 ns
core_clk skew, slow                 0.307 ns        0.396 ns
timestamp on layout, slow / fast    13.10 / 12.50   13.20 / 12.50
utilization at placement            54.9%           54.8%
==================================  ==============  ==============

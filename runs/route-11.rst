route-11: setup margins that cover detailed routing, and a port buffer lost late
================================================================================

``make all`` at commit ba08e6d, with repair keeping 0.30 ns of setup before
routing and 0.20 ns after it (route-10 had ended at +0.156 ns on the west
bank nets). Detailed routing now left +0.345 ns before the routed repair
round, and the ECO stage found nothing::

    global route: setup -0.037 ns, hold -0.050 ns before repair
    detailed route: setup 0.345 ns, hold 0.040 ns before repair
    before setup_wns_ns 0.345 hold_wns_ns 0.085 limit_misses 0

``make signoff`` passed every own check (core_clk 2.552 ns latest late
arrival, skew 0.370 ns; timestamp on the layout 13.30 ns slow, 12.50 ns
fast; realignment 4 groups at each lock time). Sign-off then passed every
check it reached except the mutants, run on the testbench of that commit,
which did not yet hold the group-5 drain (83.3%, 25 of 30). The run was
stopped during DRC.

A record run of the sign-off command (``--only bench,size,timing,layout,goals
--record``) on the same layout at commit 09afb4a, with the new testbench,
read setup +0.342 ns and hold +0.082 ns, but failed the port buffer check::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_lock[1]

The cts stage's guard had given a buffer only to inputs that reached logic
at that point. rx_lock[1] then reached a placement repair buffer, which the
routed repair round took out later. A look at every input showed rx_code[10]
and [11] driving hold cells in place of their port buffers too. The guard
now gives every input other than a clock that does not reach only a port
buffer a buffer of its own, and holds all input port buffers (route-12).

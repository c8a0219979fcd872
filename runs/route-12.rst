route-12: the hold gate before detailed routing
================================================

``make all`` at commit cf8f419 (every input with a kept port buffer). The
guard buffered core_rst_n, hrst_n and rx_lock[0] to [3]. The flow then
stopped at its own gate after global routing::

    global route: setup -0.151 ns, hold -0.047 ns before repair
        final |     146 |     784 |            0 |    +0.3% |   0.050 |   0.000 | u_queue_mgr.u_write_buffer.g_pool\[5\].word\[31\]$_DFF_P_/SCD
    Error: global_route.tcl, 83 global route: setup 0.292 ns, hold -0.019 ns, not ready for detailed routing

Hold repair reached its margin of +0.050 ns, and legalizing the new cells
and the incremental reroute then took 0.069 ns from the scan hops between
the write buffer's pool words (Q to SCD of the next flop). Those are short
paths with no setup of their own to spare, so the repair margin before
detailed routing rises to 0.10 ns (route-13). The earlier runs had passed
the same gate by 0.03 to 0.04 ns.

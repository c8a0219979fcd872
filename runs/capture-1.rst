capture-1: the capture mode timed on the routed 1.1 database
=============================================================

A stuck-at pattern needs a capture cycle: test_mode high, scan_en low and
one scan_clk pulse. Every domain then takes scan_clk through its root mux,
so the crossings between domains become hold paths of one clock. In the
functional mode the rx trees put 0.73 to 1.06 ns between rx_clk's pin and
the lane registers and core_clk's tree 2.51 ns (run signoff-3), and we
expected a lane-to-core crossing to need about 1.5 ns of hold in capture.
Before changing anything we timed the new mode (sdc/ponrx_capture.sdc) on
the routed 1.1 database, in two ways:

- our own report (``make report-domains ODB=build/eco1/eco/ponrx.odb``,
  signoff/scripts/report_domains.tcl), one corner a session, with
  sign-off's extraction and capacitance scale, giving scan_clk's arrival at
  each domain's registers and the slack by launch and capture domain;
- sign-off's timing group (``signoff run --only timing``) on a configuration
  equal to signoff/ponrx_eco2.toml but pointed at the 1.1 layout files.

Arrival
-------

The expected spread is not there. The tree builder gave scan_clk a branch of
its own to each of the six muxes, about seven buffers to a lane mux and
three to the core mux, and so made up for the shorter lane trees. scan_clk's
arrival in ns, least early / mean of the midpoints / most late:

.. list-table::
   :header-rows: 1

   * - Domain
     - Slow
     - Typical
     - Fast
   * - core (10,965)
     - 2.389 / 2.644 / 3.028
     - 1.510 / 1.682 / 1.968
     - 1.015 / 1.141 / 1.364
   * - lane 0 (212)
     - 2.402 / 2.563 / 2.724
     - 1.526 / 1.633 / 1.739
     - 1.023 / 1.100 / 1.176
   * - lane 1 (212)
     - 2.429 / 2.593 / 2.759
     - 1.567 / 1.677 / 1.789
     - 1.074 / 1.156 / 1.240
   * - lane 2 (212)
     - 2.451 / 2.620 / 2.793
     - 1.559 / 1.672 / 1.786
     - 1.057 / 1.140 / 1.222
   * - lane 3 (212)
     - 2.381 / 2.552 / 2.716
     - 1.509 / 1.623 / 1.731
     - 1.016 / 1.098 / 1.177
   * - hclk (90)
     - 2.324 / 2.479 / 2.635
     - 1.478 / 1.581 / 1.684
     - 0.993 / 1.066 / 1.139

The means lie within 0.090 ns of each other at the fast corner and 0.165 ns
at the slow one.

Slack
-----

Nothing misses in either test mode. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - capture
     - +7.379 / +7.606 / +7.736
     - +0.218 / +0.115 / +0.044
   * - shift
     - +7.379 / +7.606 / +7.736
     - +0.247 / +0.142 / +0.084
   * - func
     - +0.327 / +2.229 / +2.668
     - +0.247 / +0.142 / +0.084

The worst setup item of both test modes is the 8.0 ns bound on rx_lock, not
a register path. The worst capture hold is lane 3's Gray pointer into its
synchronizer, in both reports::

    Startpoint: g_lane[3].u_elastic_buf.wr_gray[1]$_DFFE_PP1P_
    Endpoint: g_lane[3].u_elastic_buf.u_wr_gray_sync.stage1[1]$_DFF_PP1_
       1.0372 ^ g_lane[3].u_elastic_buf.wr_gray[1]$_DFFE_PP1P_/CLK (sg13g2_sdfrbpq_1)
       1.1782 v g_lane[3].u_elastic_buf.u_wr_gray_sync.stage1[1]$_DFF_PP1_/D (sg13g2_sdfrbpq_1)
       1.2031 ^ g_lane[3].u_elastic_buf.u_wr_gray_sync.stage1[1]$_DFF_PP1_/CLK (sg13g2_sdfrbpq_1)
                               0.0500    1.2531   clock uncertainty
                              -0.0235    1.2296   clock reconvergence pessimism
                              -0.0951    1.1345   library hold time
                                         0.0437   slack (MET)

Our own report gives the same path 16 ps (launch 1.024, capture 1.223,
reconvergence 0.031). Its clock arrivals differ from sign-off's by up to
20 ps on this pair. Worst hold at the fast corner by pair, own report:

.. list-table::
   :header-rows: 1

   * - Pair
     - Hold (ns)
     - Pair
     - Hold (ns)
   * - lane 0 to core
     - +0.056
     - pins to lane 0
     - +0.131
   * - lane 1 to core
     - +0.066
     - pins to lane 1
     - +0.248
   * - lane 2 to core
     - +0.072
     - pins to lane 2
     - +0.407
   * - lane 3 to core
     - +0.016
     - pins to lane 3
     - +0.391
   * - hclk to core
     - +0.054
     - pins to hclk
     - +0.093
   * - core to hclk
     - +0.177
     - pins to core
     - +0.109

No path runs from core_clk into a lane. Inside the domains the worst is
core's +0.072 ns, the same as in shift. At the slow corner every pair keeps
0.175 ns or more.

Diagnosis and what followed
---------------------------

The cause that we expected, a spread of whole trees, is not there. What
remains is that lane 3 takes scan_clk 43 ps before core_clk at the fast
corner while its Gray pointer and synchronizer flops sit 0.074 ns before
lane 3's mean and 0.082 ns after core's. The pointer's Q is wired straight
to the synchronizer, so that crossing has the least hold to give. The
specification (Test clock balance) turns each domain's shortest crossing
and its tester pins into a window for its mean gap to core, with the flow's
0.03 ns hold margin. Only lane 3 at the fast corner lies outside its window.
Run eco-2 moves lane 3 later by one buffer. hclk is not moved, although it
is the earliest domain, because the AHB pins' hold into it (+0.093 ns) would
shrink by as much as hclk-to-core gains.

Not checked here: the typical corner against a window (reported only), and
scan_en, which is a constant in both test modes. Its settle time is measured
by ``make check-scan-enable``.

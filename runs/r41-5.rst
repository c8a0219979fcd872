r41-5: the final 4.1 layout, with 4.0's tree leaves
====================================================

The tree's sink clusters are driven by sg13g2_buf_1 and sg13g2_buf_2 again
(flow/r41/settings.tcl, cts_sink_buffers). On the same activity the tree
stage's power estimate read 46.51 mW, against 50.21 mW for run r41-3's
tree and 48.47 mW for 4.0's. The weaker leaves left more clock nets near the
0.220 ns limit after routing, and two tries were needed:

1. With the clock step's margin at 80 ps, it resized 517 drivers and added
   106 buffers, and core_clk's latest sink reached 2.526 ns, over the tree's
   bound of 2.489 ns; the capture stop check stopped the ECO stage.
2. With the margin at 60 ps, routing took one net over the limit, driven
   by an sg13g2_inv_1. The ECO stage now sizes up the drivers of such nets
   on the routed wires (flow/r41/clock_resize.tcl) and routes their nets
   again::

       before miss slew clkbuf_4_0__f__01062_/Y 0.22 0.23 -0.01
       round 1: 1 clock drivers with a slew miss
         clkbuf_4_0__f__01062_: sg13g2_inv_1 to sg13g2_inv_2
       eco: 52 nets routed again
       after setup_wns_ns 0.283 hold_wns_ns 0.088 limit_misses 0 (slew 0, capacitance 0, fanout 0)

   core_clk's latest sink is at 2.324 ns in the flow's reading. DEF
   5ebeec96.

``make r41-checks`` and ``make r41-negative`` pass on it, with the balance
windows written again from this database.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r41-3 (DEF 5a67a80d)
     - Run r41-5 (DEF 5ebeec96)
   * - core_clk insertion and skew at slow
     - 2.379 ns, 0.459 ns
     - 2.409 ns, 0.392 ns
   * - rx_clk insertion and skew at slow
     - 1.028 to 1.199 ns, 0.061 to 0.170 ns
     - 1.060 to 1.242 ns, 0.077 to 0.220 ns
   * - worst clock pin transition
     - 0.196 ns
     - 0.207 ns
   * - Gray skew and arrival, worst
     - 0.091 ns, 1.862 ns
     - 0.160 ns, 2.317 ns
   * - timestamp over the launch window, slow
     - -13.15 to +13.95 ns
     - -12.73 to +14.37 ns
   * - timestamp over the launch window, fast
     - -13.85 to +12.75 ns
     - -13.70 to +12.90 ns
   * - scan_en settle at slow
     - not read
     - 9.45 ns

Release 4.0 rebuilt once more after the tree hook and the ECO stage had
changed gave DEF eec5e30d again.

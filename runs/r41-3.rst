r41-3: the first complete 4.1 layout and its own checks
========================================================

With 60 ps kept below the clock transition limit in the clock step after
global routing (flow/r41/settings.tcl), the 4.1 netlist went through 4.0's
stages to GDS (DEF 5a67a80d)::

    round 4: 6 clock slew misses
    after: 84 drivers resized, 24 buffers, 6 clock slew misses
    before setup_wns_ns 0.613 hold_wns_ns 0.088 limit_misses 0 (slew 0, capacitance 0, fanout 0)
    eco: no miss, nothing changed

The six nets left inside the 60 ps margin met the limit after routing, and
the worst clock pin read 0.196 ns (shift, slow) in the own clock
transition check.

``make r41-checks`` first failed the clock check in the functional mode:
it read each sink's rising arrival, which for the lane's falling-edge lock
sample is the source's falling edge, and gave rx_clk insertions of 4.4 to
5.1 ns. The check now takes a sink's earlier transition, and the run
passed in full: every 4.0 check on the 4.1 database with its own balance
windows (signoff/scripts/balance_windows_r41.txt), the reset-domain
crossing check (1,962 crossings, none unlisted or unmended), the lane
benches, the lock split bench at depths 12, 16 and 32 in both simulators,
the parser bench, the RTL timestamp check and all 16 runs of the locked
bench in four states. ``make r41-negative`` passed too.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - core_clk insertion and skew at slow (kit Liberty)
     - 2.379 ns, 0.459 ns
   * - rx_clk insertion and skew at slow
     - 1.028 to 1.199 ns, 0.061 to 0.170 ns
   * - Gray skew and arrival, worst
     - 0.091 ns, 1.862 ns
   * - timestamp on the layout, over the launch window
     - -13.15 to +13.95 ns at slow, -13.85 to +12.75 ns at fast
   * - timestamp, ideal clocks
     - 14.20 ns (0.5 ns of phase), 14.30 ns (0.1 ns)
   * - release 3.0's RTL on 4.0's latencies (negative run)
     - 18.48 ns at slow, 17.03 ns at fast, where the capture reading gave
       13.68 and 12.23 ns
   * - locked bench in four states, stamp window in its own reading
     - -0.99 to +0.50 quanta (test=reset_lane)

``make coverage-own`` on the 4.1 tree gave 99.70% of lines, 99.50% of
branch arms and 93.07% of toggle bits over the 17 runs, in 454 s. Release
4.0 rebuilt with the clock step's margin moved into its settings gave its
DEF eec5e30d again.

Not run here: the kept-verdict negative run, which needs the 1.0 to 2.1
builds that this folder did not hold (make signoff runs it).

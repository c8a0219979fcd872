r41-1: trials before the 4.1 layout
===================================

Lock mend
---------

Before the 4.1 sources were complete, release 3.0's tree with a first form
of the lane's write gate (the write flag outside the lane reset and rx_lock
sampled on rx_clk's falling edge, D = rx_lock | test_mode) went through
4.0's stages in a scratch folder, to see whether the flow takes a
falling-edge flop. Synthesis maps it to an sg13g2_dfrbpq_1 behind an
inverter, scan replacement and chain stitching keep 11,900 scan flops in
eight balanced chains, and the layout reached GDS with no limit miss::

    before setup_wns_ns 0.561 hold_wns_ns 0.092 limit_misses 0 (slew 0, capacitance 0, fanout 0)
    eco: no miss, nothing changed

A sign-off run with ``--only crossings,structure,frozen,slack,bench`` on it
passed crossings (the falling-edge sample listed as ``other``, since the
two-stage rule refuses a one-stage synchronizer), structure, frozen and
slack (setup +0.655 ns, hold +0.091 ns), and failed test=reset_lane in
the bench, where a frame of port 3 is lost at 63.7 us. The same run passed
in the four-state simulator. Run r41-4 shows that the failing build has
the same wrong trigger test as release 3.0's (run r4-2).

Nothing of the trial's RTL is in the tree: 4.1's patch replaced it.

Timestamp sweep on 4.0's latencies
----------------------------------

Before 4.1 had a layout, ``make r41-timestamp-layout`` ran on release 4.0's
routed database (DEF eec5e30d) in a scratch folder, with the 4.1 RTL's
early bit swept over TS_EARLY 0 to 9 from the same frames. TS_EARLY 4 to 7
met 16 ns at every corner, and 5 gave the smallest worst error over ideal
clocks, slow and fast (14.30, 14.48 and 13.67 ns). The mean core_clk
arrival read 2.081 ns at slow and 0.927 ns at fast. The table in the
specification's Arrival timestamp, Derivation, is this run's.

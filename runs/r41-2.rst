r41-2: first layouts of the 4.1 sources
=======================================

The 4.1 tree (3.0's sources with the lock, stamp, stamp test and reset
patches) went through 4.0's stages three times before its layout held.

1. The lock sample's clock first came from a ponrx_clock_mux with the
   inverted rx_clk on its functional input, so that the sample would be a
   rising-edge stage in test mode. Placement stopped in the chain stitcher,
   whose domain tracer follows CLK and A pins only::

       Error: place.tcl, 2 g_lane\[0\].u_lane_rx.lock_sample$_DFF_PP0_: clock pin reaches no clock root

   An sg13g2_xnor2_1 of rx_clk and test_mode, with rx_clk on A, gives the
   same two clocks and passes the tracer.

2. The stitcher then ended lane 3's chain on the lock sample, which drives
   scan_out[3] from the falling edge in the functional mode, against the
   port's 4 ns budget::

       [INFO LPN-0116] The worst path runs from g_lane\[3\].u_lane_rx.lock_sample$_DFF_PP0_/CLK to scan_out[3], with slack -1.256.

   flow/r41/settings.tcl adds the sample to segment_end_excluded.

3. The layout reached the ECO stage, which stopped on one clock pin that
   detailed routing had taken over the 0.220 ns clock transition limit::

       before miss slew clkbuf_3_1__f__00869_/A 0.22 0.23 -0.01
       Error: eco.tcl, 142 eco: limit misses remain after repair (slew 1, capacitance 0, fanout 0)

   The clock step after global routing had left that branch at about
   0.18 ns, so the routed wire added 50 ps to 4.0's margin of 40 ps. The
   margin moved into the settings, and 4.1 keeps 60 ps (run r41-3).

# Layout settings of release 4.1, read after release 4.0's
source [file dirname [info script]]/../r4/settings.tcl

# scan chains
# The lane's lock sample takes rx_clk's falling edge in functional mode, so
# at a chain's end it would drive scan_out half a cycle early against the
# port's functional budget. It stays inside its segment.
lappend segment_end_excluded {g_lane*.u_lane_rx.lock_sample*}

# clock transition
# On 4.1's first routing one branch of the tree (clknet_2_0_0__00869_)
# reached 0.230 ns after detailed routing, 50 ps over its global-route
# estimate, so the clock step keeps 60 ps in hand. With 80 ps it inserted
# 106 buffers and core_clk's latest sink moved to 2.526 ns, over the tree's
# bound of 2.489 ns, so the few nets that routing still takes over the limit
# get their drivers sized up in the ECO stage on the routed wires.
set clock_slew_margin 0.060
set eco_clock_script $root/flow/r41/clock_resize.tcl

# clock tree leaves
# On 4.1's netlist the tree builder drove 720 of its sink clusters with
# sg13g2_buf_4, where on 4.0's it took sg13g2_buf_1 and sg13g2_buf_2 for
# the same clusters of at most eight sinks, and the tree stage's power
# estimate rose from 48.47 to 50.21 mW on the same activity (run r41-4).
# The leaves keep 4.0's two sizes.
set cts_sink_buffers {sg13g2_buf_1 sg13g2_buf_2}

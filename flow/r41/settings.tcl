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
# estimate, so the clock step keeps 60 ps in hand.
set clock_slew_margin 0.060

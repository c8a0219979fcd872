# Release 2.0 layout settings on top of release 1.0's
source [file dirname [info script]]/../settings.tcl

set capture_sdc $root/sdc/ponrx_capture.sdc
if {[info exists ::env(CAPTURE_SDC)]} {
    set capture_sdc [file normalize $::env(CAPTURE_SDC)]
}

# modes and scenes
# Every stage from the tree on times the three modes at the slow and fast
# corners. A scene's corner is the last word of its name.
set layout_modes {func shift capture}
set layout_scenes {slow fast shift_slow shift_fast capture_slow capture_fast}

# test clock balance
# Capture hold on every domain pair and tester pin group must keep this much
# at each corner, timed one corner a session, and core_clk's latest sink at
# the slow corner may come no later than in release 1.2.
set capture_hold_bound 0.03
set core_insertion_limit 2.514

# scan_clk branch buffers
# Each domain's root mux takes scan_clk on A1, which no functional clock
# passes, so a buffer on that leaf net moves only the domain's test clock.
# The search allows up to four buffers a branch. One sg13g2_buf_1 with its
# wire moved lane 3 by 39 ps at fast and 95 ps at slow in run eco-2, which
# is the first guess before the stage measures its own.
set branch_cell sg13g2_buf_1
set branch_max_cells 4
set branch_first_step {slow 0.095 fast 0.039}
# The tree stage's estimates read capture hold up to 33 ps better than the
# one-corner sessions of the stop check (run eco-2), so the branches are
# chosen against the bound with this much more in hand.
set branch_margin 0.04
set branch_muxes {
    core  u_core_clk_mux.u_mux
    lane0 {g_lane\[0\].u_rx_clk_mux.u_mux}
    lane1 {g_lane\[1\].u_rx_clk_mux.u_mux}
    lane2 {g_lane\[2\].u_rx_clk_mux.u_mux}
    lane3 {g_lane\[3\].u_rx_clk_mux.u_mux}
    hclk  u_hclk_mux.u_mux
}

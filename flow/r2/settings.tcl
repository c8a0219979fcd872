# Layout settings of release 2.0, on top of release 1.0's
source [file dirname [info script]]/../settings.tcl

# pins
# Every signal pin keeps the shape, layer and place that release 1.0's
# floorplan gave it, so the chip takes the block as a drop-in.
set pin_reference_def $root/build/floorplan/ponrx.def
if {[info exists ::env(PIN_REFERENCE_DEF)]} {
    set pin_reference_def [file normalize $::env(PIN_REFERENCE_DEF)]
}

# spare cells
# Groups sit on a grid of 150 um columns over every band that holds rows.
# Each band gets its own number of grid rows, spread evenly over the part of
# the band that is clear of halos.
set spare_pitch 150.0
set spare_grid_rows {lane 2 spine 3 gap 2}
set spare_gates {
    sg13g2_inv_1    2
    sg13g2_buf_2    1
    sg13g2_nand2_1  2
    sg13g2_nor2_1   1
    sg13g2_and2_1   1
    sg13g2_or2_1    1
    sg13g2_nand3b_1 1
    sg13g2_a21oi_1  1
    sg13g2_mux2_1   1
}
set spare_flop sg13g2_sdfrbp_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
# The kit's fanout limit of 8 holds on the tie nets too.
set spare_tie_fanout 8
# Groups by region, as the grid above gives them on this floorplan. The two
# lane-band points that fall on the link table and its pin-side halo are
# left out.
set spare_groups_by_region {lane0 10 lane1 9 lane2 9 lane3 10 spine 60 gap 16}
set spare_group_count 114

# scan chains
# Eight chains of equal length. Chain k takes core_clk flops first and then
# lane k (k < 4) or hclk (k = 4), so that every chain ends in the domain its
# scan_out is timed on. The core order is cut west to east into the chains
# in the order below.
set chain_count 8
set chain_tail_domains {lane0 lane1 lane2 lane3 hclk core core core}
set core_segment_order {4 0 5 1 6 2 7 3}
set lockup_latch sg13g2_dllrq_1
# Name patterns of flops that may neither start nor end a segment, on top of
# the synchronizer rule. Release 2.0 has none.
set segment_end_excluded {}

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
# The check reads the flow's cell Liberty, on which release 1.2's latest
# sink arrives at 2.493 ns. The 2.514 ns of the clock check is read on the
# kit's newer Liberty, whose pin capacitance ranges load the late path more.
set capture_hold_bound 0.03
set core_insertion_limit 2.493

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

# A later layout names its own settings in LAYOUT_SETTINGS, read last.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source [file normalize $::env(LAYOUT_SETTINGS)]
}

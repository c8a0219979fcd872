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

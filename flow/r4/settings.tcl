# Layout settings of release 4.0, read after release 3.0's
source [file dirname [info script]]/../r3/settings.tcl

# outline
# The next chip's slot takes a die of at most 2,720,000 um2. A core of 5,930
# sites by 245 rows with the 10 um margins rounded to sites and rows gives
# a die of 2866.56 x 948.78 um (2,719,734 um2, aspect 3.02).
set core_size {2846.40 926.10}
set aspect_ratio 3.07
set die_area_limit 2720000
set aspect_range {2.8 3.2}

# bands
# The macro rows keep release 2.0's arrangement. The lane band shrinks to
# 47 rows, since release 3.0 used it at the spine's density with 58% of its
# room, and the spine takes the rest.
set lane_band_height 177.66

# utilization
# Release 3.0's routed cells fill 70.6% of this core outside the macros.
# The placed figure is held to 4.0's own target within five points.
set target_utilization 0.66

# placement
set place_density 0.76

# pins
# Every signal pin keeps its layer, shape and order along its edge from
# release 3.0. Each group (a lane, a gap of row N, the west and east spine
# ends) moves as one, so its pitch is unchanged.
set pin_reference_def $root/build/r3/floorplan/ponrx.def
if {[info exists ::env(PIN_REFERENCE_DEF)]} {
    set pin_reference_def [file normalize $::env(PIN_REFERENCE_DEF)]
}

# ties
# Tied pins share a tie cell up to the kit's fanout limit within a larger
# square than in release 3.0, where the 40 um square left 2,659 tie cells
# for about 6,800 tied pins.
set tie_share_square 100.0

# spare cells
set spare_groups_by_region {lane0 8 lane1 9 lane2 9 lane3 8 spine 54 gap 8}
set spare_group_count 96

# constraints
# Each mode's constraints with 4.0's clock transition limit appended, as
# make writes them into the build folder.
set func_sdc $build_dir/sdc/ponrx_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
    set func_sdc [file normalize $::env(FUNC_SDC)]
}
set shift_sdc $build_dir/sdc/ponrx_shift.sdc
set capture_sdc $build_dir/sdc/ponrx_capture.sdc
if {[info exists ::env(CAPTURE_SDC)]} {
    set capture_sdc [file normalize $::env(CAPTURE_SDC)]
}

# floorplan check
set outline_rules $root/flow/r4/outline_rules.tcl

# clock transition
# The limit of 4.0's constraints, which the clock step after global routing
# reads with a margin for the routed wires.
set clock_transition_limit 0.220
set clock_slew_margin 0.040

# tester outputs
# Capture hold that hclk's outputs keep beyond their budget in the flow's
# reading, for the own clock check's later reference register.
set port_hold_extra 0.12

# clock trees
# core_clk's latest sink is held to 2.7 ns less the 111 ps by which the
# clock check on the kit's Liberty reads later than the flow on 4.0's
# layout (run r4-9) and a margin of 0.1 ns.
set core_insertion_limit 2.489

# Layout settings of release 3.0, read after release 2.0's

set thread_count 8

# scan chains
# A Gray pointer flop at a segment's end drives the lockup latch or the
# scan_out buffer as an extra load, which made lane 3's bit 4 the late bit
# of its bus in release 2.0. No pointer flop starts or ends a segment.
set segment_end_excluded {g_lane*.u_elastic_buf.wr_gray*}

# clock gates
# A gate of release 2.1 is one that its synthesized netlist has, and every
# other sg13g2_slgcp_1 is new. A new gate drives at most this many flops
# directly, or else one buffer with the tree below it.
set gate_reference_netlist $root/build/eco3/synth/ponrx.v
if {[info exists ::env(GATE_REFERENCE)]} {
    set gate_reference_netlist $::env(GATE_REFERENCE)
}
set new_gate_max_flops 4

# clock trees
# Every gate costs 0.22 to 0.34 ns of insertion, so core_clk's latest sink
# is held to 2.7 ns less the 42 ps by which the clock check reads later
# than the flow's Liberty (run clock-1) and a margin of 0.1 ns.
set core_insertion_limit 2.558

# power estimate
# The workload's activity is that of release 2.1's sign-off run.
set activity_file $root/build/signoff-eco3/activity/activity.tcl
if {[info exists ::env(POWER_ACTIVITY)]} {
    set activity_file [file normalize $::env(POWER_ACTIVITY)]
}

# Specification targets for the Gray pointer buses: bit-to-bit skew and arrival

# loader
# A release may name a loader of its own in CHECK_LOADER.
set loader [file dirname [info script]]/load_layout.tcl
if {[info exists ::env(CHECK_LOADER)] && $::env(CHECK_LOADER) ne ""} {
    set loader [file dirname [info script]]/$::env(CHECK_LOADER)
    if {![file readable $loader]} {
        puts "CHECK FAIL cannot read the loader $loader"
        exit 1
    }
}
source $loader

set skew_limit 1.0
set arrival_limit 6.0
# A bit's arrival is the later of its rise and fall at the D pin of the
# first synchronizer stage, counted from the rx_clk edge at the port, so it
# holds the rx_clk insertion, the pointer flop and the wire.
foreach lane {0 1 2 3} {
    set pointer [get_cells -quiet "g_lane\[$lane\].u_elastic_buf.wr_gray*"]
    set sync_pins [get_pins -quiet "g_lane\[$lane\].u_elastic_buf.u_wr_gray_sync.stage1*/D"]
    if {[llength $pointer] < 2 || [llength $sync_pins] != [llength $pointer]} {
        check_fail "lane $lane: [llength $pointer] Gray pointer flops and [llength $sync_pins] synchronizer inputs"
    }
    set arrivals {}
    foreach pin $sync_pins {
        set name [get_full_name $pin]
        set starts [get_fanin -to $pin -startpoints_only]
        set source [get_property $starts instance]
        if {[llength $starts] != 1 || [lsearch -exact [lmap cell $pointer {get_full_name $cell}] [get_full_name $source]] < 0} {
            check_fail "$name is not driven by one Gray pointer flop alone ([llength $starts] start points)"
        }
        set clocks [lmap clock [get_property $starts clocks] {get_name $clock}]
        if {$clocks ne "rx_clk$lane"} {
            check_fail "[get_full_name $starts] is clocked by {$clocks}, not rx_clk$lane"
        }
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            check_fail "no arrival at $name"
        }
        set arrival [expr {max($rise, $fall)}]
        lappend arrivals [list $arrival [get_full_name $source]]
        puts [format "lane %d %-52s %.3f ns" $lane [get_full_name $source] $arrival]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    set skew [expr {$latest - $earliest}]
    puts [format "FIGURE gray_skew_ns_lane%d_%s %.3f" $lane $corner $skew]
    puts [format "FIGURE gray_arrival_ns_lane%d_%s %.3f" $lane $corner $latest]
    verdict [expr {$skew < $skew_limit}] [format "lane %d Gray bit-to-bit skew at %s %.3f ns over %d bits, limit %.1f ns" \
        $lane $corner $skew [llength $arrivals] $skew_limit]
    verdict [expr {$latest < $arrival_limit}] [format "lane %d Gray arrival at %s %.3f ns, limit %.1f ns" \
        $lane $corner $latest $arrival_limit]
}

if {$misses > 0} {
    puts "CHECK FAIL Gray pointers: $misses misses at $corner"
    exit 1
}
puts "CHECK PASS Gray pointers at $corner"

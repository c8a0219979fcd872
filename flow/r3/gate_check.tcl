# Clock gate check at one corner: what each gate drives, its registers and its output slew
source [file dirname [info script]]/../r2/settings.tcl
source $root/flow/r3/gates.tcl
set_thread_count $thread_count

proc check_fail {message} {
    puts "CHECK FAIL $message"
    exit 1
}

foreach name {GATE_CORNER GATE_LAYOUT GATE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail "$name is not set"
    }
}
set corner $::env(GATE_CORNER)
if {$corner ni {slow typical}} {
    check_fail "unknown corner $corner"
}
set layout [file normalize $::env(GATE_LAYOUT)]
if {![file readable $layout]} {
    check_fail "cannot read $layout"
}
if {[catch {reference_gates $gate_reference_netlist} reference]} {
    check_fail $reference
}

define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
}
read_db $layout
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl
set_scene_wire_rc $corner
estimate_parasitics -placement

set block [ord::get_db_block]
set gates [clock_gates $block]
if {[llength $gates] == 0} {
    check_fail "no $gate_master in $layout"
}

# loads by gate
# A new gate passes with at most new_gate_max_flops flops and nothing
# else on its output, or with one buffer or inverter alone.
set report [open $::env(GATE_REPORT) w]
puts $report "class gate: flops, tree cells, other loads, registers reached, output slew at $corner in ns, um to the registers' centre, first tree cell"
set misses 0
set new_count 0
set shapes [dict create]
set worst_new_slew 0.0
foreach gate $gates {
    set name [plain_name $gate]
    set class [expr {[dict exists $reference $name] ? "2.1" : "new"}]
    set flops 0
    set tree {}
    set other 0
    foreach term [driven_loads [[$gate findITerm GCLK] getNet]] {
        set inst [$term getInst]
        if {[tree_cell $inst]} {
            lappend tree [[$inst getMaster] getName]
        } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            incr flops
        } else {
            incr other
        }
    }
    set sinks [gate_sinks $gate]
    set distance [expr {[llength $sinks] ? [manhattan_um [inst_centre $gate] [sink_centroid $sinks]] : 0.0}]
    set slew [get_property [get_pins "[$gate getName]/GCLK"] slew_max]
    set shape [format "%d flops, %d tree cells, %d other" $flops [llength $tree] $other]
    dict incr shapes "$class: $shape"
    set line [format "%s %s: %d, %d, %d, %d, %.3f, %.1f, %s" $class $name $flops [llength $tree] $other \
        [llength $sinks] $slew $distance [expr {[llength $tree] ? [lindex $tree 0] : "-"}]]
    puts $report $line
    if {$class eq "new"} {
        incr new_count
        set worst_new_slew [expr {max($worst_new_slew, $slew)}]
        set passed [expr {$other == 0 && (([llength $tree] == 0 && $flops <= $new_gate_max_flops)
            || ([llength $tree] == 1 && $flops == 0))}]
        if {!$passed} {
            puts "MISS new gate $name drives $shape"
            incr misses
        }
    }
}
close $report

dict for {shape count} $shapes {
    puts [format "    %4d gates of %s" $count $shape]
}
puts [format "FIGURE new_gates %d" $new_count]
puts [format "FIGURE gates %d" [llength $gates]]
if {$new_count > 0} {
    puts [format "FIGURE new_gate_slew_ns_%s %.3f" $corner $worst_new_slew]
}
if {$misses > 0} {
    puts "CHECK FAIL gate check at $corner: $misses new gates over $new_gate_max_flops flops or one buffer"
    exit 1
}
puts "CHECK PASS gate check at $corner: every new gate drives at most $new_gate_max_flops flops or one buffer ($new_count new of [llength $gates])"

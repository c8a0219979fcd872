# Placement of release 3.0: release 2.0's, then every clock gate at its registers
source [file dirname [info script]]/../r2/place.tcl
source $root/flow/r3/gates.tcl

# clock gates
# Global placement leaves a gate where its enable logic pulls it, with
# release 2.1's netlist a mean of 338 um from the centre of its registers.
# Each gate goes to that centre before legalization, so that the tree
# builder starts the tree below it among its registers.
set block [ord::get_db_block]
set report [open $build_dir/place/reports/gates.txt w]
puts $report "gate, registers, distance before and after in um"
set placed {}
set moved 0
set before_total 0.0
set after_total 0.0
foreach gate [clock_gates $block] {
    set sinks [gate_sinks $gate]
    if {[llength $sinks] == 0} {
        error "gates: [$gate getName] drives no register"
    }
    set centroid [sink_centroid $sinks]
    set before [manhattan_um [inst_centre $gate] $centroid]
    lassign $centroid x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    lappend placed $gate $centroid $before [llength $sinks]
    set before_total [expr {$before_total + $before}]
    incr moved
}
detailed_placement
check_placement -verbose -report_file_name $build_dir/place/reports/placement.txt
foreach {gate centroid before count} $placed {
    set after [manhattan_um [inst_centre $gate] $centroid]
    set after_total [expr {$after_total + $after}]
    puts $report [format "%s %d %.1f %.1f" [plain_name $gate] $count $before $after]
}
close $report
if {$moved > 0} {
    puts [format "gates: %d placed at their registers, mean distance %.1f um before, %.1f um after legalization" \
        $moved [expr {$before_total / $moved}] [expr {$after_total / $moved}]]
}

write_db $build_dir/place/ponrx.odb
write_def $build_dir/place/ponrx.def
write_verilog $build_dir/place/ponrx.v

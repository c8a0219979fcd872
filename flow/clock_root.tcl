# core_clk mux at the centre of the spine

# The placer leaves the clock mux wherever its two clock inputs pull it
# (the south edge in run route-8, 1 mm from the core_clk pin on the north
# edge), and the tree builder grows core_clk's tree from there. Standing at
# the centre of the spine, between the macro rows, the mux is at most half
# the core's width and height from any sink.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set core_middle [expr {($core_y0 + $core_y1) / 2}]
set south_top $core_y0
set north_bottom $core_y1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $core_middle} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
if {$south_top == $core_y0 || $north_bottom == $core_y1} {
    error "clock root: no macro rows found on both sides of the spine"
}
set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_y [expr {($south_top + $north_bottom) / 2}]

set mux [$block findInst u_core_clk_mux.u_mux]
if {$mux eq "NULL"} {
    error "clock root: no instance u_core_clk_mux.u_mux"
}
$mux setLocation $spine_x $spine_y
$mux setPlacementStatus PLACED
puts [format "clock root: core_clk mux at %.1f %.1f um" [expr {$spine_x / double($dbu)}] [expr {$spine_y / double($dbu)}]]

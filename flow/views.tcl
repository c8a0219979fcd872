# Hand-off views of the routed block, one corner a session
source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build_dir/eco/ponrx.odb

# constraints
# The model is written from a copy of the functional SDC without
# set_driving_cell, since a driver on the clock ports would be counted into
# every arc of the model.
set ::clock_tree_built 1
read_sdc $views_dir/ponrx_func_model.sdc
set_propagated_clock [all_clocks]

# parasitics
# The kit's rules hold one process model, so every corner's SPEF has the
# same wires, with the capacitance scaled per corner as sign-off scales it.
source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl

set_lef_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/ponrx_extracted_$corner.spef
write_scaled_spef $views_dir/ponrx_extracted_$corner.spef $views_dir/ponrx_$corner.spef [scene_cap_scale $corner]
file delete $views_dir/ponrx_extracted_$corner.spef
read_spef $views_dir/ponrx_$corner.spef

write_timing_model -library_name ponrx_$corner $views_dir/ponrx_$corner.lib

if {$corner eq "typical"} {
    # The writer obstructs Metal1 to TopMetal1 over the whole outline, the
    # pins included, so a chip router can neither land its TopVia2 on the
    # supply pins nor reach a signal pin on its own layer. That file is kept
    # as ponrx_abstract.lef, and in ponrx.lef the obstruction of each pin
    # layer is redrawn to stop one spacing of that layer short of the pins.
    write_abstract_lef -bloat_occupied_layers $views_dir/ponrx_abstract.lef
    write_verilog -remove_cells $fill_cells $views_dir/ponrx.v

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set outline_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    # openings round the pins
    # Supply pins are opened on TopMetal1 only, where the chip straps them.
    # A signal pin is opened together with a channel of its own width to the
    # nearest edge of the outline, so that the chip's wire comes in on the
    # pin's layer without crossing the obstruction.
    set openings [dict create]
    set clearances [dict create]
    set supply_count 0
    set signal_counts [dict create]
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set layer_name [$layer getName]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                if {$supply} {
                    if {$layer_name ne "TopMetal1"} {
                        continue
                    }
                    incr supply_count
                } else {
                    set edges [list \
                        [expr {$x0 - [$die xMin]}] west \
                        [expr {[$die xMax] - $x1}] east \
                        [expr {$y0 - [$die yMin]}] south \
                        [expr {[$die yMax] - $y1}] north]
                    set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
                    switch $edge {
                        west  { set x0 [$die xMin] }
                        east  { set x1 [$die xMax] }
                        south { set y0 [$die yMin] }
                        north { set y1 [$die yMax] }
                    }
                    dict incr signal_counts $layer_name
                }
                set spacing [$layer getSpacing]
                dict set clearances $layer_name $spacing
                set shape [odb::bloatSet [odb::newSetFromRect $x0 $y0 $x1 $y1] $spacing]
                if {[dict exists $openings $layer_name]} {
                    set shape [odb::orSet [dict get $openings $layer_name] $shape]
                }
                dict set openings $layer_name $shape
            }
        }
    }
    if {$supply_count == 0} {
        error "no supply pin shape on TopMetal1, the abstract cannot be opened"
    }
    if {[dict size $signal_counts] == 0} {
        error "no signal pin shape found, the abstract cannot be opened"
    }

    # obstruction of each opened layer
    set obstruction_lines [dict create]
    dict for {layer_name opening} $openings {
        set lines {}
        foreach rect [odb::getRectangles [odb::subtractSet $outline_set $opening]] {
            set corners {}
            foreach value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
                lappend corners [format %.3f [expr {double($value) / $dbu}]]
            }
            lappend lines "     RECT  [join $corners] ;"
        }
        dict set obstruction_lines $layer_name $lines
    }

    # Only the opened layers of the OBS section are rewritten, the rest of
    # the abstract is copied as written.
    set source [open $views_dir/ponrx_abstract.lef]
    set lines [split [read $source] \n]
    close $source
    set output {}
    set section other
    set replaced {}
    foreach line $lines {
        if {$section eq "skip"} {
            if {[regexp {^\s*RECT\s} $line]} {
                continue
            }
            set section obs
        }
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
            set section other
        }
        lappend output $line
        if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]
            && [dict exists $obstruction_lines $layer_name]} {
            lappend output {*}[dict get $obstruction_lines $layer_name]
            set section skip
            lappend replaced $layer_name
        }
    }
    if {[lsort $replaced] ne [lsort [dict keys $obstruction_lines]]} {
        error "ponrx_abstract.lef: obstruction layers [lsort $replaced] rewritten, expected one each of [lsort [dict keys $obstruction_lines]]"
    }
    set output [linsert $output 1 "# obstructions of the pin layers redrawn round the pins by flow/views.tcl"]
    set target [open $views_dir/ponrx.lef w]
    puts -nonewline $target [join $output \n]
    close $target

    dict for {layer_name lines} $obstruction_lines {
        set clearance [format %.2f [expr {double([dict get $clearances $layer_name]) / $dbu}]]
        if {$layer_name eq "TopMetal1"} {
            puts "ponrx.lef: TopMetal1 obstruction of [llength $lines] rectangles,\
                $supply_count supply pin shapes left open with $clearance um clearance"
        } else {
            puts "ponrx.lef: $layer_name obstruction of [llength $lines] rectangles,\
                [dict get $signal_counts $layer_name] signal pin shapes left open to the edge with $clearance um clearance"
        }
    }
}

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
    # The writer obstructs TopMetal1 over the whole outline, the supply pins
    # included, so a chip router sees no room for its TopVia2 on them. That
    # file is kept as ponrx_abstract.lef, and in ponrx.lef the TopMetal1
    # obstruction is redrawn to stop one TopMetal1 spacing short of every
    # supply pin shape.
    write_abstract_lef -bloat_occupied_layers $views_dir/ponrx_abstract.lef
    write_verilog -remove_cells $fill_cells $views_dir/ponrx.v

    # supply pin shapes
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set pin_layer [[ord::get_db_tech] findLayer TopMetal1]
    set clearance [$pin_layer getSpacing]

    set supply_shapes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $pin_layer} {
                    lappend supply_shapes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    if {[llength $supply_shapes] == 0} {
        error "no supply pin shape on TopMetal1, the abstract cannot be opened"
    }
    set supply_set [lindex $supply_shapes 0]
    foreach shape [lrange $supply_shapes 1 end] {
        set supply_set [odb::orSet $supply_set $shape]
    }

    # TopMetal1 obstruction
    set die [$block getDieArea]
    set outline_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set obstruction_set [odb::subtractSet $outline_set [odb::bloatSet $supply_set $clearance]]

    set obstruction_lines {}
    foreach rect [odb::getRectangles $obstruction_set] {
        set corners {}
        foreach value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
            lappend corners [format %.3f [expr {double($value) / $dbu}]]
        }
        lappend obstruction_lines "     RECT  [join $corners] ;"
    }

    # Only the TopMetal1 layer of the OBS section is rewritten, the rest of
    # the abstract is copied as written.
    set source [open $views_dir/ponrx_abstract.lef]
    set lines [split [read $source] \n]
    close $source
    set output {}
    set section other
    set replaced 0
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
        if {$section eq "obs" && [regexp {^\s*LAYER\s+TopMetal1\s*;} $line]} {
            lappend output {*}$obstruction_lines
            set section skip
            incr replaced
        }
    }
    if {$replaced != 1} {
        error "ponrx_abstract.lef has $replaced TopMetal1 obstruction layers, expected one"
    }
    set output [linsert $output 1 "# TopMetal1 obstruction redrawn round the supply pins by flow/views.tcl"]
    set target [open $views_dir/ponrx.lef w]
    puts -nonewline $target [join $output \n]
    close $target
    puts "ponrx.lef: TopMetal1 obstruction of [llength $obstruction_lines] rectangles,\
        [llength $supply_shapes] supply pin shapes left open with [format %.2f [expr {double($clearance) / $dbu}]] um clearance"
}

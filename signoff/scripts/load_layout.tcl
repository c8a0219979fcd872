# One corner of the layout for the own checks: libraries, database, SDC and parasitics

proc check_fail {message} {
    puts "CHECK FAIL $message"
    exit 1
}

set misses 0

proc verdict {passed message} {
    global misses
    if {$passed} {
        puts "ok   $message"
    } else {
        puts "CHECK FAIL $message"
        incr misses
    }
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail "$name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        check_fail "cannot read $path"
    }
    return $path
}

# kit views
set platform_dir [require_env FLOW_HOME]/platforms/ihp-sg13g2
set kit_dir [require_env PDK_ROOT]/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
set corner [require_env CHECK_CORNER]
switch -- $corner {
    slow    { set cell_view slow_1p08V_125C; set macro_view slow_1p08V_125C }
    typical { set cell_view typ_1p20V_25C;   set macro_view typ_1p20V_25C }
    fast    { set cell_view fast_1p32V_m40C; set macro_view fast_1p32V_m55C }
    default { check_fail "unknown corner $corner" }
}

set tech_lef $platform_dir/lef/sg13g2_tech.lef

# The scene takes the corner's name, which sets the wire capacitance scale.
define_corners $corner
read_liberty -corner $corner [require_file $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib]
foreach master $macro_masters {
    read_liberty -corner $corner [require_file $kit_dir/sg13g2_sram/lib/${master}_$macro_view.lib]
}

# database or DEF
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    set layout [require_file [file normalize $::env(CHECK_ODB)]]
    read_db $layout
} else {
    set layout [require_file [file normalize [require_env CHECK_DEF]]]
    read_lef [require_file $tech_lef]
    read_lef [require_file $platform_dir/lef/sg13g2_stdcell.lef]
    foreach master $macro_masters {
        read_lef [require_file $kit_dir/sg13g2_sram/lef/$master.lef]
    }
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    check_fail "$layout holds no placed design"
}

set sdc [require_file [file normalize [require_env CHECK_SDC]]]
read_sdc $sdc
set mode [require_env CHECK_MODE]

# parasitics
# Sign-off extracts with the kit's rules and the technology's via
# resistances, and scales the capacitance by corner (1.12 at slow, 0.88 at
# fast), and so do we. Before detailed routing the wires are estimated from
# the global route guides, or else from the placement, with the same scale.
set routed_nets 0
set guided_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    } elseif {[llength [$net getGuides]] > 0} {
        incr guided_nets
    }
}
set root [file normalize [file dirname [info script]]/../..]
source [require_file $root/flow/wire_rc.tcl]
set scale [scene_cap_scale $corner]
if {$routed_nets > 0} {
    # The cut layers take the technology LEF's resistance again.
    if {[catch {set_lef_via_resistance} message]} {
        check_fail $message
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [require_file $platform_dir/rcx_patterns.rules]
    set spef [file join [require_env CHECK_OUT] $mode.$corner.spef]
    write_spef $spef
    read_scene_spef $spef $corner
    set parasitics "extracted ($routed_nets routed nets), capacitance x$scale"
} elseif {$guided_nets > 0} {
    set_scene_wire_rc $corner
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing ($guided_nets nets), capacitance x$scale"
} else {
    set_scene_wire_rc $corner
    estimate_parasitics -placement
    set parasitics "estimated from placement, capacitance x$scale"
}

# Clocks are propagated through whatever tree the layout has, and the SDC's
# derates stay, so that arrivals are read as sign-off reads them.
set_propagated_clock [all_clocks]

puts "layout $layout, mode $mode, corner $corner, parasitics $parasitics"

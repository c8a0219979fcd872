# Libraries, database and the three modes at the slow and fast corners, for a
# stage that sets $layout

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $layout

# Each test mode's scenes come before its SDC, whose port budgets are taken
# from the mean scan_clk arrival in them.
proc propagate_clocks {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
read_sdc -mode func $func_sdc
propagate_clocks
foreach mode {shift capture} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_sdc -mode $mode [set ${mode}_sdc]
    propagate_clocks
}
set_mode func

# The constraints again, once the tree is built, so that the port budgets
# count from its mean arrival.
proc read_mode_constraints {} {
    foreach mode $::layout_modes {
        set_mode $mode
        read_sdc -mode $mode [set ::${mode}_sdc]
        propagate_clocks
    }
    set_mode func
}

source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl
set_scene_wire_rc $layout_scenes

# Cells of the clock trees keep their places while repair legalizes. A tree
# buffer moved by a site has its nets routed again in the incremental
# session, and on release 1.0's placement one such net of core_clk took a
# 2.4 mm detour round the congestion east of the spine, which put core_clk's
# latest sink 0.2 ns later.
proc hold_tree_places {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {([regexp {^(clkbuf|clkload|scan_branch_)} $name] || [string match {*lgcp*} $master]
                || [regexp {clk_mux\.u_mux$} $name]) && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    return $held
}

proc release_tree_places {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

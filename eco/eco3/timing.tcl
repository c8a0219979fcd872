# One-corner timing of a release 2.0 or 2.1 database in func, shift and capture
source [file dirname [info script]]/../../flow/r2/settings.tcl
set_thread_count $thread_count

foreach name {ECO3_TIMING_CORNER ECO3_TIMING_LAYOUT ECO3_TIMING_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing: $name is not set"
    }
}
set corner $::env(ECO3_TIMING_CORNER)
if {$corner ni {slow typical fast}} {
    error "timing: unknown corner $corner"
}
set layout [file normalize $::env(ECO3_TIMING_LAYOUT)]
set spef [file normalize $::env(ECO3_TIMING_SPEF)]

# the three modes at this corner alone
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
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
foreach mode {shift capture} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs]
    read_sdc -mode $mode [set ${mode}_sdc]
    set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl
set scenes [list $corner shift_$corner capture_$corner]
read_scene_spef $spef $scenes

# worst slack and limit misses by mode
foreach mode {func shift capture} scene $scenes {
    set_mode $mode
    puts [format "FIGURE %s %s setup %.3f hold %.3f" $mode $corner \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    set misses 0
    foreach kind {-max_slew -max_capacitance -max_fanout} {
        sta::with_output_to_variable text {report_check_types $kind -violators -scenes $scene}
        incr misses [regexp -all -line {\(VIOLATED\)} $text]
    }
    puts [format "FIGURE %s %s limit_misses %d" $mode $corner $misses]
}
set_mode func

# the lanes' endpoints in func
proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay -scene $::corner {*}$args]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}
foreach lane {0 1 2 3} {
    set prefix "g_lane\\\[$lane\\\].u_lane_rx."
    set ends [list \
        valid_d [list -to [get_pins "${prefix}group_valid\$_DFF_PP0_/D"]] \
        hunt_d [list -to [get_pins "${prefix}hunt\$_DFF_PP1_/D"]] \
        error_d [list -to [get_pins "${prefix}wr_entry\\\[9\\\]\$_DFF_P_/D"]] \
        error_q [list -through [get_pins "${prefix}wr_entry\\\[9\\\]\$_DFF_P_/Q"]] \
        sigdet [list -through [get_pins "${prefix}u_sigdet_sync.stage2\$_DFF_P_/Q"]]]
    foreach {name selection} $ends {
        puts [format "FIGURE lane%d %s %s setup %s hold %s" $lane $name $corner \
            [worst_slack max {*}$selection] [worst_slack min {*}$selection]]
    }
}

# Clock latencies of the routed layout for the timestamp check, one corner a session

proc check_fail {message} {
    puts "CHECK FAIL $message"
    exit 1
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
    return [file normalize $path]
}

source [file dirname [info script]]/../../flow/settings.tcl
source $root/flow/wire_rc.tcl
set_thread_count $thread_count

set corner [require_env TIMESTAMP_CORNER]
if {$corner ni {slow fast}} {
    check_fail "unknown corner $corner"
}
set odb [require_file [require_env TIMESTAMP_ODB]]
set spef [require_file [require_env TIMESTAMP_SPEF]]
set out [require_env TIMESTAMP_OUT]

# layout at one corner
define_corners $corner
read_lef [require_file $tech_lef]
read_lef [require_file $cell_lef]
foreach master $macro_masters {
    read_lef [require_file $sram_dir/lef/$master.lef]
}
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner [require_file $lib]
}
read_db $odb
if {[llength [[ord::get_db_block] getInsts]] == 0} {
    check_fail "$odb holds no placed design"
}
set ::clock_tree_built 1
read_sdc [require_file $func_sdc]
set_propagated_clock [all_clocks]

# The extraction is read with the corner's capacitance scale, and the SDC's
# 5% derates stay on, so that min is the early and max the late arrival as
# sign-off times them.
read_scene_spef $spef $corner
puts "layout $odb, corner $corner, parasitics [file tail $spef] scaled by [scene_cap_scale $corner]"

proc arrival {pin kind} {
    set value [get_property $pin $kind]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        check_fail "no $kind at [get_full_name $pin]"
    }
    return $value
}

proc clock_range {pins} {
    set early 1e9
    set late -1e9
    foreach pin $pins {
        set early [expr {min($early, [arrival $pin arrival_min_rise])}]
        set late [expr {max($late, [arrival $pin arrival_max_rise])}]
    }
    return [list $early $late]
}

# core_clk at the registers
# mpcp_time counts from the core_clk edge that the chip launches it with,
# which the constraints take at core_clk's mean arrival at the registers.
# This is the same figure, read after the extraction.
set core_mean [mean_clock_arrival core_clk $corner]
if {![string is double -strict $core_mean] || $core_mean <= 0.0} {
    check_fail "no mean arrival of core_clk at the registers"
}
puts [format "core_clk mean arrival at the registers: %.3f ns" $core_mean]

# time base register
set time_pins [get_pins -quiet {u_time_base.time_reg*/CLK}]
if {[llength $time_pins] != 32} {
    check_fail "[llength $time_pins] time base register clock pins, not 32"
}
lassign [clock_range $time_pins] time_early time_late
puts [format "core_clk at the time base register: %.3f to %.3f ns" $time_early $time_late]

# lanes
# Each Gray bit is paired with the core_clk arrival at its own synchronizer
# flop. The crossing shift of a bit is the later clock less the earlier
# pointer (core late), or the earlier clock less the later pointer (core
# early), and the bit with the extreme shift sets that run's figures.
set runs {}
foreach lane {0 1 2 3} {
    set input_pins [get_pins -quiet "g_lane\[$lane\].u_lane_rx.code_q*/CLK"]
    set pointer_pins [get_pins -quiet "g_lane\[$lane\].u_elastic_buf.wr_gray*/CLK"]
    set sync_pins [get_pins -quiet "g_lane\[$lane\].u_elastic_buf.u_wr_gray_sync.stage1*/D"]
    if {[llength $input_pins] != 10 || [llength $pointer_pins] < 2 || [llength $sync_pins] != [llength $pointer_pins]} {
        check_fail "lane $lane: [llength $input_pins] input flops, [llength $pointer_pins] Gray pointer flops\
            and [llength $sync_pins] synchronizer inputs"
    }
    lassign [clock_range $input_pins] rx_early rx_late
    lassign [clock_range $pointer_pins] pointer_early pointer_late

    set late_shift -1e9
    set early_shift 1e9
    foreach data $sync_pins {
        set flop [get_property $data instance]
        set clock {}
        foreach pin [get_pins -of_objects $flop] {
            if {[get_property $pin is_register_clock]} {
                lappend clock $pin
            }
        }
        if {[llength $clock] != 1} {
            check_fail "[get_full_name $flop] has [llength $clock] clock pins"
        }
        set starts [get_fanin -to $data -startpoints_only]
        if {[llength $starts] != 1 || [lmap clock_object [get_property $starts clocks] {get_name $clock_object}] ne "rx_clk$lane"} {
            check_fail "[get_full_name $data] is not driven by one rx_clk$lane flop alone"
        }
        set gray_early [expr {min([arrival $data arrival_min_rise], [arrival $data arrival_min_fall])}]
        set gray_late [expr {max([arrival $data arrival_max_rise], [arrival $data arrival_max_fall])}]
        set core_early [arrival $clock arrival_min_rise]
        set core_late [arrival $clock arrival_max_rise]
        puts [format "lane %d %-48s pointer %.3f to %.3f ns, core_clk %.3f to %.3f ns" \
            $lane [get_full_name $flop] $gray_early $gray_late $core_early $core_late]
        if {$core_late - $gray_early > $late_shift} {
            set late_shift [expr {$core_late - $gray_early}]
            set late_run [list $rx_early $gray_early $core_late $time_late]
        }
        if {$core_early - $gray_late < $early_shift} {
            set early_shift [expr {$core_early - $gray_late}]
            set early_run [list $rx_late $gray_late $core_early $time_early]
        }
    }
    puts [format "lane %d rx_clk%d at the input register %.3f to %.3f ns, at the Gray pointer %.3f to %.3f ns" \
        $lane $lane $rx_early $rx_late $pointer_early $pointer_late]
    puts [format "lane %d crossing shift %.3f to %.3f ns" $lane $early_shift $late_shift]
    lappend runs [format "%s %d core_late %.3f %.3f %.3f %.3f %.3f" $corner $lane {*}$late_run $core_mean]
    lappend runs [format "%s %d core_early %.3f %.3f %.3f %.3f %.3f" $corner $lane {*}$early_run $core_mean]
}

# one line a run: corner, lane, case, then the rx_clk, Gray pointer,
# core_clk, time base and mean core_clk latencies in ns
set table [open $out/latency_$corner.txt w]
puts $table [join $runs "\n"]
close $table
puts "CHECK PASS timestamp latencies at $corner"

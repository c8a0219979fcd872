# Stop check at one corner: capture hold by domain pair and tester pin group,
# and core_clk's insertion at the slow corner
source [file dirname [info script]]/settings.tcl
source $root/flow/r2/capture_timing.tcl
set_thread_count $thread_count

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
        puts "MISS $message"
        incr misses
    }
}

foreach name {CAPTURE_CORNER CAPTURE_LAYOUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail "$name is not set"
    }
}
set corner $::env(CAPTURE_CORNER)
if {$corner ni {slow typical fast}} {
    check_fail "unknown corner $corner"
}
set layout [file normalize $::env(CAPTURE_LAYOUT)]
set spef ""
if {[info exists ::env(CAPTURE_SPEF)] && $::env(CAPTURE_SPEF) ne ""} {
    set spef [file normalize $::env(CAPTURE_SPEF)]
}
foreach path [concat $layout $spef $func_sdc $capture_sdc] {
    if {![file readable $path]} {
        check_fail "cannot read $path"
    }
}

# func and capture at this corner alone
# With several corners in one session the capture hold read up to 33 ps
# better than in a session of its own (run eco-2), so a session takes one.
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
set_mode capture
define_scene capture_$corner -mode capture -liberty [set ${corner}_libs]
read_sdc -mode capture $capture_sdc
set_propagated_clock [all_clocks]
set_mode func

# parasitics
# The routed database is read with its extraction, and an unrouted one is
# estimated from placement as the tree stage estimates it, both with the
# corner's capacitance scale.
source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl
set scenes [list $corner capture_$corner]
if {$spef ne ""} {
    read_scene_spef $spef $scenes
    set parasitics "extraction [file tail $spef]"
} else {
    set_scene_wire_rc $scenes
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
puts "layout $layout, corner $corner, $parasitics, capture constraints [file tail $capture_sdc]"

set block [ord::get_db_block]
if {[catch {clocked_domains $block} domains]} {
    check_fail "cannot map the clock domains: $domains"
}

# scan_clk by domain
if {[catch {scan_clk_arrivals $domains capture_$corner} arrivals]} {
    check_fail $arrivals
}
set core_mean [lindex [dict get $arrivals core] 2]
foreach name $domain_names {
    lassign [dict get $arrivals $name] count least mean most
    puts [format "    scan_clk %-5s %5d sinks least %.3f mean %.3f most %.3f ns, gap to core %+.3f ns" \
        $name $count $least $mean $most [expr {$mean - $core_mean}]]
    puts [format "FIGURE scan_clk_mean_ns_%s_%s %.3f" $name $corner $mean]
}

# hold by pair
set holds [capture_holds $domains capture_$corner]
if {[dict size $holds] == 0} {
    check_fail "no capture hold path found at $corner"
}
foreach key [lsort [dict keys $holds]] {
    set slack [dict get $holds $key]
    verdict [expr {$slack >= $capture_hold_bound}] \
        [format "capture hold %-26s at %-7s %.3f ns, bound %.2f ns" $key $corner $slack $capture_hold_bound]
}
set worst [tcl::mathfunc::min {*}[dict values $holds]]
puts [format "FIGURE capture_hold_ns_%s %.3f" $corner $worst]

# core_clk insertion
# The latest late arrival over every core_clk sink, the SRAMs included, is
# held to the limit. Sign-off's latency figure, the mean over the registers
# of the midpoint between early and late arrival, is printed beside it.
set_scene $corner
set latest 0.0
set latest_pin ""
set midpoint_total 0.0
set registers 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    sta::with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set number {(-?[0-9]+\.[0-9]+)}
    if {![regexp "\\(core_clk \\^\\) r $number:$number" $text - early late]} {
        check_fail "no core_clk arrival at [get_full_name $pin]: $text"
    }
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    if {![string match {RM_*} [get_property [get_property $pin instance] ref_name]]} {
        set midpoint_total [expr {$midpoint_total + ($early + $late) / 2}]
        incr registers
    }
}
if {$registers == 0} {
    check_fail "core_clk reaches no register"
}
puts [format "    core_clk latest sink %s" $latest_pin]
puts [format "FIGURE core_clk_insertion_ns_%s %.3f" $corner $latest]
puts [format "FIGURE core_clk_latency_ns_%s %.3f" $corner [expr {$midpoint_total / $registers}]]
if {$corner eq "slow"} {
    verdict [expr {$latest <= $core_insertion_limit}] \
        [format "core_clk insertion at slow %.3f ns, limit %.3f ns" $latest $core_insertion_limit]
}

if {$misses > 0} {
    puts "CHECK FAIL capture check at $corner: $misses misses"
    exit 1
}
puts "CHECK PASS capture check at $corner"

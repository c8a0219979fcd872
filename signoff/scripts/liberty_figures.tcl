# Clock and Gray figures of one layout on the kit's and the flow's cell Liberty, side by side
# tclsh liberty_figures.tcl KIT_FOLDER FLOW_FOLDER

proc check_fail {message} {
    puts "CHECK FAIL liberty figures: $message"
    exit 1
}

if {[llength $argv] != 2} {
    check_fail "usage: liberty_figures.tcl KIT_FOLDER FLOW_FOLDER"
}
lassign $argv kit_folder flow_folder

# Each run's log must name the Liberty that its loader read, and every run
# of one side must have its twin on the other.
proc read_runs {folder side} {
    set logs [lsort [concat [glob -nocomplain $folder/clocks/*.log] [glob -nocomplain $folder/gray/*.log]]]
    if {[llength $logs] == 0} {
        check_fail "no clock or Gray log in $folder"
    }
    set figures [dict create]
    set revisions {}
    foreach log $logs {
        set run [file tail [file dirname $log]]/[file tail $log]
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {![regexp -line "^liberty $side revision (\[0-9.\]+), " $text - revision]} {
            check_fail "$log names no $side Liberty"
        }
        if {![regexp -line {^CHECK (PASS|FAIL)} $text]} {
            check_fail "$log has no verdict"
        }
        lappend revisions $revision
        foreach {- name value} [regexp -all -inline -line {^FIGURE (\S+) (\S+)$} $text] {
            if {![string is double -strict $value]} {
                check_fail "cannot read the figure $name $value in $log"
            }
            dict set figures $run $name $value
        }
    }
    return [list $figures [lsort -unique $revisions]]
}

lassign [read_runs $kit_folder kit] kit kit_revision
lassign [read_runs $flow_folder flow] flow flow_revision
if {[llength $kit_revision] != 1 || [llength $flow_revision] != 1 || $kit_revision eq $flow_revision} {
    check_fail "the kit runs read revision $kit_revision and the flow runs $flow_revision"
}
if {[lsort [dict keys $kit]] ne [lsort [dict keys $flow]]} {
    check_fail "the runs differ: kit [lsort [dict keys $kit]], flow [lsort [dict keys $flow]]"
}
puts "kit Liberty revision $kit_revision, flow Liberty revision $flow_revision"

# figures
set later {kit 0 flow 0 equal 0}
foreach run [lsort [dict keys $kit]] {
    set names [lsort [dict keys [dict get $kit $run]]]
    if {$names ne [lsort [dict keys [dict get $flow $run]]]} {
        check_fail "$run gives other figures on the two Liberty files"
    }
    foreach name $names {
        set kit_value [dict get $kit $run $name]
        set flow_value [dict get $flow $run $name]
        set larger [expr {$kit_value > $flow_value ? "kit" : ($flow_value > $kit_value ? "flow" : "equal")}]
        dict incr later $larger
        puts [format "%-44s kit %8.3f  flow %8.3f  larger %s" $name $kit_value $flow_value $larger]
    }
}
puts "larger figure: kit [dict get $later kit], flow [dict get $later flow], equal [dict get $later equal]"

# core_clk's latest sink at slow, which the tree stage bounds on the flow's Liberty
set run clocks/func_slow.log
set name clock_insertion_ns_core_clk_slow
if {![dict exists $kit $run $name] || ![dict exists $flow $run $name]} {
    check_fail "no $name in $run"
}
set difference [expr {[dict get $kit $run $name] - [dict get $flow $run $name]}]
puts [format "core_clk latest sink at slow: kit %.3f ns, flow %.3f ns, kit less flow %.3f ns" \
    [dict get $kit $run $name] [dict get $flow $run $name] $difference]
puts [format "FIGURE core_clk_insertion_kit_less_flow_ns_slow %.3f" $difference]
puts "CHECK PASS liberty figures: every figure read on both Liberty revisions"

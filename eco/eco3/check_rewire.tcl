# Structural check of the release 2.1 netlist against release 2.0's
#
# Usage: tclsh check_rewire.tcl RELEASE_2_0.v RELEASE_2_1.v
# Every pin of every cell must sit on the net it had in 2.0, except the pins
# that the fix moves, and those must land on the nets the change asks for.
# Scan pins (SCD, SCE) never move.
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_rewire.tcl RELEASE_2_0.v RELEASE_2_1.v"
    exit 2
}
lassign $argv before_path after_path
# The spare table only; its procedures need the database and are not run.
source [file join [file dirname [info script]] rewire.tcl]

# cells and their pins
# Names lose the escape and its closing space, so that both netlists give
# the same strings.
proc read_netlist {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set cells [dict create]
    set pins [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {![regexp {^(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement - master name body]} {
            continue
        }
        set name [string trimleft $name \\]
        dict set cells $name $master
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            set net [string trimleft [string trim $net] \\]
            if {$net ne ""} {
                dict set pins "$name/$pin" $net
            }
        }
    }
    if {[dict size $cells] == 0} {
        error "no cell read from $path"
    }
    return [list $cells $pins]
}

lassign [read_netlist $before_path] cells_before pins_before
lassign [read_netlist $after_path] cells_after pins_after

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

proc loads {pins net} {
    set found {}
    dict for {pin name} $pins {
        if {$name eq $net} {
            lappend found $pin
        }
    }
    return [lsort $found]
}

verdict [expr {$cells_before eq $cells_after}] \
    "cells: [dict size $cells_after] in 2.1 against [dict size $cells_before] in 2.0, same names and masters"

# expected pins, lane by lane
# Each expected pin names its net in 2.0 terms, or a new net by the pin
# that drives it.
set expected [dict create]
foreach lane {0 1 2 3} {
    set prefix "g_lane\[$lane\].u_lane_rx."
    set valid "${prefix}group_valid\$_DFF_PP0_"
    set hunt "${prefix}hunt\$_DFF_PP1_"
    set flop "${prefix}wr_entry\[9\]\$_DFF_P_"
    set sigdet "${prefix}u_sigdet_sync.stage2"
    set state_d [dict get $pins_before $valid/D]
    set error_d [dict get $pins_before $flop/D]
    set error_q [dict get $pins_before $flop/Q]
    verdict [expr {[dict get $pins_before $hunt/D] eq $state_d}] "lane $lane: hunt and group_valid share D $state_d in 2.0"
    verdict [expr {[dict get $pins_before "${prefix}u_sigdet_sync.stage2\$_DFF_P_/Q"] eq $sigdet}] \
        "lane $lane: stage 2 drives $sigdet"
    lassign [dict values [dict get $spare_cells $lane]] state error low output

    set state_master [dict get $cells_after $state]
    switch $state_master {
        sg13g2_and2_1 {
            dict set expected $state/A $state_d
            dict set expected $state/B $sigdet
        }
        sg13g2_mux2_1 {
            dict set expected $state/A1 $state_d
            dict set expected $state/S $sigdet
            set tie [dict get $pins_before $state/A0]
            set tie_cells {}
            foreach pin [loads $pins_after $tie] {
                if {[regexp {^(.*)/L_LO$} $pin - cell] && [dict get $cells_after $cell] eq "sg13g2_tielo"} {
                    lappend tie_cells $cell
                }
            }
            verdict [expr {[dict get $pins_after $state/A0] eq $tie && [llength $tie_cells] == 1}] \
                "lane $lane: $state/A0 stays on $tie, driven low by $tie_cells"
        }
        default {
            verdict 0 "lane $lane: $state is a $state_master"
        }
    }
    dict set expected $state/X "new $state/X"
    dict set expected $valid/D "new $state/X"
    dict set expected $hunt/D "new $state/X"

    set error_master [dict get $cells_after $error]
    switch $error_master {
        sg13g2_nand3b_1 {
            dict set expected $error/A_N $error_d
            dict set expected $error/B $sigdet
            dict set expected $error/C $sigdet
            set error_out $error/Y
        }
        sg13g2_mux2_1 {
            dict set expected $error/A1 $error_d
            dict set expected $error/S $sigdet
            dict set expected $error/A0 "new $low/Y"
            set error_out $error/X
        }
        default {
            verdict 0 "lane $lane: $error is a $error_master"
            set error_out $error/Y
        }
    }
    dict set expected $error_out "new $error_out"
    dict set expected $flop/D "new $error_out"

    dict set expected $low/A $sigdet
    dict set expected $low/Y "new $low/Y"
    dict set expected $output/A $error_q
    dict set expected $output/B "new $low/Y"
    dict set expected $output/X "new $output/X"
    set functional {}
    foreach pin [loads $pins_before $error_q] {
        if {$pin eq "$flop/Q"} {
            continue
        }
        if {[string match */SCD $pin]} {
            verdict [expr {[dict get $pins_after $pin] eq $error_q}] "lane $lane: scan pin $pin stays on $error_q"
        } else {
            dict set expected $pin "new $output/X"
            lappend functional $pin
        }
    }
    verdict [expr {[llength $functional] > 0}] "lane $lane: loads of $error_q moved to the or2: $functional"
    foreach master {sg13g2_inv_1 sg13g2_or2_1} cell [list $low $output] {
        verdict [expr {[dict get $cells_after $cell] eq $master}] "lane $lane: $cell is a $master"
    }
}

# every pin against the expectation
# A pin that the fix leaves alone keeps its 2.0 net. A new net must be
# driven by the expected pin and reach exactly the expected loads.
set new_nets [dict create]
dict for {pin net} $pins_after {
    if {![dict exists $expected $pin]} {
        if {![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $net} {
            verdict 0 "$pin moved from [expr {[dict exists $pins_before $pin] ? [dict get $pins_before $pin] : {nothing}}] to $net"
        }
        continue
    }
    set want [dict get $expected $pin]
    if {[string match {new *} $want]} {
        dict lappend new_nets $want $pin $net
        continue
    }
    verdict [expr {$net eq $want}] "$pin on $net, wanted $want"
}
dict for {pin net} $pins_before {
    if {![dict exists $pins_after $pin] && ![dict exists $expected $pin]} {
        verdict 0 "$pin lost its net $net"
    }
}
dict for {want members} $new_nets {
    set names [lsort -unique [lmap {pin net} $members {set net}]]
    set driver [lindex $want 1]
    set wanted_pins [lsort [lmap {pin net} $members {set pin}]]
    verdict [expr {[llength $names] == 1 && [dict exists $pins_before [lindex $names 0]] == 0
            && [loads $pins_after [lindex $names 0]] eq $wanted_pins}] \
        "new net [lindex $names 0] from $driver reaches exactly [lrange $wanted_pins 0 end]"
}
foreach pin [dict keys $expected] {
    if {![dict exists $pins_after $pin]} {
        verdict 0 "$pin is open in 2.1"
    }
}

# scan pins
set scan 0
set scan_moved 0
dict for {pin net} $pins_before {
    if {[regexp {/(SCD|SCE)$} $pin]} {
        incr scan
        if {![dict exists $pins_after $pin] || [dict get $pins_after $pin] ne $net} {
            incr scan_moved
        }
    }
}
verdict [expr {$scan > 0 && $scan_moved == 0}] "scan pins: $scan_moved of $scan moved"

if {$misses > 0} {
    puts "CHECK FAIL rewire check: $misses misses"
    exit 1
}
puts "CHECK PASS rewire check"

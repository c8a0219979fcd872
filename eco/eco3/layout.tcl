# Release 2.1: the signal-detect fix in metal and via layers on release 2.0's routed database
#
# Each lane's aligner state and error bit take spare gates from the lane
# band (rewire.tcl). The touched nets are routed in a scratch session from
# release 2.0's DEF with every other net held as special wiring
# (scratch.tcl), and their wires are copied into this session's database, so
# that cells, fill, clock tree and every other wire stay exactly as released.
# Timing is read one corner a session (timing.tcl and the capture stop
# check).
source [file dirname [info script]]/../../flow/r2/settings.tcl
source [file dirname [info script]]/rewire.tcl
set_thread_count $thread_count
set script_dir [file normalize [file dirname [info script]]]

set start_db $root/build/r2/eco/ponrx.odb
set start_def $root/build/r2/eco/ponrx.def
set start_spef $root/build/r2/eco/reports/ponrx.spef
set out_dir $build_dir/eco
set reports $out_dir/reports
file mkdir $reports
foreach path [list $start_db $start_def $start_spef] {
    if {![file readable $path]} {
        error "eco3: cannot read $path"
    }
}

# Nets that may get new wires: the cut, joined and new nets named in the
# plan of the fix, 43 in all.
set planned_nets 43

set started [clock seconds]
set summary [open $reports/summary.txt w]
set failures {}
proc fail_later {message} {
    global failures summary
    puts $summary "MISS $message"
    lappend failures $message
}

# A session of its own, in the same tool, with its settings in the
# environment. It returns the exit status, and the log keeps the output.
proc session {log script settings} {
    dict for {name value} $settings {
        set ::env($name) $value
    }
    set status [catch {exec [info nameofexecutable] -exit $script >& $log}]
    dict for {name value} $settings {
        unset ::env($name)
    }
    return $status
}

# routing in the scratch session
set scratch_dir $out_dir/scratch
file delete -force $scratch_dir
if {[session $out_dir/scratch.log $script_dir/scratch.tcl \
        [dict create ECO3_START_DEF $start_def ECO3_SCRATCH_DIR $scratch_dir FLOW_BUILD $build_dir]]} {
    error "eco3: the routing session failed, see $out_dir/scratch.log"
}
set scratch_file [open $scratch_dir/summary.txt]
foreach line [split [string trim [read $scratch_file]] \n] {
    puts $summary "scratch $line"
}
close $scratch_file

# release 2.0's database
set layout $start_db
set ::clock_tree_built 1
source $root/flow/r2/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Release 2.0's database extracted here must give release 2.0's own
# extraction, so that the figures before and after the fix compare.
proc extract {spef} {
    set_lef_via_resistance
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
}

proc spef_body {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return [regsub -all -line {^\*(DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW) .*$} $text {}]
}
extract $reports/start.spef
if {[spef_body $reports/start.spef] ne [spef_body $start_spef]} {
    error "eco3: release 2.0 extracted here differs from $start_spef"
}
file delete $reports/start.spef
puts $summary "extraction of release 2.0 here: the same as its own"

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}
set places_before [cell_places]

# rewire
set touched [dict create]
set used_spares {}
foreach lane {0 1 2 3} {
    rewire_lane $lane
}
puts $summary "spares used: [lmap inst $used_spares {$inst getName}]"
dict for {name kind} $touched {
    puts $summary "net $kind $name"
}
if {[dict size $touched] != $planned_nets} {
    error "eco3: the rewire touches [dict size $touched] nets, the plan names $planned_nets"
}

# wires from the scratch session
# Each touched net loses its old wire and takes the routed one, step by
# step as the scratch session decoded it. Junction numbers are mapped from
# the routed wire to the new one.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set encoder [odb::new_dbWireEncoder]
set copied [dict create]
set listing [open $scratch_dir/wires.txt]
while {[gets $listing line] >= 0} {
    set fields [lassign $line op]
    switch $op {
        NET {
            lassign $fields name entries length
            if {![dict exists $touched $name]} {
                error "eco3: the routing session routed $name, which the rewire does not touch"
            }
            set net [$block findNet $name]
            set wire [odb::dbWire_create $net]
            odb::dbWireEncoder_begin $encoder $wire
            set junctions [dict create]
        }
        PATH {
            lassign $fields layer type
            odb::dbWireEncoder_newPath $encoder [$tech findLayer $layer] $type
        }
        JUNCTION {
            lassign $fields junction layer type
            odb::dbWireEncoder_newPath $encoder [dict get $junctions $junction] $type
        }
        SHORT {
            lassign $fields junction layer type
            odb::dbWireEncoder_newPathShort $encoder [dict get $junctions $junction] [$tech findLayer $layer] $type
        }
        VWIRE {
            lassign $fields junction layer type
            odb::dbWireEncoder_newPathVirtualWire $encoder [dict get $junctions $junction] [$tech findLayer $layer] $type
        }
        POINT {
            lassign $fields id x y
            dict set junctions $id [odb::dbWireEncoder_addPoint $encoder $x $y]
        }
        POINT_EXT {
            lassign $fields id x y extension
            dict set junctions $id [odb::dbWireEncoder_addPoint $encoder $x $y $extension]
        }
        TECH_VIA {
            lassign $fields id via_name
            set via [$tech findVia $via_name]
            if {$via eq "NULL"} {
                error "eco3: no technology via $via_name"
            }
            dict set junctions $id [odb::dbWireEncoder_addTechVia $encoder $via]
        }
        VIA {
            error "eco3: $name uses the generated via [lindex $fields 1], which release 2.0 may not hold"
        }
        RECT {
            odb::dbWireEncoder_addRect $encoder {*}$fields
        }
        ITERM {
            lassign $fields inst_name pin
            odb::dbWireEncoder_addITerm $encoder [[$block findInst $inst_name] findITerm $pin]
        }
        BTERM {
            odb::dbWireEncoder_addBTerm $encoder [$block findBTerm [lindex $fields 0]]
        }
        END {
            odb::dbWireEncoder_end $encoder
            if {[odb::dbWire_length $wire] != $entries || [odb::dbWire_getLength $wire] != $length} {
                error "eco3: $name copied with [odb::dbWire_length $wire] entries and [odb::dbWire_getLength $wire] dbu,\
                    routed with $entries and $length"
            }
            dict set copied $name $length
        }
        default {
            error "eco3: cannot read '$line' in $scratch_dir/wires.txt"
        }
    }
}
close $listing
foreach name [dict keys $touched] {
    if {![dict exists $copied $name]} {
        error "eco3: no routed wire for $name"
    }
}
set wire_length 0
dict for {name length} $copied {
    incr wire_length $length
}
puts $summary [format "wires copied: %d nets, %.1f um" [dict size $copied] [expr {$wire_length / 1000.0}]]

# cells against the start
# Every instance keeps its master, place, orientation and status, fill and
# clock tree included.
set places_after [cell_places]
set changed 0
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        fail_later "cell $name removed"
        incr changed
    } elseif {[dict get $places_after $name] ne $place} {
        fail_later "cell $name changed from $place to [dict get $places_after $name]"
        incr changed
    }
}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        fail_later "cell $name added"
        incr changed
    }
}
puts $summary "cells added, removed, resized or moved: $changed of [dict size $places_before]"

# rules
set drc_report $reports/drc.rpt
drt::check_drc -output_file $drc_report
set report [open $drc_report]
set drc_faults [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts $summary "rule violations: $drc_faults"
if {$drc_faults > 0 || [file size $drc_report] > 0} {
    fail_later "the rule check found violations, see $drc_report"
}
set antenna_faults [check_antennas -report_file $reports/antenna.txt]
puts $summary "antenna faults: $antenna_faults"
if {$antenna_faults != 0} {
    fail_later "check_antennas found $antenna_faults faults, see $reports/antenna.txt"
}

# extraction
extract $reports/eco3.spef

write_db $out_dir/ponrx.odb
write_def $out_dir/ponrx.def
write_verilog -remove_cells $fill_cells $out_dir/ponrx.v
# The copy keeps the extraction's date, so it is dated a second after the
# database, for the checks that refuse parasitics older than their layout.
file copy -force $reports/eco3.spef $reports/ponrx.spef
file mtime $reports/ponrx.spef [expr {[file mtime $out_dir/ponrx.odb] + 1}]

# wires against the start
# Both DEFs are read as text. Everything ahead of the nets (components with
# fill, pins, special nets, vias and rows) and every net that the fix does
# not touch must be the same line for line.
proc def_parts {path} {
    set file [open $path]
    set head {}
    set nets [dict create]
    set tail {}
    set part head
    while {[gets $file line] >= 0} {
        switch $part {
            head {
                if {[string match {NETS *} $line]} {
                    set part nets
                } else {
                    append head $line \n
                }
            }
            nets {
                if {$line eq "END NETS"} {
                    set part tail
                } elseif {[regexp {^\s*- (\S+)} $line - name]} {
                    dict set nets $name $line\n
                } else {
                    dict append nets $name $line\n
                }
            }
            tail {
                append tail $line \n
            }
        }
    }
    close $file
    return [list $head $nets $tail]
}
lassign [def_parts $start_def] head_before nets_before tail_before
lassign [def_parts $out_dir/ponrx.def] head_after nets_after tail_after
if {$head_before ne $head_after} {
    fail_later "the DEF ahead of the nets differs from release 2.0's"
}
if {$tail_before ne $tail_after} {
    fail_later "the DEF after the nets differs from release 2.0's"
}
set rerouted {}
dict for {name text} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $text} {
        continue
    }
    lappend rerouted $name
    if {![dict exists $touched [string map {\\ {}} $name]] && ![dict exists $touched $name]} {
        fail_later "net $name has new wires but is not in the plan"
    }
}
dict for {name text} $nets_before {
    if {![dict exists $nets_after $name]} {
        fail_later "net $name is gone"
    }
}
puts $summary "nets with new wires: [llength $rerouted], planned $planned_nets"
if {[llength $rerouted] > $planned_nets} {
    fail_later "[llength $rerouted] nets have new wires, the plan allows $planned_nets"
}
unset nets_before nets_after

# timing, one corner a session
# Release 2.0 is timed on its own extraction, read through a link in this
# folder so that the scaled copies are written here.
set before_spef $out_dir/before/ponrx.spef
file mkdir $out_dir/before
file delete $before_spef
file link -symbolic $before_spef $start_spef
set timing_dir $out_dir/timing
file mkdir $timing_dir
foreach {release layout spef} [list before $start_db $before_spef after $out_dir/ponrx.odb $reports/ponrx.spef] {
    foreach corner {slow typical fast} {
        set log $timing_dir/${release}_$corner.log
        if {[session $log $script_dir/timing.tcl [dict create ECO3_TIMING_CORNER $corner \
                ECO3_TIMING_LAYOUT $layout ECO3_TIMING_SPEF $spef FLOW_BUILD $build_dir]]} {
            fail_later "timing of $release at $corner did not finish, see $log"
            continue
        }
        set file [open $log]
        set figures [regexp -all -inline -line {^FIGURE .*$} [read $file]]
        close $file
        if {[llength $figures] == 0} {
            fail_later "no timing figure in $log"
        }
        foreach figure $figures {
            puts $summary "$release [string range $figure 7 end]"
            if {$release ne "after"} {
                continue
            }
            if {[regexp {setup (\S+) hold (\S+)} $figure - setup hold]} {
                if {![string is double -strict $setup] || ![string is double -strict $hold]} {
                    fail_later "$figure: a path is missing"
                } elseif {$setup < 0.0 || $hold < 0.0} {
                    fail_later $figure
                }
            } elseif {[regexp {limit_misses (\d+)} $figure - misses] && $misses > 0} {
                fail_later $figure
            }
        }
    }
}

# capture hold by domain pair and core_clk insertion, as release 2.0's stop check
foreach corner {slow typical fast} {
    set log $timing_dir/capture_check_$corner.log
    set status [session $log $root/flow/r2/capture_check.tcl [dict create CAPTURE_CORNER $corner \
        CAPTURE_LAYOUT $out_dir/ponrx.odb CAPTURE_SPEF $reports/ponrx.spef FLOW_BUILD $build_dir]]
    set file [open $log]
    set text [read $file]
    close $file
    foreach line [regexp -all -inline -line {^(?:ok|MISS|FIGURE|CHECK) .*$} $text] {
        puts $summary "capture $line"
    }
    if {$status != 0 || ![regexp -line {^CHECK PASS} $text]} {
        fail_later "capture stop check at $corner, see $log"
    }
}

puts $summary [format "runtime: %d s" [expr {[clock seconds] - $started}]]
if {[llength $failures] > 0} {
    puts $summary "ECO3 FAIL: [llength $failures] misses"
    close $summary
    error "eco3: [llength $failures] misses, see $reports/summary.txt"
}
puts $summary "ECO3 PASS"
close $summary

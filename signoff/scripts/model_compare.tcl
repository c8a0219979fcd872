# Block timing model against the flat routed design, port by port, in sta

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CHECK FAIL model comparison: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        puts "CHECK FAIL model comparison: cannot read $path"
        exit 1
    }
    return $path
}

source [file dirname [info script]]/../../flow/settings.tcl

set side [require_env COMPARE_SIDE]
set corner [require_env COMPARE_CORNER]
set netlist [require_file [require_env COMPARE_NETLIST]]
set sdc [require_file [require_env COMPARE_SDC]]
set out_dir [require_env COMPARE_OUT]
file mkdir $out_dir
if {![info exists ${corner}_libs]} {
    puts "CHECK FAIL model comparison: no libraries for corner $corner"
    exit 1
}

# SDC commands, one a line
# write_sdc continues long commands with a backslash.
set file [open $sdc]
set commands {}
set command ""
foreach line [split [read $file] "\n"] {
    if {[string index $line end] eq "\\"} {
        append command [string range $line 0 end-1] " "
        continue
    }
    append command $line
    if {[string trim $command] ne "" && [string index [string trim $command] 0] ne "#"} {
        lappend commands $command
    }
    set command ""
}
close $file

# port clocks
# Each port takes the clock of its -max delay in the SDC. A port without one
# (asynchronous inputs, clocks, pins under case analysis) is not compared.
set port_clock {}
foreach command $commands {
    if {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{([^\}]+)\}\].*-max.*\[get_ports \{([^\}]+)\}\]\s*$} \
            $command - direction clock port]} {
        dict set port_clock $port [list $direction $clock]
    }
}
if {[dict size $port_clock] == 0} {
    puts "CHECK FAIL model comparison: no port delays found in $sdc"
    exit 1
}

# design
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
if {$side eq "flat"} {
    read_verilog $netlist
    link_design ponrx
    read_spef [require_file [require_env COMPARE_SPEF]]
} elseif {$side eq "model"} {
    read_liberty [require_file [require_env COMPARE_MODEL]]

    # The wrapper takes the netlist's port list and places the model as one
    # instance, so that both sessions see the same ports.
    set source [open $netlist]
    set declarations {}
    set names {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z_0-9]*)\s*;} $line - - - name]} {
            lappend declarations [string trim $line]
            lappend names $name
        } elseif {[llength $declarations] > 0} {
            break
        }
    }
    close $source
    set wrapper [open $out_dir/model_top.v w]
    puts $wrapper "module ponrx_model_top ([join $names {, }]);"
    foreach declaration $declarations {
        puts $wrapper "    $declaration"
    }
    puts $wrapper "    ponrx u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out_dir/model_top.v
    link_design ponrx_model_top
} else {
    puts "CHECK FAIL model comparison: COMPARE_SIDE must be flat or model"
    exit 1
}

# constraints
# The model has no inner pins, so its session keeps only the commands on
# ports and clocks. The derates stay in both, as the chip would set them on
# the model's delay arcs.
foreach command $commands {
    if {[regexp {^set_(input|output)_delay\s} $command]} {
        continue
    }
    if {$side eq "model" && [regexp {get_pins|get_cells|get_nets|^current_design} $command]} {
        continue
    }
    uplevel #0 $command
}
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
dict for {port entry} $port_clock {
    lassign $entry direction clock
    set_${direction}_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
}

# measurement
# Each port is timed against its own clock at the pin with zero delay
# outside: an input gives setup (period less setup slack) and hold (less
# hold slack), an output its latest and earliest arrival. A search frees the
# paths of the one before, so each figure is read at once.
proc worst_slack {args} {
    set found [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] == 0} {
        return none
    }
    set slack [get_property [lindex $found 0] slack]
    return [expr {[string is double -strict $slack] ? $slack : "none"}]
}

proc worst_arrival {args} {
    set found [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] == 0} {
        return none
    }
    set arrival [get_property [lindex [get_property [lindex $found 0] points] end] arrival]
    return [expr {[string is double -strict $arrival] ? $arrival : "none"}]
}

set figures [open $out_dir/$side.tsv w]
dict for {port entry} $port_clock {
    lassign $entry direction clock
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
        set setup_slack [worst_slack -from [get_ports $port] -path_delay max]
        set hold_slack [worst_slack -from [get_ports $port] -path_delay min]
        set values [list setup [expr {$setup_slack eq "none" ? "none" : $period - $setup_slack}] \
                         hold [expr {$hold_slack eq "none" ? "none" : -$hold_slack}]]
    } else {
        set values [list clock_to_output_max [worst_arrival -to [get_ports $port] -path_delay max] \
                         clock_to_output_min [worst_arrival -to [get_ports $port] -path_delay min]]
    }
    foreach {kind value} $values {
        if {$value ne "none"} {
            set value [format %.4f $value]
        }
        puts $figures [join [list $port $clock $kind $value] "\t"]
    }
}
close $figures
puts "$side: [dict size $port_clock] ports measured, figures in $out_dir/$side.tsv"

if {$side eq "flat"} {
    exit 0
}

# comparison
# A model figure is optimistic where it lets the chip time a path as faster
# than the flat design: a smaller setup, hold or latest output, or a larger
# earliest output.
proc read_figures {path} {
    set figures {}
    set file [open [require_file $path]]
    while {[gets $file line] >= 0} {
        lassign [split $line "\t"] port clock kind value
        dict set figures [list $port $kind] [list $clock $value]
    }
    close $file
    return $figures
}
set flat [read_figures $out_dir/flat.tsv]
set model [read_figures $out_dir/model.tsv]

set rows {}
set missing {}
dict for {key entry} $flat {
    lassign $key port kind
    lassign $entry clock flat_value
    if {![dict exists $model $key]} {
        lappend missing "$port $kind: not in the model session"
        continue
    }
    set model_value [lindex [dict get $model $key] 1]
    if {$flat_value eq "none" && $model_value eq "none"} {
        continue
    }
    if {$flat_value eq "none" || $model_value eq "none"} {
        lappend missing "$port $kind: flat $flat_value, model $model_value"
        continue
    }
    set difference [expr {$model_value - $flat_value}]
    set optimism [expr {$kind eq "clock_to_output_min" ? $difference : -$difference}]
    lappend rows [list $port $clock $kind $flat_value $model_value $difference $optimism]
}

set table [open $out_dir/compare.tsv w]
puts $table [join {port clock kind flat model difference optimism} "\t"]
foreach row [lsort -real -decreasing -index 6 $rows] {
    puts $table [join $row "\t"]
}
close $table

foreach kind {setup hold clock_to_output_max clock_to_output_min} {
    set of_kind [lsearch -all -inline -index 2 $rows $kind]
    if {[llength $of_kind] == 0} {
        puts [format "%-20s no ports" $kind]
        continue
    }
    set worst_optimism [lindex [lsort -real -decreasing -index 6 $of_kind] 0]
    set worst_pessimism [lindex [lsort -real -increasing -index 6 $of_kind] 0]
    puts [format "%-20s %3d ports, most optimistic %+.3f ns at %s, most pessimistic %+.3f ns at %s" \
        $kind [llength $of_kind] [lindex $worst_optimism 6] [lindex $worst_optimism 0] \
        [lindex $worst_pessimism 6] [lindex $worst_pessimism 0]]
}

puts ""
puts [format "%-22s %-9s %-20s %8s %8s %8s" port clock kind flat model optimism]
foreach row [lrange [lsort -real -decreasing -index 6 $rows] 0 14] {
    lassign $row port clock kind flat_value model_value difference optimism
    puts [format "%-22s %-9s %-20s %8.3f %8.3f %+8.3f" $port $clock $kind $flat_value $model_value $optimism]
}

foreach line $missing {
    puts "missing: $line"
}
if {[llength $missing] > 0} {
    puts "CHECK FAIL model comparison: [llength $missing] port figures exist in one view only"
    exit 1
}
puts "CHECK DONE model comparison: [llength $rows] port figures compared"

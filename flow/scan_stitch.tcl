# Scan stitching by location, sourced on a placed design
source [file dirname [info script]]/clock_domains.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values [dict create {*}$scan_twins]]
set flops [dict map {domain members} [scan_flop_domains $block $scan_masters] {
    lmap inst $members {
        list $inst {*}[$inst getLocation]
    }
}]

# serpentine order
# Columns 40 um wide are walked north and south in turn, so neighbours in a
# chain lie close together.
proc serpentine {entries column_width} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set column_width [expr {40 * [$block getDbUnitsPerMicron]}]
set chains {}
foreach domain {lane0 lane1 lane2 lane3 hclk} {
    lappend chains $domain [serpentine [dict get $flops $domain] $column_width]
}
set core_order [serpentine [dict get $flops core] $column_width]
set start 0
for {set part 0} {$part < $core_chain_count} {incr part} {
    set length [expr {([llength $core_order] - $start) / ($core_chain_count - $part)}]
    lappend chains core$part [lrange $core_order $start [expr {$start + $length - 1}]]
    incr start $length
}

# stitching
set chain_index 0
set chain_report {}
set chain_order {}
foreach {domain order} $chains {
    if {[llength $order] == 0} {
        error "chain $chain_index ($domain) has no flops"
    }

    # no chain ends on a synchronizer's first stage
    if {[first_synchronizer_stage [lindex $order end]]} {
        for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
            if {![first_synchronizer_stage [lindex $order $position]]} {
                break
            }
        }
        if {$position < 0} {
            error "chain $chain_index ($domain) holds only first synchronizer stages"
        }
        set last [lindex $order $position]
        set order [lreplace $order $position $position]
        lappend order $last
    }

    # scan input
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        $scan_in connect $net
    }

    # links
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # scan output
    # The port's tie driver is removed and a buffer at the pin takes the
    # chain's last output.
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
        set dead [list $old_net]
        while {[llength $dead] > 0} {
            set dead_net [lindex $dead 0]
            set dead [lrange $dead 1 end]
            set loads 0
            foreach iterm [$dead_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0 || [llength [$dead_net getBTerms]] > 0} {
                continue
            }
            foreach iterm [$dead_net getITerms] {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend dead [$input getNet]
                    }
                }
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $dead_net
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_chain$chain_index"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer$chain_index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    set pin_box [$scan_out getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED

    lappend chain_order $chain_index $domain $order
    lappend chain_report [list $chain_index $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain_index
}

file mkdir $build_dir/place/reports
set report [open $build_dir/place/reports/scan_chains.txt w]
foreach entry $chain_report {
    lassign $entry index domain length first last
    puts [format "chain %d %-6s %5d flops, %s .. %s" $index $domain $length $first $last]
    puts $report [format "chain %d %s %d %s %s" $index $domain $length $first $last]
}
close $report

# flop order for the shift simulation, scan input first
set order_file [open $build_dir/place/scan_chains.txt w]
foreach {index domain order} $chain_order {
    foreach inst $order {
        puts $order_file "$index $domain [$inst getName]"
    }
}
close $order_file

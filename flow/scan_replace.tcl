# Scan replacement: every flip-flop becomes its scan twin
source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_db $build_dir/floorplan/ponrx.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# swap and tie
# Until the chains are stitched, each flop's scan input takes its own output,
# which keeps the pin driven without a net of high fanout.
# The twins have more pins, so each flop is made anew under its own name.
set twin_of [dict create {*}$scan_twins]
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twin_of $name]} {
        continue
    }
    set twin [$db findMaster [dict get $twin_of $name]]
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    dict incr swapped $name

    [$flop findITerm SCE] connect $scan_enable
    set output [$flop findITerm Q]
    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "${inst_name}_scan_q"]
        $output connect $output_net
    }
    [$flop findITerm SCD] connect $output_net
}
dict for {name count} $swapped {
    puts [format "swapped %5d %s for %s" $count $name [dict get $twin_of $name]]
}

# plain flops left
set plain {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain] > 0} {
    error "[llength $plain] flip-flops have no scan twin, first [lindex $plain 0]"
}

file mkdir $build_dir/scan
write_db $build_dir/scan/ponrx.odb
write_def $build_dir/scan/ponrx.def

# Signal pins from release 1.0's floorplan
source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_db $build_dir/floorplan/ponrx.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# reference pins
# Each pin of the reference DEF is one rectangle on one layer around its
# placed point, as the pin placer writes them.
set reference [open $pin_reference_def]
set in_pins 0
set pin {}
set reference_pins [dict create]
while {[gets $reference line] >= 0} {
    if {[regexp {^PINS \d+ ;} $line]} {
        set in_pins 1
        continue
    }
    if {!$in_pins} {
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    if {[regexp {^\s*- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\S+) \+ USE (\S+)} $line - name direction use]} {
        set pin [dict create name $name direction $direction use $use boxes {}]
    } elseif {[regexp {^\s*\+ PORT\s*$} $line]} {
    } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$} $line - layer x0 y0 x1 y1]} {
        dict lappend pin boxes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$} $line - status x y orientation]} {
        if {$orientation ne "N" || [llength [dict get $pin boxes]] != 1} {
            error "reference pin [dict get $pin name]: orientation $orientation with [llength [dict get $pin boxes]] shapes"
        }
        dict set pin status $status
        dict set pin x $x
        dict set pin y $y
        dict set reference_pins [dict get $pin name] $pin
        set pin {}
    } else {
        error "reference pins: cannot read '$line'"
    }
}
close $reference
if {[dict size $reference_pins] == 0} {
    error "no pins in $pin_reference_def"
}

# pins of the design
set moved 0
set unmatched {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[dict exists $reference_pins $name]} {
        set key $name
    } elseif {[dict exists $reference_pins $escaped]} {
        set key $escaped
    } else {
        lappend unmatched "$name (not in the reference)"
        continue
    }
    set pin [dict get $reference_pins $key]
    if {[dict get $pin direction] ne [$bterm getIoType]} {
        lappend unmatched "$name ([$bterm getIoType], [dict get $pin direction] in the reference)"
        continue
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    lassign [lindex [dict get $pin boxes] 0] layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        lappend unmatched "$name (layer $layer_name)"
        continue
    }
    set x [dict get $pin x]
    set y [dict get $pin y]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus [dict get $pin status]
    dict unset reference_pins $key
    incr moved
}
dict for {name pin} $reference_pins {
    if {[dict get $pin use] ni {POWER GROUND}} {
        lappend unmatched "$name (not in the design)"
    }
}
if {[llength $unmatched] > 0} {
    error "[llength $unmatched] pins do not match the reference, first: [join [lrange $unmatched 0 4] {, }]"
}
puts "pins: $moved signal pins placed as in [file tail $pin_reference_def]"

write_db $build_dir/floorplan/ponrx.odb
write_def $build_dir/floorplan/ponrx.def

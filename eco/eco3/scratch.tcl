# Release 2.1 routing session on a copy of release 2.0's DEF
#
# The router moves wires of other nets to make way, whatever their wire type
# or dont_touch, so every net that the fix does not touch is held here as
# special wiring with its exact shapes. Only the touched nets are routed, and
# their wires are written out for the main session, which keeps its own
# database. The session starts from the DEF, since holding nets this way on
# a database read from .odb is known to crash the tool.
source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/rewire.tcl
set_thread_count $thread_count

foreach name {ECO3_START_DEF ECO3_SCRATCH_DIR} {
    if {![info exists ::env($name)]} {
        error "scratch: $name is not set"
    }
}
set out_dir [file normalize $::env(ECO3_SCRATCH_DIR)]
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $::env(ECO3_START_DEF)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# rewire, as in the main session
set touched [dict create]
set used_spares {}
foreach lane {0 1 2 3} {
    rewire_lane $lane
}

# hold every other net
# Each segment, patch and via of a net's wire becomes a special box in the
# same place, and the net turns special, so the routers leave it alone.
set shape_itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {[$net isSpecial]} {
        continue
    }
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWireShapeItr_begin $shape_itr $wire
        while {[odb::dbWireShapeItr_next $shape_itr $shape]} {
            if {[odb::dbShape_isVia $shape]} {
                lassign [odb::dbShape_getViaXY $shape] x y
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} {
                    set via [odb::dbShape_getVia $shape]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [odb::dbShape_getBox $shape]
                odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
puts "scratch: $held_nets nets held with $held_shapes shapes, [dict size $touched] nets to route"

# route the touched nets
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer -verbose 1

# antennas
# A fault on a new wire is mended by a layer jumper, since a diode would be
# a new cell, and the nets are routed again around the jumpers.
set antenna_faults [check_antennas -report_file $out_dir/antenna_first.txt]
puts "scratch: $antenna_faults antenna faults after the first route"
if {$antenna_faults > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer $top_signal_layer -verbose 1
}
set antenna_faults [check_antennas -report_file $out_dir/antenna.txt]

# wires of the touched nets
# One line a decoder step, with junctions by their number in the wire.
set decoder [odb::new_dbWireDecoder]
set opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}
set listing [open $out_dir/wires.txt w]
set unrouted {}
dict for {name kind} $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    puts $listing [list NET $name [odb::dbWire_length $wire] [odb::dbWire_getLength $wire]]
    odb::dbWireDecoder_begin $decoder $wire
    while {1} {
        set op [dict get $opcodes [odb::dbWireDecoder_next $decoder]]
        set id [odb::dbWireDecoder_getJunctionId $decoder]
        switch $op {
            PATH {
                if {[odb::dbWireDecoder_getRule $decoder] ne "NULL"} {
                    error "scratch: $name has a non-default rule"
                }
                puts $listing [list PATH [[odb::dbWireDecoder_getLayer $decoder] getName] \
                    [odb::dbWireDecoder_getWireType $decoder]]
            }
            JUNCTION - SHORT - VWIRE {
                puts $listing [list $op [odb::dbWireDecoder_getJunctionValue $decoder] \
                    [[odb::dbWireDecoder_getLayer $decoder] getName] [odb::dbWireDecoder_getWireType $decoder]]
            }
            POINT {
                puts $listing [list POINT $id {*}[odb::dbWireDecoder_getPoint $decoder]]
            }
            POINT_EXT {
                puts $listing [list POINT_EXT $id {*}[odb::dbWireDecoder_getPoint_ext $decoder]]
            }
            TECH_VIA {
                puts $listing [list TECH_VIA $id [[odb::dbWireDecoder_getTechVia $decoder] getName]]
            }
            VIA {
                puts $listing [list VIA $id [[odb::dbWireDecoder_getVia $decoder] getName]]
            }
            RECT {
                puts $listing [list RECT {*}[odb::dbWireDecoder_getRect $decoder]]
            }
            ITERM {
                set iterm [odb::dbWireDecoder_getITerm $decoder]
                puts $listing [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            BTERM {
                puts $listing [list BTERM [[odb::dbWireDecoder_getBTerm $decoder] getName]]
            }
            RULE {
                error "scratch: $name has a non-default rule"
            }
            END_DECODE {
                break
            }
        }
    }
    puts $listing END
}
close $listing

# The cells must be exactly those read, so no jumper or cure added one.
set cells_after [llength [$block getInsts]]
set violations 0
if {[file exists $out_dir/drc.rpt]} {
    set report [open $out_dir/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
set summary [open $out_dir/summary.txt w]
puts $summary "nets held $held_nets"
puts $summary "nets routed [dict size $touched]"
puts $summary "nets unrouted [llength $unrouted] $unrouted"
puts $summary "cells before $cells_before after $cells_after"
puts $summary "router violations $violations"
puts $summary "antenna faults $antenna_faults"
close $summary
if {$cells_after != $cells_before} {
    error "scratch: the cell count went from $cells_before to $cells_after"
}
if {[llength $unrouted] > 0} {
    error "scratch: nets left without wire: $unrouted"
}
if {[file exists $out_dir/drc.rpt] && [file size $out_dir/drc.rpt] > 0} {
    error "scratch: detailed routing left violations, see $out_dir/drc.rpt"
}
if {$antenna_faults > 0} {
    error "scratch: $antenna_faults antenna faults left, see $out_dir/antenna.txt"
}

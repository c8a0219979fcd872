# Wire parasitics per scene, scaled as sign-off scales them

# Sign-off extracts with the kit's rules and then takes 1.12 times the
# capacitance at the slow corner and 0.88 times at the fast one. The flow
# estimates and reads its extraction the same way, so that its slack
# predicts sign-off's instead of needing a fixed margin for the difference.
# A scene's corner is the last word of its name (shift_slow is slow).
set wire_cap_scale {slow 1.12 typical 1.0 fast 0.88}

proc scene_cap_scale {scene} {
    return [dict get $::wire_cap_scale [lindex [split $scene _] end]]
}

# The platform's wire settings put a tenth of the technology's via
# resistance into the database, and extraction reads it from there. Sign-off
# extracts with the technology LEF's figures, so before every extraction
# each cut layer takes its resistance from that LEF again (run handoff-1).
proc set_lef_via_resistance {} {
    set tech [ord::get_db_tech]
    set lef [open $::tech_lef]
    set layer ""
    set cut 0
    set cuts 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*END\s} $line]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            incr cuts
        }
    }
    close $lef
    if {$cuts == 0} {
        error "wire_rc: no via resistance found in $::tech_lef"
    }
    return $cuts
}

# The kit's per-layer figures, repeated for each scene with the capacitance
# scaled.
proc set_scene_wire_rc {scenes} {
    set settings [open $::platform_dir/setRC.tcl]
    set lines [split [read $settings] "\n"]
    close $settings
    foreach scene $scenes {
        set scale [scene_cap_scale $scene]
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            set words [regexp -inline -all {\S+} $line]
            set command [lindex $words 0]
            if {$command ni {set_layer_rc set_wire_rc}} {
                error "wire_rc: cannot read '$line' in setRC.tcl"
            }
            set arguments [lrange $words 1 end]
            set index [lsearch -exact $arguments -capacitance]
            if {$index >= 0} {
                lset arguments [expr {$index + 1}] [expr {[lindex $arguments $index+1] * $scale}]
            }
            $command {*}$arguments -corner $scene
        }
    }
}

# A copy of an extraction with its capacitance unit scaled for one corner.
proc write_scaled_spef {spef scaled scale} {
    set source [open $spef]
    set target [open $scaled w]
    set replaced 0
    while {[gets $source line] >= 0} {
        if {!$replaced && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line - value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
            set replaced 1
        }
        puts $target $line
    }
    close $source
    close $target
    if {!$replaced} {
        error "wire_rc: no C_UNIT line in $spef"
    }
}

# One extraction, read for each scene with its own scale. The scaled copies
# are written beside the extraction, one per scale.
proc read_scene_spef {spef scenes} {
    foreach scene $scenes {
        set scale [scene_cap_scale $scene]
        set scaled [file rootname $spef]_x$scale.spef
        if {![info exists written($scaled)]} {
            write_scaled_spef $spef $scaled $scale
            set written($scaled) 1
        }
        read_spef -corner $scene $scaled
    }
}

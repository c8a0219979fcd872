# Outline and pin rules of release 4.0, read by the floorplan check

# outline
set die_area [expr {([lindex $die 2] - [lindex $die 0]) * ([lindex $die 3] - [lindex $die 1])}]
verdict "die area" [expr {$die_area <= $die_area_limit}] \
    [format "%.0f um2 (at most %.0f)" $die_area $die_area_limit]
# A negative run narrows the range, since 3.0's aspect lies inside it.
if {[info exists ::env(CHECK_ASPECT_RANGE)]} {
    set aspect_range $::env(CHECK_ASPECT_RANGE)
}
lassign $aspect_range aspect_low aspect_high
set aspect [expr {$width / $height}]
verdict "aspect range" [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "%.2f (%.1f to %.1f)" $aspect $aspect_low $aspect_high]

# pins against release 3.0
# Every signal pin stays on its edge and layer, in the same order along the
# edge as in the reference.
proc pin_edges {pins die_x die_y} {
    set edges [dict create]
    foreach {name layer x y} $pins {
        if {$y <= 1000} {
            dict lappend edges south [list $x $name $layer]
        } elseif {$y >= $die_y - 1000} {
            dict lappend edges north [list $x $name $layer]
        } elseif {$x <= 1000} {
            dict lappend edges west [list $y $name $layer]
        } else {
            dict lappend edges east [list $y $name $layer]
        }
    }
    dict for {edge list} $edges {
        dict set edges $edge [lsort -integer -index 0 $list]
    }
    return $edges
}

set reference [open $pin_reference_def]
set text [read $reference]
close $reference
regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text - reference_x reference_y
set reference_pins {}
foreach {- name layer x0 y0 x1 y1 x y} [regexp -all -inline \
        {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s*\n\s*\+ PORT\s*\n\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\n\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $text] {
    lappend reference_pins [string map {\\ {}} $name] $layer $x $y
}
set layout_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend layout_pins [string map {\\ {}} [$bterm getName]] [[$box getTechLayer] getName] [$box xCenter] [$box yCenter]
}
set die_box [$block getDieArea]
set reference_edges [pin_edges $reference_pins $reference_x $reference_y]
set layout_edges [pin_edges $layout_pins [$die_box xMax] [$die_box yMax]]
set pin_faults {}
if {[llength $reference_pins] == 0} {
    lappend pin_faults "no signal pins read from $pin_reference_def"
}
foreach edge {south north west east} {
    set want [expr {[dict exists $reference_edges $edge] ? [dict get $reference_edges $edge] : {}}]
    set have [expr {[dict exists $layout_edges $edge] ? [dict get $layout_edges $edge] : {}}]
    set want_order [lmap pin $want {list [lindex $pin 1] [lindex $pin 2]}]
    set have_order [lmap pin $have {list [lindex $pin 1] [lindex $pin 2]}]
    if {$want_order ne $have_order} {
        lappend pin_faults "$edge edge: [llength $have] pins against [llength $want], order or layer differs"
    }
}
verdict "pins as in release 3.0" [expr {[llength $pin_faults] == 0}] [expr {[llength $pin_faults] ? \
    [join $pin_faults {; }] : "[expr {[llength $layout_pins] / 4}] pins, each edge's order and layers kept"}]

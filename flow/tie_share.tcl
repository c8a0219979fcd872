# Tie cells shared by nearby pins

# Every flop without a reset has its RESET_B tied high, and the tie cells
# are first made one per pin, about 8,100 in all (57% placed utilization in
# run route-7). Once the pins are placed, the pins of each tie level in one
# square of the grid share a tie cell, at most tie_share_fanout of them, so
# the nets stay a few microns long and within the kit's fanout limit. Tie
# cells under dont_touch (the spares' own) keep their loads.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set square [expr {round($tie_share_square * $dbu)}]

proc tie_output {inst} {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            return $term
        }
    }
    error "tie sharing: [$inst getName] has no output"
}

foreach master_name {sg13g2_tiehi sg13g2_tielo} {
    set master [[ord::get_db] findMaster $master_name]

    # tied pins by square
    array unset pins_in
    set before 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} {
            continue
        }
        incr before
        set net [[tie_output $inst] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach term [$net getITerms] {
            if {[$term getInst] eq $inst} {
                continue
            }
            lassign [[$term getInst] getLocation] x y
            lappend pins_in([expr {$x / $square}],[expr {$y / $square}]) [list $term $inst $x $y]
        }
    }

    # one tie cell for each group of pins
    set kept 0
    foreach key [lsort [array names pins_in]] {
        set pins [lsort -integer -index 2 $pins_in($key)]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_share_fanout} {
            set group [lrange $pins $first [expr {$first + $tie_share_fanout - 1}]]
            set driver [lindex $group 0 1]
            set shared [[tie_output $driver] getNet]
            set sum_x 0
            set sum_y 0
            foreach pin $group {
                lassign $pin term tie x y
                incr sum_x $x
                incr sum_y $y
                if {$tie eq $driver} {
                    continue
                }
                set old_net [$term getNet]
                $term disconnect
                $term connect $shared
                if {[llength [$old_net getITerms]] == 1} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $old_net
                }
            }
            set count [llength $group]
            $driver setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $driver setPlacementStatus PLACED
            incr kept
        }
    }
    puts [format "tie sharing: %s, %d cells before, %d after" $master_name $before $kept]
}

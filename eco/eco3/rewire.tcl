# Spare gates of the release 2.1 fix and their connections

# Spare cells by lane and role. The and2 of group 0 cannot be reached,
# because a Metal2 wire of another net runs over its output and the via
# beside it would break the spacing to the or2 next door, so lane 0 makes
# its AND from the group's mux2 with A0 left on its tie. Lane 1's aligner and
# write register sit 65 um apart and take a group each. Its sync net already
# drives five pins, and the nand3b's B and C would take it past the kit's
# fanout limit of 8, so its error bit's D comes from a mux2 that selects
# NOT s while s is low. Lane 2's front end
# was placed in the lane 3 quarter of the band, and its group is the one
# beside it there.
set spare_cells {
    0 {state spare_g000_mux2_0 error spare_g000_nand3b_0 low spare_g000_inv_0 output spare_g000_or2_0}
    1 {state spare_g006_and2_0 error spare_g007_mux2_0 low spare_g007_inv_0 output spare_g007_or2_0}
    2 {state spare_g014_and2_0 error spare_g014_nand3b_0 low spare_g014_inv_0 output spare_g014_or2_0}
    3 {state spare_g017_and2_0 error spare_g017_nand3b_0 low spare_g017_inv_0 output spare_g017_or2_0}
}

proc lane_inst {lane name} {
    set inst [[ord::get_db_block] findInst "g_lane\[$lane\].u_lane_rx.$name"]
    if {$inst eq "NULL"} {
        error "rewire: no g_lane\[$lane\].u_lane_rx.$name"
    }
    return $inst
}

proc spare_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "rewire: no spare $name"
    }
    return $inst
}

# The database keeps the brackets of hierarchical names escaped.
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The nets and pins of one lane that the fix works on, checked against
# what the change expects of them.
proc lane_nets {lane} {
    set valid [lane_inst $lane {group_valid$_DFF_PP0_}]
    set hunt [lane_inst $lane {hunt$_DFF_PP1_}]
    set error_flop [lane_inst $lane {wr_entry[9]$_DFF_P_}]
    set sync [lane_inst $lane {u_sigdet_sync.stage2$_DFF_P_}]

    set state_d [[$valid findITerm D] getNet]
    if {$state_d ne [[$hunt findITerm D] getNet]} {
        error "rewire: lane $lane group_valid and hunt have D nets\
            [$state_d getName] and [[[$hunt findITerm D] getNet] getName]"
    }
    # hunt resets to 1 in the RTL, and its flop has only a reset to 0, so
    # it holds in_sync. Its Q must reach the in_sync synchronizer through
    # buffers alone.
    if {[$hunt findITerm SET_B] ne "NULL" || [$hunt findITerm RESET_B] eq "NULL"} {
        error "rewire: lane $lane hunt flop [[$hunt getMaster] getName] is not reset to 0"
    }
    set net [[$hunt findITerm Q] getNet]
    set target "g_lane\[$lane\].u_in_sync_sync.stage1\$_DFF_PP0_"
    set reached 0
    for {set hop 0} {$hop < 4 && !$reached} {incr hop} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[plain_name [$inst getName]] eq $target && [[$iterm getMTerm] getName] eq "D"} {
                set reached 1
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    if {!$reached} {
        error "rewire: lane $lane hunt flop's Q does not reach $target through buffers"
    }

    set sigdet [[$sync findITerm Q] getNet]
    if {[plain_name [$sigdet getName]] ne "g_lane\[$lane\].u_lane_rx.u_sigdet_sync.stage2"} {
        error "rewire: lane $lane stage 2 drives [$sigdet getName]"
    }
    set error_q [[$error_flop findITerm Q] getNet]
    set error_loads {}
    set scan_loads {}
    foreach iterm [$error_q getITerms] {
        if {[$iterm getInst] eq $error_flop} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend scan_loads $iterm
        } else {
            lappend error_loads $iterm
        }
    }
    if {[llength $error_loads] == 0} {
        error "rewire: lane $lane wr_entry\[9\] has no functional load"
    }
    return [dict create valid $valid hunt $hunt error_flop $error_flop state_d $state_d \
        sigdet $sigdet error_d [[$error_flop findITerm D] getNet] error_q $error_q \
        error_loads $error_loads scan_loads $scan_loads]
}

# How each touched net changes: cut, joined or new, or cut and joined
proc note_touched {net kind} {
    global touched
    set name [$net getName]
    set kinds [expr {[dict exists $touched $name] ? [dict get $touched $name] : {}}]
    dict set touched $name [lsort -unique [concat $kinds $kind]]
}

# A spare input leaves its tie net for a logic net. The tie net is noted,
# since it loses a pin and is routed again.
proc take_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_g*_low_* [$tie getName]]} {
        error "rewire: [pin_name $iterm] is not on a tie net"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    note_touched $tie cut
    note_touched $net joined
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "rewire: cannot create net $name"
    }
    note_touched $net new
    return $net
}

proc move_load {iterm net} {
    note_touched [$iterm getNet] cut
    $iterm disconnect
    $iterm connect $net
}

# One lane: valid and in_sync take D AND s, the error bit's flop takes
# D OR NOT s, and the error bit's loads other than scan take Q OR NOT s.
proc rewire_lane {lane} {
    global spare_cells used_spares
    set nets [lane_nets $lane]
    set sigdet [dict get $nets sigdet]

    set gates [dict create]
    dict for {role name} [dict get $spare_cells $lane] {
        set inst [spare_inst $name]
        dict set gates $role $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                error "rewire: spare [$inst getName] already drives [[$iterm getNet] getName]"
            }
        }
        $inst setDoNotTouch 0
        lappend used_spares $inst
    }

    # valid and in_sync: AND2 (A old D, B s), or MUX2 (A1 old D, S s, A0 low)
    set gate [dict get $gates state]
    set state_d [new_net eco3_lane${lane}_state_d]
    switch [[$gate getMaster] getName] {
        sg13g2_and2_1 {
            take_input $gate A [dict get $nets state_d]
            take_input $gate B $sigdet
        }
        sg13g2_mux2_1 {
            take_input $gate A1 [dict get $nets state_d]
            take_input $gate S $sigdet
        }
        default {
            error "rewire: [$gate getName] cannot give the AND"
        }
    }
    [$gate findITerm X] connect $state_d
    foreach flop [list [dict get $nets valid] [dict get $nets hunt]] {
        move_load [$flop findITerm D] $state_d
    }

    # NOT s
    set inverter [dict get $gates low]
    set sigdet_low [new_net eco3_lane${lane}_sigdet_low]
    take_input $inverter A $sigdet
    [$inverter findITerm Y] connect $sigdet_low

    # error bit D: NAND3B (A_N old D, B and C s) gives D | ~s, and so does
    # MUX2 (A1 old D, S s, A0 ~s)
    set gate [dict get $gates error]
    set error_d [new_net eco3_lane${lane}_code_err_d]
    switch [[$gate getMaster] getName] {
        sg13g2_nand3b_1 {
            take_input $gate A_N [dict get $nets error_d]
            take_input $gate B $sigdet
            take_input $gate C $sigdet
            [$gate findITerm Y] connect $error_d
        }
        sg13g2_mux2_1 {
            take_input $gate A1 [dict get $nets error_d]
            take_input $gate S $sigdet
            take_input $gate A0 $sigdet_low
            [$gate findITerm X] connect $error_d
        }
        default {
            error "rewire: [$gate getName] cannot give the OR with NOT s"
        }
    }
    move_load [[dict get $nets error_flop] findITerm D] $error_d

    # error bit loads: OR2 (A Q, B ~s), the scan pins stay on Q
    set gate [dict get $gates output]
    set error_out [new_net eco3_lane${lane}_code_err]
    take_input $gate A [dict get $nets error_q]
    take_input $gate B $sigdet_low
    [$gate findITerm X] connect $error_out
    foreach iterm [dict get $nets error_loads] {
        move_load $iterm $error_out
    }

    dict for {role inst} $gates {
        $inst setDoNotTouch 1
    }
    return $nets
}

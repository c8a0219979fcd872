# A copy of the placed 2.0 DEF with one planted fault, for the check's negative run
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../clock_domains.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_db $build_dir/place/ponrx.odb

set block [ord::get_db_block]
set fault $::env(NEGATIVE_FAULT)
set root_net [clock_root_nets $block]

# The DEF keeps no dont_touch, so the spares' is taken off for the edits.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# chains as stitched
set chains [dict create]
set order_file [open $build_dir/place/scan_chains.txt]
while {[gets $order_file line] >= 0} {
    lassign $line chain domain name
    dict lappend chains $chain [$block findInst $name]
}
close $order_file

proc find {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "negative copy: no instance $name"
    }
    return $inst
}

switch $fault {
    segment_end {
        # chain 6 ends on a first synchronizer stage: its last flop swaps
        # names with a core stage1 flop inside another chain
        set last [lindex [dict get $chains 6] end]
        set other {}
        foreach chain {7 5 4 3 2 1 0} {
            foreach inst [lrange [dict get $chains $chain] 1 end-1] {
                if {$other eq "" && [string match {*.stage1*} [$inst getName]]} {
                    set other $inst
                }
            }
        }
        if {$other eq ""} {
            error "negative copy: no first stage inside a chain"
        }
        set name [$last getName]
        set other_name [$other getName]
        $last rename negative_swap
        $other rename $name
        $last rename $other_name
    }
    latch_clock {
        # a lockup latch opens on the next domain's clock
        set gate [[find scan_lockup0] findITerm GATE_N]
        $gate disconnect
        $gate connect [dict get $root_net lane0]
    }
    chain_end_domain {
        # chain 5's last flop moves to lane 0's clock
        set clock [[lindex [dict get $chains 5] end] findITerm CLK]
        $clock disconnect
        $clock connect [dict get $root_net lane0]
    }
    spare_in_chain {
        # a spare flip-flop between two flops of chain 7
        set spare [find spare_g002_sdfrbp_0]
        set previous [lindex [dict get $chains 7] 100]
        set next [lindex [dict get $chains 7] 101]
        set scan_data [$spare findITerm SCD]
        $scan_data disconnect
        $scan_data connect [[$previous findITerm Q] getNet]
        set net [odb::dbNet_create $block negative_spare_q]
        [$spare findITerm Q] connect $net
        set next_data [$next findITerm SCD]
        $next_data disconnect
        $next_data connect $net
    }
    one_tie_group {
        # group 20 with one tie for all its inputs
        set first [[find spare_g020_tielo_0] findITerm L_LO]
        foreach inst [$block getInsts] {
            if {[string match spare_g020_tielo_* [$inst getName]] && [$inst getName] ne "spare_g020_tielo_0"} {
                set net [[$inst findITerm L_LO] getNet]
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] ne $inst} {
                        $iterm disconnect
                        $iterm connect [$first getNet]
                    }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
        }
    }
    shared_tie {
        # a logic flop's reset on a spare group's tie
        set high_net {}
        foreach inst [$block getInsts] {
            if {$high_net eq "" && [string match spare_*_tiehi_0 [$inst getName]]} {
                set high_net [[$inst findITerm L_HI] getNet]
            }
        }
        set moved 0
        foreach inst [dict get $chains 5] {
            set reset [$inst findITerm RESET_B]
            set net [$reset getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
                    $reset disconnect
                    $reset connect $high_net
                    set moved 1
                }
            }
            if {$moved} {
                break
            }
        }
        if {!$moved} {
            error "negative copy: no tied reset in chain 5"
        }
    }
    spare_output {
        # a spare inverter drives a net
        set net [odb::dbNet_create $block negative_spare_y]
        [[find spare_g010_inv_0] findITerm Y] connect $net
    }
    spare_clock {
        # a lane-band spare flip-flop on core_clk
        set clock [[find spare_g000_sdfrbp_0] findITerm CLK]
        $clock disconnect
        $clock connect [dict get $root_net core]
    }
    spare_unfixed {
        # a group left free to move
        foreach inst [$block getInsts] {
            if {[string match spare_g040_* [$inst getName]]} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    default {
        error "negative copy: no fault $fault"
    }
}

file mkdir $build_dir/negative
write_def $build_dir/negative/$fault.def

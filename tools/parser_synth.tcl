# Synthesis of one core unit alone at the slow corner, run as:
# gatesyn tools/parser_synth.tcl top=NAME sdc=FILE out=DIR FILES..
set sources {}
foreach word $argv {
    set split [string first = $word]
    if {$split > 0} {
        set setting([string range $word 0 $split-1]) [string range $word $split+1 end]
    } else {
        lappend sources $word
    }
}
set top $setting(top)
set out $setting(out)
file mkdir $out/$top

set_thread_count 4

# libraries, as for the whole design
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*} \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
unset_dont_use sg13g2_slgcp_1
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
flow_source $platform/setRC.tcl
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# design
read_rtl -top $top {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc $setting(sdc)

synthesize

# results
write_netlist $out/$top.v
report_cell_usage > $out/$top/cells.txt
report_checks -path_count 5 > $out/$top/paths.txt
report_checks -path_count 20 -format end > $out/$top/endpoints.txt

array set count {all 0 buffers 0 ties 0 registers 0 gates 0}
foreach cell [all_registers -cells] { set register([get_full_name $cell]) 1 }
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr count(all)
    if {[get_property $cell is_buffer]} {
        incr count(buffers)
    } elseif {[string match sg13g2_tie* $master]} {
        incr count(ties)
    } elseif {[string match sg13g2_slgcp* $master]} {
        incr count(gates)
    } elseif {[info exists register([get_full_name $cell])]} {
        incr count(registers)
    }
}
set report [open $out/$top/counts.txt w]
puts $report "$top cells $count(all)"
puts $report "$top registers $count(registers)"
puts $report "$top clock_gates $count(gates)"
puts $report "$top buffers $count(buffers)"
puts $report "$top ties $count(ties)"
close $report

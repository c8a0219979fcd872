# Synthesis of the queue manager alone at the slow corner, run as:
# gatesyn tools/queue_synth.tcl out=DIR sdc=FILE [top=MODULE] FILES..
set sources {}
foreach word $argv {
    set split [string first = $word]
    if {$split > 0} {
        set setting([string range $word 0 $split-1]) [string range $word $split+1 end]
    } else {
        lappend sources $word
    }
}
set top ponrx_queue_mgr
if {[info exists setting(top)]} { set top $setting(top) }
set out $setting(out)
file mkdir $out

set_thread_count 4

# libraries, as for the whole design
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*} \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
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
report_cell_usage > $out/$top.cells.txt
report_checks -path_count 10 > $out/$top.paths.txt

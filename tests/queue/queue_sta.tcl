# Slow-corner timing of the synthesized queue manager, with wire load from
# the netlist only; run from the project's root after synthesis
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out build/queue/synth

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out/ponrx_queue_mgr.v
link_design ponrx_queue_mgr
read_sdc tests/queue/queue_mgr.sdc

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out/sta_paths.txt
report_tns > $out/sta_summary.txt
report_wns >> $out/sta_summary.txt
report_worst_slack -max >> $out/sta_summary.txt
report_worst_slack -min >> $out/sta_summary.txt

# instance count without the SRAM macros
set cells [get_cells -hierarchical *]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
set report [open $out/counts.txt w]
puts $report "ponrx_queue_mgr cells [expr {[llength $cells] - [llength $macros]}] (and [llength $macros] SRAM macros)"
puts $report "ponrx_queue_mgr registers [llength [all_registers -cells]]"
close $report

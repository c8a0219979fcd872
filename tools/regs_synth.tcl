# Trial synthesis of one unit of the register path: gatesyn regs_synth.tcl TOP
set top [lindex $argv 0]
set root [file normalize [file dirname [info script]]/..]
set build $root/build/regs/synth
file mkdir $build

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

read_rtl -top $top \
    $root/rtl/$top.v \
    $root/rtl/ponrx_sync.v \
    $root/rtl/ponrx_clock_gate.v \
    $root/rtl/ponrx_sram_512x64.v
set_thread_count 4
set_design_rules -same_polarity
read_sdc $root/tests/regs/$top.sdc
synthesize

report_cell_usage > $build/$top.cells.rpt
report_checks -group_path_count 3 > $build/$top.timing.rpt
report_results > $build/$top.results.rpt
write_netlist $build/$top.v
report_checks -path_count 2000 -format end > $build/$top.endpoints.rpt

# ponrx synthesis at the slow corner, run as: gatesyn tools/synth.tcl [key=value ..]
array set setting {out build/synth list flow/rtl.f sdc sdc/ponrx_func.sdc eb_depth {} threads 4}
foreach word $argv {
    set split [string first = $word]
    set setting([string range $word 0 $split-1]) [string range $word $split+1 end]
}
set out $setting(out)
file mkdir $out $out/reports

set_thread_count $setting(threads)

# libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Scan flops are left to scan replacement and delay cells to hold repair.
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*} \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The library bars the test-enabled clock gate, which the RTL instantiates
# behind its wrapper, so it is freed here.
unset_dont_use sg13g2_slgcp_1
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
flow_source $platform/setRC.tcl

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# design
set sources {}
set list [open $setting(list)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
# The depth of the RTL holds unless a trial names another.
if {$setting(eb_depth) ne ""} {
    read_rtl -parameter EB_DEPTH=$setting(eb_depth)
}
read_rtl -top ponrx {*}$sources

# Registers keep their names and are neither joined nor dropped, so that the
# layout and the RTL can be compared register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $setting(sdc)

# build
synthesize -stages $out/stages

# results
write_netlist $out/ponrx.v
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_checks -slack_max 0.4 -path_count 50000 -format end > $out/reports/near_endpoints.txt
report_self_check > $out/reports/self_check.txt
write_register_record $out/reports/registers.tsv

# cell counts
# Counted on the written netlist. Buffers and ties are left out of the
# instance figure, as in the sign-off's size rule, since layout adds and
# removes them anyway.
set sram_libs [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_{512x64,256x16}_c2_bm_bist_slow_1p08V_125C.lib]
write_cell_counts -netlist $out/ponrx.v -top ponrx -macro_lib [lindex $sram_libs 0] -macro_lib [lindex $sram_libs 1] \
    $out/reports/netlist_cells.txt

array set count {all 0 buffers 0 ties 0 registers 0 macros 0 logic 0}
set area 0.0
set table [open $out/reports/netlist_cells.txt]
foreach line [split [read $table] \n] {
    if {[regexp {^\s*(\d+)\s+([\d.]+)\s+cells$} $line -> number cell_area]} {
        set area $cell_area
        continue
    }
    if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> number master]} continue
    incr count(all) $number
    switch -glob $master {
        sg13g2_buf_* { incr count(buffers) $number }
        sg13g2_tie*  { incr count(ties) $number }
        sg13g2_dfrbp* - sg13g2_sdf* - sg13g2_dl* { incr count(registers) $number }
        RM_IHPSG13_* { incr count(macros) $number }
        default      { incr count(logic) $number }
    }
}
close $table

set report [open $out/reports/counts.txt w]
if {$setting(eb_depth) ne ""} { puts $report "eb_depth $setting(eb_depth)" }
puts $report "cells $count(all)"
puts $report "cells_without_buffers_and_ties [expr {$count(all) - $count(buffers) - $count(ties)}]"
puts $report "logic $count(logic)"
puts $report "registers $count(registers)"
puts $report "macros $count(macros)"
puts $report "buffers $count(buffers)"
puts $report "ties $count(ties)"
puts $report "area_um2 [format %.1f $area]"
close $report

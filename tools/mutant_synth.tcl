# Synthesis of a mutated copy of the RTL for its equivalence proof, run as:
# gatesyn tools/mutant_synth.tcl TOP NETLIST FILES..
set top [lindex $argv 0]
set netlist [lindex $argv 1]
set files [lrange $argv 2 end]

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_rtl -top $top {*}$files

set_thread_count 4
set_design_rules -same_polarity
synthesize
write_netlist $netlist

# Induction proof of a mutant against the original RTL in Yosys, for a scope
# where eqcheck found no relation, run as:
# yosys -p "tcl tools/mutant_equiv.tcl TOP ORIGINAL_DIR MUTANT_DIR BLACKLIST FILES.."
set top [lindex $argv 0]
set original [lindex $argv 1]
set mutant [lindex $argv 2]
set blacklist [lindex $argv 3]
set files [lrange $argv 4 end]
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Clears are taken at the clock edge and every flop steps once per cycle, so
# the claim holds where each reset of the scope spans a clock edge. The clock
# mux cells are dropped, since no flop's clock is modelled here.
foreach {design dir} [list gold $original gate $mutant] {
    yosys design -reset
    yosys read_liberty -lib $lib
    foreach file $files {
        if {[string match rtl/* $file]} {
            yosys read_verilog -sv $dir/[file tail $file]
        } else {
            yosys read_verilog -sv $file
        }
    }
    yosys hierarchy -top $top
    yosys proc
    yosys flatten
    yosys delete t:sg13g2_mux2_2
    yosys memory -nomap
    yosys memory_map
    yosys opt_clean
    yosys async2sync
    yosys rename $top $design
    yosys design -stash $design
}

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make -blacklist $blacklist gold gate equiv
yosys hierarchy -top equiv
yosys opt_clean
yosys equiv_simple -seq 3
yosys equiv_induct -seq 3
yosys equiv_status -assert

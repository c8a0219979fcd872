# Release 4.0's loader for the own checks: 3.0's, with the constraints read again once the wires are loaded

# The tester ports' budgets count from the register nearest the mean clock
# arrival, which the constraints pick when they are read. load_layout.tcl
# reads them before the parasitics, so the pick is made on the tree without
# its wires. On 4.0's layout that register's clock arrives 0.16 ns after
# the mean at the fast corner once the wires count, and hclk's output to
# ahb_readyout read -0.011 ns of capture hold where sign-off reads
# +0.216 ns (run r4-8). Read again here, the pick is the one that sign-off
# and the flow make.
source [file dirname [info script]]/load_layout_r3.tcl

read_sdc $sdc
set_propagated_clock [all_clocks]
puts "constraints read again with the wires: [file tail $sdc]"

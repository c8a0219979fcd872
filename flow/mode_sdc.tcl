# Constraints of one mode with the tree's reference pins written out
source [file dirname [info script]]/settings.tcl

set mode $::env(VIEW_MODE)
set views_dir $build_dir/views
file mkdir $views_dir

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach lib $typical_libs {
    read_liberty $lib
}
read_db $build_dir/eco/ponrx.odb
read_spef $views_dir/ponrx_typical.spef

# The port budgets count from the mean clock arrival of the routed tree, so
# the written file holds the reference pins that the typical corner gives.
set ::clock_tree_built 1
read_sdc $root/sdc/ponrx_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -map_hpins $views_dir/ponrx_$mode.sdc

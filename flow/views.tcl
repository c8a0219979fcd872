# Hand-off views of the routed block, one corner a session
source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build_dir/eco/ponrx.odb

# constraints
# The model is written from a copy of the functional SDC without
# set_driving_cell, since a driver on the clock ports would be counted into
# every arc of the model.
set ::clock_tree_built 1
read_sdc $views_dir/ponrx_func_model.sdc
set_propagated_clock [all_clocks]

# parasitics
# The kit's rules hold one process model, so every corner's SPEF has the
# same wires, with the capacitance scaled per corner as sign-off scales it.
source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl

set_lef_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/ponrx_extracted_$corner.spef
write_scaled_spef $views_dir/ponrx_extracted_$corner.spef $views_dir/ponrx_$corner.spef [scene_cap_scale $corner]
file delete $views_dir/ponrx_extracted_$corner.spef
read_spef $views_dir/ponrx_$corner.spef

write_timing_model -library_name ponrx_$corner $views_dir/ponrx_$corner.lib

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/ponrx.lef
    write_verilog -remove_cells $fill_cells $views_dir/ponrx.v
}

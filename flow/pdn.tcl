# Power grid: Metal1 rails, TopMetal1 straps, Metal5 over the SRAMs
source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_db $build_dir/scan/ponrx.odb

set block [ord::get_db_block]

# supply connections
# The SRAM array supply has no pin of its own on the block, so VDDARRAY!
# joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The rails join the TopMetal1 straps directly. Metal5 straps over the rows
# would need via arrays along their whole length to reach the rails, which
# wall off Metal2 to Metal4 for north-south signals, so Metal5 carries supply
# only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
    -offset $strap_top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAM supply pins run north-south on Metal4, so Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo $halo_width
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap5_width -pitch $macro_strap5_pitch \
    -offset [expr {$macro_strap5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# supply check
# Every supply pin must sit on a supply net and each net must form one
# connected grid; either miss stops the flow.
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating] > 0} {
    error "[llength $floating] supply pins on no net, first [lindex $floating 0]"
}
file mkdir $build_dir/pdn/reports
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/pdn/reports/$net.rpt
}
puts "supply pins all on a net, VDD and VSS grids connected"

write_db $build_dir/pdn/ponrx.odb
write_def $build_dir/pdn/ponrx.def

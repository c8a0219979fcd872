# Picture of the routed design
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $build_dir/eco/ponrx.def

# The offscreen session draws with the viewer's own settings, which are
# changed only through save_image. At 900 px the signal wires cover the
# whole standard-cell area, so wires, vias and the grid are left out and the
# picture shows the placed cells (grey), the SRAMs (green) and the pin
# markers on each edge. Fill cells are hidden so that the halos and the
# channels through the macro rows stay visible.
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Shape Types/Routing/Segments} false} \
    -display_option {{Shape Types/Routing/Vias} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Misc/Instances/Names false} \
    $build_dir/route/ponrx_routed.png

# Picture of the routed design
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $build_dir/eco/ponrx.def

# The offscreen session draws with the viewer's own settings, which are
# changed only through save_image.
save_image -width 900 \
    -display_option {Nets/Signal true} \
    -display_option {Nets/Clock true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/route/ponrx_routed.png

# Layout settings read by every stage of the ponrx flow

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
    lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set typical_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend typical_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
    lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set site CoreSite
set row_height 3.78
set site_width 0.48

# inputs and outputs
set root [file normalize [file dirname [info script]]/..]
set netlist $root/build/synth/ponrx.v
if {[info exists ::env(NETLIST)]} {
    set netlist [file normalize $::env(NETLIST)]
}
set func_sdc $root/sdc/ponrx_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
    set func_sdc [file normalize $::env(FUNC_SDC)]
}
set shift_sdc $root/sdc/ponrx_shift.sdc
set build_dir $root/build
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir [file normalize $::env(FLOW_BUILD)]
}
set thread_count 4

# outline
# The core was derived from the netlist's area until RTL freeze. It is now
# fixed at the size that the frozen netlist gave for 52% (47,204 cells).
set core_size {3000.96 1001.70}
if {[info exists ::env(CORE_SIZE)]} {
    set core_size $::env(CORE_SIZE)
}
set target_utilization 0.52
set aspect_ratio 3.0
set core_margin 10.0
set lane_band_height 200.0
set min_gap_width 140.0
set min_spine_height 180.0

# macros
# Each role is found by its master and a pattern on its hierarchical name.
# Row S is flipped so that its pins face north, row N is not, and L is the
# link table at the south edge, flipped like row S.
set macro_roles {
    bank0    RM_IHPSG13_1P_512x64_c2_bm_bist {u_queue_mgr*bank*0*}  S west
    counters RM_IHPSG13_1P_512x64_c2_bm_bist {u_stats*}             S centre
    bank3    RM_IHPSG13_1P_512x64_c2_bm_bist {u_queue_mgr*bank*3*}  S east
    bank1    RM_IHPSG13_1P_512x64_c2_bm_bist {u_queue_mgr*bank*1*}  N west
    context  RM_IHPSG13_1P_512x64_c2_bm_bist {u_queue_mgr*context*} N centre
    bank2    RM_IHPSG13_1P_512x64_c2_bm_bist {u_queue_mgr*bank*2*}  N east
    link     RM_IHPSG13_1P_256x16_c2_bm_bist {u_queue_mgr*link*}    L centre
}
set row_orientation {S MX N R0 L MX}

# halos
# Rows stop short of every macro edge. On the pin side a wider band is held
# to half density, which leaves room for the read registers and the hold
# buffers that repair puts at the SRAM inputs.
set halo_width 4.0
set pin_halo_depth 20.0
set pin_halo_density 50

# power grid
set rail_width 0.44
set strap_top_width 2.2
set strap_top_pitch 75.6
set strap_top_offset 13.6
set macro_strap5_width 2.0
set macro_strap5_pitch 20.0

# routing
# Metal1 holds the rails and the cells' pins, so global routing starts on
# Metal2 and signals reach Metal1 only at the pins. The lower layers are
# kept emptier than the upper ones, which on this kit roughly halves the
# time of detailed routing at this size.
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# placement
set place_density 0.60
set tie_separation 1.0
set tie_share_square 40.0
set tie_share_fanout 8
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# scan
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set core_chain_count 3

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, so a leaf cluster
# takes at most eight sinks. The slew aim is set at the slow corner, which
# leaves the typical corner well inside its 150 ps limit.
set cts_cluster_size 8
# A leaf cluster that spans a macro row is routed round the macro, far
# longer than the tree builder estimates, and its clock pins slew past
# 300 ps (run route-1), so every cluster is held to 50 um across.
set cts_cluster_diameter 50
set cts_max_skew 0.20
set cts_max_slew 0.15

# repair after the tree
# The flow estimates and extracts with sign-off's scaled wire capacitance
# (flow/wire_rc.tcl), so its slack predicts sign-off's. The margins keep
# only what the later stages take. Detailed routing took 0.13 ns from the
# long address and data nets into the west banks against the global route
# (run route-10), and the routed result must keep 0.15 ns so that a tree
# or ECO change does not undo it.
set setup_margin 0.30
# Legalizing the repaired cells and the incremental reroute took 0.069 ns of
# hold from the write buffer's scan hops (run route-12), so hold is
# repaired with 0.10 ns in hand before detailed routing.
set hold_margin 0.10
set slew_margin 10
set cap_margin 10
# After detailed routing the wires are extracted as sign-off extracts them.
set routed_setup_margin 0.20
set routed_hold_margin 0.03

# routing
set route_thread_count 8
set antenna_diode sg13g2_antennanp
set antenna_margin 30
# Decap cells break the kit's Metal1 rule M1.b, so the rows are filled with
# plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

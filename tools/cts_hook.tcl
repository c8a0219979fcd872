# Tree builder call with the skew and slew bounds that laypnr adds to
# OpenROAD's clock_tree_synthesis, and the cells that drive the sink
# clusters where a layout's settings name them
set cts_options {}
if {[info exists cts_sink_buffers] && $cts_sink_buffers ne ""} {
    lappend cts_options -sink_clustering_buffer $cts_sink_buffers
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew -max_slew $cts_max_slew \
    {*}$cts_options

# Tree builder call with the skew and slew bounds that laypnr adds to
# OpenROAD's clock_tree_synthesis
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew -max_slew $cts_max_slew

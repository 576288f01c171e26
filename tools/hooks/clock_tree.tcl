# ============================================================================
# clock_tree.tcl   Clock tree below the trunk
# ============================================================================

clock_tree_synthesis -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 16 \
  -max_slew 40 -max_sink_slew 50 -max_skew 20

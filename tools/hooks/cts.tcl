# Clock tree options of the layout tool

# Bound the skew, which the tree builder otherwise spends on timing. The
# stock options are repeated here, because CTS_ARGS replaces them all.
set arguments [list -sink_clustering_enable -repair_clock_nets]
foreach {variable option} {
  CTS_BUF_DISTANCE -distance_between_buffers
  CTS_CLUSTER_SIZE -sink_clustering_size
  CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
  CTS_BUF_LIST -buf_list
  LMR_CTS_MAX_SKEW -max_skew
} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $option $::env($variable)
  }
}
set ::env(CTS_ARGS) $arguments
puts "clock tree options: $arguments"

# lmr_top clock tree settings

source $::env(TOP_FLOW_DIR)/geometry.tcl

set block [::top::block]

# Estimate clock wires as M5, on which the tree's trunks are routed, in place of the platform's
# average of all layers
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the nets for now. The tree builder would give the macros a branch
# of their own, far earlier than the registers that launch their data; they are hung on the
# register tree once it is built.
set ::top_sram_clocks {}
foreach inst [::top::macros_of fakeram*] {
  set iterm [$inst findITerm clk]
  lappend ::top_sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $::top_sram_clocks] SRAM clock pins held apart"

# Take the partitions' root clock gates off the tree as well. The tree builder clocks a
# partition pin as late as the top's registers, and the partition's own tree then adds its
# insertion behind the pin; the gates are hung on the root net once the tree is built.
set ::top_partition_gates {}
foreach inst [::top::partitions] {
  foreach iterm [[[$inst findITerm core_clk] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
    set clock [$gate findITerm CLK]
    lappend ::top_partition_gates [list [$gate getName] [[$clock getNet] getName] [$inst getName]]
    $clock disconnect
  }
}
if {[llength $::top_partition_gates] != [llength [::top::partitions]]} {
  error "found [llength $::top_partition_gates] root clock gates for [llength [::top::partitions]] partitions"
}
puts "Clock tree: [llength $::top_partition_gates] partition clock gates held apart"

# Build the tree from the root clock gates at the centre of the north edge, with the layout
# tool's own options (a bound on skew) where it has them, and a strong root buffer
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
if {[info exists ::env(LMR_TOOL_HOOKS)] && [file exists $::env(LMR_TOOL_HOOKS)/cts.tcl]} {
  source $::env(LMR_TOOL_HOOKS)/cts.tcl
}
lappend ::env(CTS_ARGS) -root_buf $::env(TOP_CTS_ROOT_BUFFER)

# lmr_top rows in the channels

source $::env(TOP_FLOW_DIR)/geometry.tcl

# Remove the short rows in the channels between partitions, with their taps and end caps,
# so that no cell is placed where the wells would lack a tap
set block [::top::block]
set partitions [::top::partitions]
set channels {}
for {set k 0} {$k < [llength $partitions] - 1} {incr k} {
  set west [[lindex $partitions $k] getBBox]
  set east [[lindex $partitions [expr {$k + 1}]] getBBox]
  lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}

proc inside {box channels} {
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

set removed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[inside [$inst getBBox] $channels]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
set removed_rows 0
foreach row [$block getRows] {
  if {[inside [$row getBBox] $channels]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "Channels: removed $removed_rows rows and $removed_cells taps and end caps"

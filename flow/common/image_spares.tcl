# Spare cluster marks for layout pictures

# Draw each spare cluster as a placement blockage around its cells, which the
# viewer hatches. The blockages live in the picture's session alone.
proc mark_spare_clusters {margin} {
  set block [ord::get_db_block]
  set margin [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $cluster $corners
  }
  dict for {cluster corners} $boxes {
    lassign $corners x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }
  puts "Picture: [dict size $boxes] spare clusters marked"
}

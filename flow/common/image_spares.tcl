# Picture of the spare clusters

# Draw each spare cluster as a placement blockage around its cells, which the
# viewer hatches, and save a picture with the nets and other cells hidden.
# The blockages live in the picture's session alone.
proc save_spare_picture {path width margin} {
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

  set options {}
  foreach item {
    {Nets/Signal} {Nets/Power} {Nets/Ground} {Nets/Clock}
    {Instances/StdCells/Buffers/Inverters/Timing opt.} {Instances/StdCells/Buffers/Inverters/Netlist}
    {Instances/StdCells/Combinational} {Instances/StdCells/Sequential}
    {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate}
    {Instances/StdCells/Level shifter} {Instances/Physical/Fill cell} {Instances/Physical/Welltap}
    {Instances/Physical/Tie high/low} {Instances/Physical/Endcap} {Instances/Physical/Antenna}
  } {
    lappend options -display_option [list $item false]
  }
  save_image -width $width {*}$options $path
  puts "Picture: [dict size $boxes] spare clusters in $path"
}

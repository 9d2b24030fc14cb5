# lmr_top pin placement

source $::env(TOP_FLOW_DIR)/geometry.tcl

set block [::top::block]
set die [$block getDieArea]
set die_w [::top::microns [$die xMax]]
set die_h [::top::microns [$die yMax]]
set core [$block getCoreArea]
set placed [dict create]

proc put_pin {name layer x y} {
  upvar placed placed
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  dict set placed $name 1
}

# Spread ports evenly along one edge between two coordinates, in the order given
proc spread {names edge layer from to} {
  upvar placed placed
  upvar die_w die_w
  upvar die_h die_h
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set i 0
  foreach name $names {
    set at [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      north { put_pin $name $layer $at $die_h }
      south { put_pin $name $layer $at 0 }
      west { put_pin $name $layer 0 $at }
    }
    incr i
  }
}

# Bits of a bus port, lowest first
proc bus {name width {low 0}} {
  set bits {}
  for {set i $low} {$i < $low + $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place each PHY port under the partition pin that it drives or is driven by, on the same
# layer, so that the port, its buffer and the partition pin line up
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact [::top::partitions] $inst] < 0} continue
    set box [$iterm getBBox]
    set inst_box [$inst getBBox]
    if {[$box yMax] > ([$inst_box yMin] + [$inst_box yMax]) / 2} continue
    set x [::top::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set mterm [$iterm getMTerm]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    put_pin [$bterm getName] $layer $x 0
  }
}

# Place the flit bus on the north edge in bus order, each module's 256 bits over its partition,
# and beside them, over the partition's north-east corner, the ports of the partition's own
# scan chains, which would otherwise cross the whole block to the west edge
set scan_span 12.0
foreach inst [::top::partitions] {
  set k [::top::module_of $inst]
  set box [$inst getBBox]
  set x0 [::top::microns [$box xMin]]
  set x1 [::top::microns [$box xMax]]
  spread [bus flit_data 256 [expr {256 * $k}]] north M5 $x0 [expr {$x1 - $scan_span}]
  set chains {}
  foreach in [bus scan_in 8 [expr {8 * $k}]] out [bus scan_out 8 [expr {8 * $k}]] {
    lappend chains $in $out
  }
  spread $chains north M5 [expr {$x1 - $scan_span}] $x1
}

# Place the core clock and reset at the centre of the north edge, with the flit framing
# signals beside them
set centre [::top::snap [expr {$die_w / 2.0}] 0.048]
put_pin core_clk M7 $centre $die_h
put_pin core_rst_n M5 [expr {$centre - 2.0}] $die_h
put_pin flit_valid M5 [expr {$centre + 2.0}] $die_h
put_pin flit_start M5 [expr {$centre + 2.5}] $die_h

# Place the sideband, ring and test ports on the west edge, sideband at the north end, ring
# in the middle, and the scan controls and the top's own chains at the south end
set y0 [::top::microns [$core yMin]]
set y1 [::top::microns [$core yMax]]
set third [expr {($y1 - $y0) / 3.0}]
set sideband [concat sb_tx_ready [bus sb_tx_data 64] sb_tx_valid sb_rx_ready [bus sb_rx_data 64] sb_rx_valid]
set ring [concat [bus ring_out_data 64] ring_out_valid ring_rst_n ring_clk ring_in_valid [bus ring_in_data 64]]
set test [concat [bus scan_out 8 32] scan_en test_mode scan_clk [bus scan_in 8 32]]
spread $sideband west M4 [expr {$y0 + 2 * $third}] $y1
spread $ring west M4 [expr {$y0 + $third}] [expr {$y0 + 2 * $third}]
spread $test west M4 $y0 [expr {$y0 + $third}]

# Stop at any port that has no place yet
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a place: [lrange $missing 0 20]"
}
puts "Pins: [dict size $placed] ports placed"

# Add the layout tool's own settings, which the database keeps for the later stages
if {[info exists ::env(TOP_TOOL_HOOKS)] && [file exists $::env(TOP_TOOL_HOOKS)/settings.tcl]} {
  source $::env(TOP_TOOL_HOOKS)/settings.tcl
}

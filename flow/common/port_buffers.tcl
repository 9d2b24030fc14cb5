# A buffer of its own at every input port that reaches logic directly
#
# The flow's port buffering runs before the scan chains are stitched and
# before the repairs, so a chain's first scan flop, or a reset input whose
# earlier buffer a repair took away, can be left on the port net itself.
# Each input port whose net has a load other than a buffer or an inverter
# gets a buffer (LMR_PORT_BUFFER) beside its pin, which then drives all the
# old loads; a port named in LMR_PORT_BUFFER_MASTERS (port:master pairs) gets
# that master instead. The clock ports (LMR_PORT_BUFFER_SKIP) keep the tree's
# own buffers. The cells are legalized by the detailed placement that follows.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(LMR_PORT_BUFFER)]
if {$master eq "NULL"} {
  error "port buffers: no master $::env(LMR_PORT_BUFFER)"
}
set masters {}
if {[info exists ::env(LMR_PORT_BUFFER_MASTERS)]} {
  foreach pair $::env(LMR_PORT_BUFFER_MASTERS) {
    lassign [split $pair :] port name
    set named [[ord::get_db] findMaster $name]
    if {$named eq "NULL"} {
      error "port buffers: no master $name for port $port"
    }
    dict set masters $port $named
  }
}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $::env(LMR_PORT_BUFFER_SKIP)} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  set direct 0
  foreach iterm $loads {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue
  set stem port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set port_master $master
  if {[dict exists $masters [$bterm getName]]} {
    set port_master [dict get $masters [$bterm getName]]
  }
  set buffer [odb::dbInst_create $block $port_master $stem]
  set buffered [odb::dbNet_create $block ${stem}_net]
  $net setDoNotTouch 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "port buffers: [$bterm getName] now reaches [llength $loads] loads through $stem ([$port_master getName])"
  incr count
}
global_connect
puts "port buffers: $count input ports given a buffer"

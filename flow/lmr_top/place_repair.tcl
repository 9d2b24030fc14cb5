# lmr_top timing repair after detailed placement

# Take off the buffers that timing-driven placement left on the scan clock port buffer's net,
# despite its dont_touch, and give their loads back to that net. They appear after the global
# placement hook has run. The clock repair after the tree looks for the clock muxes on that
# net, and the partitions' scan clock pins must see the port through one stage alike.
set block [ord::get_db_block]
set scan_net [[$block findBTerm scan_clk] getNet]
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} {
    set scan_port_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set added {}
set loads {}
set queue [list [list $scan_port_net 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] && [regexp {^(BUF|HB|INV)} $master]} {
      lappend added $inst
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
    } elseif {$net ne $scan_port_net} {
      if {$inverted} {
        error "scan clock: [$inst getName] takes the scan clock inverted from the placer's repeaters"
      }
      lappend loads $iterm
    }
  }
}
$scan_port_net setDoNotTouch 0
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_port_net
}
foreach inst $added {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
$scan_port_net setDoNotTouch 1
puts "Scan clock: [llength $added] buffers of the placer taken off the port buffer's net, [llength $loads] loads given back"

# Repair setup at both corners on placement estimates; hold waits for the clock tree
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

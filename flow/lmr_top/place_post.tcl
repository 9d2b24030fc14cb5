# lmr_top after global placement

source $::env(TOP_FLOW_DIR)/geometry.tcl

set block [::top::block]

# Free the port buffers, which were held through global placement, all but the scan clock's
set scan_net [[$block findBTerm scan_clk] getNet]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    if {[[$inst findITerm A] getNet] eq $scan_net} continue
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Stitch the top's own chains by location, on the scan ports above the partitions' chains
set stitch $::env(LMR_COMMON_DIR)/scan_stitch.tcl
set file [open $stitch]
set text [read $file]
close $file
if {![info exists ::env(LMR_SCAN_CHAINS)] || $::env(LMR_SCAN_CHAINS) eq ""} {
  puts "Scan: no chains are stitched at this level (LMR_SCAN_CHAINS is empty)"
} elseif {[string first LMR_SCAN_FIRST $text] < 0} {
  puts "Scan: $stitch numbers chains from 0 only, which would rewire the partitions' chains; the top's chains are left unstitched"
} else {
  source $stitch

  # Buffer the stitched scan ports next to their pins, since stitching joins them straight to the
  # first and last flops of each chain
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set first $::env(LMR_SCAN_FIRST)
  set count 0
  foreach entry $::env(LMR_SCAN_CHAINS) {
    incr count [lindex [split $entry :] 1]
  }
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    foreach {name direction} [list "$::env(LMR_SCAN_IN)\[$chain\]" in "$::env(LMR_SCAN_OUT)\[$chain\]" out] {
      set bterm [$block findBTerm $name]
      set port_net [$bterm getNet]
      set buffer [odb::dbInst_create $block $buffer_master "scan_port_$direction$chain"]
      set inner_net [odb::dbNet_create $block "scan_port_$direction${chain}_net"]

      # Keep the port's own net on the port and move the chain's end to the inner net, since a
      # netlist names the port's net after the port
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
      }
      if {$direction eq "in"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner_net
      } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $port_net
      }
      set box [$bterm getBBox]
      $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [$box yMin]
      $buffer setPlacementStatus PLACED
    }
  }
  global_connect
  puts "Scan: buffered the ports of chains $first to [expr {$first + $count - 1}]"
}

# Place the spare cells, which join no chain
source $::env(LMR_COMMON_DIR)/spares.tcl

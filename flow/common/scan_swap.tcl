# Scan flop swap

# LMR_SCAN_MASTERS pairs each plain flop master with its scan twin (FLOP:SCAN),
# and LMR_SCAN_EXCLUDE names the instances that stay plain

set block [ord::get_db_block]
set db [ord::get_db]

# Map each plain flop master to its scan twin
foreach pair $::env(LMR_SCAN_MASTERS) {
  lassign [split $pair :] plain scan
  set plain_master [$db findMaster $plain]
  set scan_master [$db findMaster $scan]
  if {$plain_master eq "NULL" || $scan_master eq "NULL"} {
    error "scan swap: no master $plain or $scan"
  }
  set twin($plain) $scan_master
}

# Find or make the scan enable net at its port
set enable_port [$block findBTerm $::env(LMR_SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  error "scan swap: no port $::env(LMR_SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(LMR_SCAN_ENABLE)]
  $enable_port connect $enable_net
}

# Replace a flop by its scan twin under the same name and nets. The twin has
# two pins more, which the database's own swap refuses, so the instance is
# made anew.
proc swap_for_scan {block inst master enable_net} {
  set name [$inst getName]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    set iterm [$scan findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan swap: [$master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  [$scan findITerm SE] connect $enable_net
  $scan setOrient $orient
  $scan setLocation $x $y
  if {$status ne "NONE"} {
    $scan setPlacementStatus $status
  }
}

# Swap every plain flop that no exclusion names
set swapped 0
set kept 0
set other 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    if {[[$inst getMaster] isSequential]} {
      incr other
    }
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(LMR_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
      break
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  swap_for_scan $block $inst $twin($master_name) $enable_net
  incr swapped
}

puts "scan swap: $swapped flops swapped, $kept synchronizer stages kept plain, $other other sequential cells left"

# Read the constraints again: those that named a replaced flop lost it
if {[info exists ::env(LMR_SDC_FILE)]} {
  source $::env(LMR_SDC_FILE)
}

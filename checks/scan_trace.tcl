# Scan chain trace

# Link the netlists
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
set block [ord::get_db_block]

proc is_buffer {master} { regexp {^(BUF|HB)} $master }
proc is_inverter {master} { regexp {^(INV|CKINV)} $master }

# Find the chain's next stages behind a net: scan inputs of flops, data inputs
# of latches and chain outputs, through buffers and inverters, each with the
# number of inversions on the way
proc chain_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $master] || [is_inverter $master]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set step [expr {[is_inverter $master] ? 1 : 0}]
      lappend found {*}[chain_loads [$output getNet] [expr {$inversions + $step}]]
    } elseif {$pin eq "SI" && [$inst findITerm QN] ne "NULL"} {
      lappend found [list flop $inst $inversions]
    } elseif {$pin eq "D" && [regexp {^D[HL]L} $master]} {
      lappend found [list latch $inst $inversions]
    }
  }
  return $found
}

# A spare flip-flop whose clock a tie cell holds is no register of the design
proc is_tied_spare {inst} {
  if {![string match "spare_*" [lindex [split [$inst getName] "/"] end]]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Count the scan flops, to find any left off every chain
set scan_flops 0
set tied_spares 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  if {[is_tied_spare $inst]} {
    incr tied_spares
  } else {
    incr scan_flops
  }
}
puts "scan trace: $scan_flops scan flops in $::env(CHECK_TOP), and $tied_spares spare flops with a tied clock, which join no chain"

set table [open $::env(CHECK_TABLE) w]
set errors 0
set chained 0
for {set chain 0} {$chain < $::env(CHECK_CHAINS)} {incr chain} {
  set name "scan_in\[$chain\]"
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "scan trace: chain $chain: no net on $name"
    incr errors
    continue
  }

  # Walk the chain from its input port to its output port
  set net [$port getNet]
  set flops 0
  set latches 0
  set inversions 0
  set first ""
  set last ""
  set seen {}
  set end ""
  while {1} {
    set loads [chain_loads $net 0]
    if {![llength $loads]} {
      set end "[expr {$last eq {} ? $name : $last}] drives no chain"
      break
    }
    if {[llength $loads] > 1} {
      set end "forks into [llength $loads] chain loads on net [$net getName] after [expr {$last eq {} ? $name : $last}]"
      break
    }
    lassign [lindex $loads 0] kind object step
    incr inversions $step
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set end "ends at [$object getName]"
      }
      break
    }
    set inst_name [$object getName]
    if {[dict exists $seen $inst_name]} {
      set end "loops at $inst_name"
      break
    }
    dict set seen $inst_name 1
    if {$kind eq "flop"} {
      incr flops
      incr inversions
      set output [$object findITerm QN]
      if {$first eq ""} {
        set first $inst_name
      }
      set last $inst_name
    } else {
      incr latches
      set output [$object findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set end "$inst_name drives nothing"
      break
    }
  }

  if {$end ne "" || $flops == 0} {
    puts "scan trace: chain $chain: [expr {$end eq {} ? {no flop} : $end}]"
    incr errors
    continue
  }
  incr chained $flops
  puts "scan trace: chain $chain: $flops flops, $latches lockup latches, [expr {$inversions % 2 ? {inverting} : {not inverting}}], $first to $last"
  puts $table "$chain $flops [expr {$inversions % 2}] $latches"
}
close $table

puts "scan trace: $chained of $scan_flops scan flops on the chains"
if {$chained != $scan_flops} {
  puts "scan trace: [expr {$scan_flops - $chained}] scan flops are on no chain"
  incr errors
}
if {$errors} {
  puts "scan trace: FAIL, $errors faults"
  exit 1
}
puts "scan trace: done"

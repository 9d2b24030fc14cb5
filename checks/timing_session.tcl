# Timing session of one level, or of the top with its partitions

proc session_fail {message} {
  puts "timing session: FAIL, $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    session_fail "no file $path"
  }
  return $path
}

# Run a script at global level and return what it printed; an error in it
# ends the session, since the tool's own capture would swallow it
proc printed_by {script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    puts -nonewline $text
    session_fail $message
  }
  return $text
}

proc env_or_empty {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

set corner $::env(CHECK_CORNER)
set mode [env_or_empty CHECK_MODE]
set copies [env_or_empty CHECK_COPIES]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Read the cells at the corner, every threshold flavour, then the SRAMs
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date]
  }
}
foreach lib [env_or_empty CHECK_MACRO_LIBS] {
  read_liberty [need $lib]
}

# Link the netlists
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog [need $netlist]
}
if {![link_design $::env(CHECK_TOP)]} {
  session_fail "link of $::env(CHECK_TOP)"
}
puts "timing session: linked $::env(CHECK_TOP) at $corner, [llength [get_cells -hierarchical *]] instances, copies: [expr {[llength $copies] ? $copies : {none}}]"

set session_start [clock seconds]
proc progress {message} {
  puts "timing session: $message ([expr {[clock seconds] - $::session_start}] s)"
}

# The copies' parasitics are read once, at the last reading: this timer adds
# a second read with -path to the first, which doubled the wire capacitance
# inside the copies (4.69 fF against 2.35 fF on one net)
proc read_parasitics {copies with_copies} {
  progress "reading parasitics"
  read_spef [need $::env(CHECK_TOP_SPEF)]
  if {$with_copies} {
    foreach copy $copies {
      read_spef -path $copy [need $::env(CHECK_COPY_SPEF)]
    }
  }
}

# A partition's pins are hierarchical here, so they can neither start nor end
# a path. Exceptions written from or to them pass through them instead.
proc through_hierarchy {command arguments} {
  set kept {}
  set before {}
  set after {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word ni {-from -to}} {
      lappend kept $word
      continue
    }
    set leaves {}
    set inner {}
    foreach object [lindex $arguments [incr i]] {
      if {[sta::object_type $object] eq "Pin" && [get_property $object is_hierarchical]} {
        lappend inner $object
      } else {
        lappend leaves $object
      }
    }
    if {[llength $leaves] || ![llength $inner]} {
      lappend kept $word $leaves
    }
    if {[llength $inner] && $word eq "-from"} {
      lappend before -through $inner
    } elseif {[llength $inner]} {
      lappend after -through $inner
    }
  }
  ::flat::$command {*}$kept {*}$before {*}$after
}

namespace eval flat {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename ::$command ::flat::$command
  proc ::$command {args} "through_hierarchy $command \$args"
}

# Record the clock-path slew limits as the constraints set them, by clock
set clock_path_limits {}
rename ::set_max_transition ::flat::set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach clock [lindex $args end] {
      set name [get_name $clock]
      if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $value
      }
    }
  }
  ::flat::set_max_transition {*}$args
}

# Name objects inside one copy of the partition; its ports are the copy's pins
proc in_copy {copy command arguments} {
  set patterns [lindex $arguments end]
  set options [lrange $arguments 0 end-1]
  set named [lmap pattern $patterns { string cat $copy / $pattern }]
  if {$command eq "get_ports"} {
    set command get_pins
  }
  ::flat::$command {*}$options $named
}

proc source_in_copy {copy path} {
  foreach command {get_ports get_pins get_cells get_nets} {
    rename ::$command ::flat::$command
    proc ::$command {args} "in_copy $copy $command \$args"
  }
  set status [catch {uplevel #0 [list source $path]} message]
  foreach command {get_ports get_pins get_cells get_nets} {
    rename ::$command {}
    rename ::flat::$command ::$command
  }
  if {$status} {
    error "$path in $copy: $message"
  }
}

# Power takes its activity from the simulation alone, clock pins included, so
# the session has only the SDC's drivers and loads and a virtual clock
proc read_drivers_and_loads {path} {
  set found 0
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
      uplevel #0 $line
      incr found
    }
  }
  close $file
  if {!$found} {
    session_fail "$path sets no driving cell or load"
  }
}

# Move the scan enable's case from its port to its loads, the clock gates'
# test enables excepted. This timer passes no rising edge through an ICG cell
# whose ENA or SE is held at 1, so every register behind a gate would go
# untimed in mode shift. A free SE lets the gate pass both edges, which is
# what SE = 1 does in silicon.
set scan_enable [expr {[env_or_empty CHECK_SCAN_ENABLE] ne "" ? $::env(CHECK_SCAN_ENABLE) : "scan_en"}]
proc free_clock_gates {} {
  set port [get_ports -quiet $::scan_enable]
  if {$port eq ""} {
    session_fail "no port $::scan_enable to hold in mode shift"
  }

  # Walk the enable's tree through buffers and inverters to its loads
  set gate_enables {}
  set held {}
  set nets [list [get_nets -quiet $::scan_enable]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        lappend nets [get_nets -quiet [get_full_name $pin]]
        continue
      }
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } elseif {[string match ICG* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "SE"} {
        lappend gate_enables $pin
      } else {
        dict lappend held [sta::pin_sim_logic_value $pin] $pin
      }
    }
  }
  if {![dict size $held] || [lsort [dict keys $held]] ni {0 1 {0 1}}} {
    session_fail "$::scan_enable is not held by case analysis in mode shift"
  }

  unset_case_analysis $port
  set count 0
  dict for {value pins} $held {
    set_case_analysis $value $pins
    incr count [llength $pins]
  }

  # Name the gates that still pass no rising edge
  set blocked 0
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
        incr blocked
        puts "timing session: clock gate [get_full_name $cell] has [get_property $pin lib_pin_name] held at 1"
        break
      }
    }
  }
  progress "$::scan_enable held on $count pins, SE of [llength $gate_enables] clock gates freed, $blocked gates left with ENA or SE at 1"
}

read_parasitics $copies 0
if {[env_or_empty CHECK_POWER] ne ""} {
  progress "reading drivers and loads"
  read_drivers_and_loads [need $::env(CHECK_SDC)]
  create_clock -name virtual -period 1000
  read_parasitics $copies 1
} else {
  set ::clock_tree_built 1
  progress "reading constraints"
  set sdc_messages [printed_by [list source [need $::env(CHECK_SDC)]]]
  if {[env_or_empty CHECK_PORT_DELAYS] ne ""} {
    append sdc_messages [printed_by [list source [need $::env(CHECK_PORT_DELAYS)]]]
  }
  foreach copy $copies {
    append sdc_messages [printed_by [list source_in_copy $copy [need $::env(CHECK_COPY_SDC)]]]
  }
  puts -nonewline $sdc_messages

  # Refuse constraints that name nothing here, since each would time paths
  # other than the sign-off's
  set unmatched 0
  foreach line [split $sdc_messages "\n"] {
    if {[string match "*not found*" $line] || [string match "*required*" $line]} {
      puts "timing session: $line"
      incr unmatched
    }
  }
  if {$unmatched} {
    session_fail "$unmatched constraints match nothing"
  }
  if {$mode eq "shift"} {
    free_clock_gates
  }
  set_propagated_clock [all_clocks]
  read_parasitics $copies 1
}

# Require parasitics on every net that has a driver and a load
progress "checking the annotation"
set annotation [printed_by {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  session_fail "no parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  set own 1
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
    set own 0
  }
  if {$driver eq "" || ($net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > $own)} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "timing session: no parasitics on the net of $name"
    }
  }
}
puts "timing session: $unannotated loaded drivers without parasitics"
if {$unannotated > 0} {
  session_fail "$unannotated loaded drivers have no parasitics"
}

# Run the late and the early arrival search
progress "timing"
printed_by {report_tns -max; report_tns -min}

# Count the scan inputs with a hold check in mode shift
if {$mode eq "shift"} {
  set scan_inputs 0
  set unheld {}
  set tied_spares 0
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SI"} continue

    # Leave out spare flops whose clock a tie cell holds: nothing clocks them
    set inst [get_property $pin full_name]
    set inst [string range $inst 0 [expr {[string last "/" $inst] - 1}]]
    if {[string match "spare_*" [lindex [split $inst "/"] end]]} {
      set clock_net [get_nets -quiet -of_objects [get_pins $inst/CLK]]
      set tie_drivers [get_pins -quiet -of_objects $clock_net -filter "direction == output"]
      if {[llength $tie_drivers] == 1 && [regexp {^TIE(LO|HI)} [get_property [get_cells -of_objects $tie_drivers] ref_name]]} {
        incr tied_spares
        continue
      }
    }
    incr scan_inputs
    if {[get_property $pin slack_min] eq "INF"} {
      lappend unheld [get_full_name $pin]
    }
  }
  progress "[expr {$scan_inputs - [llength $unheld]}] of $scan_inputs scan inputs (SI) with a hold check, [llength $unheld] without; $tied_spares spare flops with a tied clock left out"
  foreach name [lrange $unheld 0 9] {
    puts "timing session: no hold check on $name"
  }
  if {[llength $unheld]} {
    session_fail "[llength $unheld] of $scan_inputs scan inputs have no hold check in mode shift"
  }
}

# Standard-cell power in link idle against full load

source [file join [file dirname [info script]] timing_session.tcl]

# Annotate one window and return the power of its standard cells in mW
proc window_power {label vcd} {
  progress "reading the $label activity from $vcd"
  set text [printed_by [list read_vcd -scope $::env(CHECK_SCOPE) [need $vcd]]]
  append text [printed_by {report_activity_annotation}]
  if {![regexp -line {^vcd\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
    session_fail "no activity annotation report for $vcd"
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  puts [format "idle power: %s window, %d pins from the dump, %d not (%.1f%%)" $label $annotated $unannotated $share]
  if {$share < $::env(CHECK_ANNOTATED)} {
    session_fail [format "the %s dump gives %.1f%% of the pins, under %s%%" $label $share $::env(CHECK_ANNOTATED)]
  }

  set report [printed_by {report_power -digits 6}]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "\\n$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      session_fail "no $group line in the power report"
    }
    set power($group) [expr {$total * 1e3}]
  }
  set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
  puts [format "idle power: %s window, standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), macros %.4f mW left out" \
    $label $cells $power(Sequential) $power(Combinational) $power(Clock) $power(Macro)]

  # Keep the groups and each SRAM's own figure for the report
  foreach group {Sequential Combinational Clock Macro Total} {
    dict set ::report_groups $label $group $power($group)
  }
  dict set ::report_groups $label cells $cells
  dict set ::report_groups $label annotated [format "%d of %d pins" $annotated [expr {$annotated + $unannotated}]]
  if {[llength $::srams]} {
    set text [printed_by [list report_power -instances $::srams -digits 6]]
    set found 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
        dict set ::report_srams $label $name [expr {$total * 1e3}]
        incr found
      }
    }
    if {$found != [llength $::srams]} {
      session_fail "the power report of the SRAMs gives $found of [llength $::srams] instances"
    }
  }
  return $cells
}

# SRAM instances, whose power the report lists beside the standard cells'
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
set report_groups {}
set report_srams {}

set busy [window_power "full-load" $::env(CHECK_BUSY_VCD)]
set idle [window_power "idle" $::env(CHECK_IDLE_VCD)]
if {$busy <= 0} {
  session_fail "no full-load power"
}
set ratio [expr {100.0 * $idle / $busy}]
puts [format "idle power: idle %.4f mW, full load %.4f mW, ratio %.1f%% (limit %s%%), corner %s" \
  $idle $busy $ratio $::env(CHECK_IDLE_LIMIT) $corner]

# Write the figures to the report fragment, when one is asked for
if {[env_or_empty CHECK_POWER_REPORT] ne ""} {
  set out [open $::env(CHECK_POWER_REPORT) w]
  puts $out "corner $corner"
  puts $out "limit $::env(CHECK_IDLE_LIMIT)"
  puts $out [format "ratio %.2f" $ratio]
  foreach label {full-load idle} {
    dict for {group value} [dict get $report_groups $label] {
      puts $out "group $label $group $value"
    }
    if {[dict exists $report_srams $label]} {
      dict for {name value} [dict get $report_srams $label] {
        puts $out [format "sram %s %s %.6f" $label $name $value]
      }
    }
  }
  close $out
}

if {$ratio > $::env(CHECK_IDLE_LIMIT)} {
  puts "idle power: FAIL"
  exit 1
}
puts "idle power: PASS"

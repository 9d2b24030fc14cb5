# Constraints of one level and mode, written out with every procedure's value

proc fail {message} {
  puts "views sdc: FAIL, $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "no file $path"
  }
  return $path
}

# Read the abstracts, then the cells and macro views at both corners, so that
# each port budget takes the reference register that serves both
foreach lef $::env(VIEW_LEFS) {
  read_lef [need $lef]
}
define_corners slow fast
foreach corner {slow fast} {
  set key [string toupper $corner]
  foreach lib $::env(VIEW_LIBS_$key) {
    read_liberty -corner $corner [need $lib]
  }
}

# Link the level as its sign-off does: the partitions by their views
read_verilog [need $::env(VIEW_NETLIST)]
link_design $::env(VIEW_TOP)
foreach corner {slow fast} {
  read_spef -corner $corner [need $::env(VIEW_SPEF)]
}

# Read the constraints for the built tree, refusing any name that matches nothing
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {source [need $::env(VIEW_SDC)]} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  fail "$::env(VIEW_SDC): $message"
}
foreach line [split $messages "\n"] {
  if {[regexp -nocase {not found|does nothing|no clock|unknown} $line]} {
    fail "$::env(VIEW_SDC) names nothing here: $line"
  }
}
set_propagated_clock [all_clocks]

# Write them out, with the list of ports for the bus patterns
write_sdc -digits 4 $::env(VIEW_OUT)
set out [open $::env(VIEW_OUT).ports w]
foreach port [get_ports *] {
  puts $out [get_full_name $port]
}
close $out
puts "views sdc: $::env(VIEW_SDC) written as $::env(VIEW_OUT)"
puts "views sdc: PASS"

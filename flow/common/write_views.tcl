# Abstract views of a block at one corner

# Read one corner alone, so that the model holds only its delays
foreach lib $::env(LMR_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LMR_ODB)
source $::env(LMR_RC_TCL)

# Wires of the placed or routed layout, ahead of the constraints
if {[info exists ::env(LMR_SPEF)] && $::env(LMR_SPEF) ne ""} {
  read_spef $::env(LMR_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(LMR_CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(LMR_VIEW_SDC)
if {$::env(LMR_CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}

# Leave the source latency out of the model, since the top level times it
set_clock_latency -source 0 [all_clocks]

# Name the library by its corner, and by its mode where that is not func
set design [[ord::get_db_block] getName]
set mode func
if {[info exists ::env(LMR_VIEW_MODE)]} {
  set mode $::env(LMR_VIEW_MODE)
}
set library ${design}_$::env(LMR_VIEW_CORNER)
if {$mode ne "func"} {
  set library ${design}_${mode}_$::env(LMR_VIEW_CORNER)
}
write_timing_model -library_name $library -cell_name $design $::env(LMR_VIEW_LIB)
puts "views: $::env(LMR_VIEW_LIB)"
if {[info exists ::env(LMR_VIEW_LEF)] && $::env(LMR_VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LMR_VIEW_LEF)
  puts "views: $::env(LMR_VIEW_LEF)"
}

# Record each clock's insertion from its pin to the registers, as the mean of
# early and late arrival, for the top level's tree: the model's clock tree
# path arcs come out as zero
proc register_arrival {pin clock} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 3] eq $clock} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

if {$::env(LMR_CLOCK_TREE_BUILT) && [info exists ::env(LMR_VIEW_INSERTION)]} {
  set out [open $::env(LMR_VIEW_INSERTION) w]
  puts $out "# clock registers earliest_ps mean_ps latest_ps, $::env(LMR_VIEW_CORNER) corner, mode $mode"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set time [register_arrival $pin $name]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} continue
    set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%s %d %.1f %.1f %.1f" $name [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  close $out
  puts "views: $::env(LMR_VIEW_INSERTION)"
}

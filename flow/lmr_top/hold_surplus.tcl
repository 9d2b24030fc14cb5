# lmr_top hold buffers that setup needs back

# The hold repair after the tree pads a driver's output, so a buffer that one short branch
# needed also delays the driver's long branches. On extracted wires, take such buffers off the
# paths that miss the setup margin where every hold path through them, in both modes, keeps
# the hold margin plus a guard for the new routes. The repair that follows mends any hold
# path that the guard did not cover.

proc worst_hold {pin} {
  set worst ""
  set delay 0.0
  foreach mode {func shift} {
    set_mode $mode
    foreach path [find_timing_paths -through $pin -path_delay min] {
      set slack [get_property $path slack]
      if {$worst ne "" && $slack >= $worst} continue
      set worst $slack

      # Delay of the buffer on this path, from its input's arrival to its output's
      set arrivals {}
      foreach point [get_property $path points] {
        lappend arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set name [get_full_name $pin]
      set input [string range $name 0 end-1]A
      if {[dict exists $arrivals $input] && [dict exists $arrivals $name]} {
        set delay [expr {[dict get $arrivals $name] - [dict get $arrivals $input]}]
      }
    }
  }
  set_mode func
  return [list $worst $delay]
}

set setup_margin $::env(LMR_SETUP_MARGIN)
set hold_floor [expr {$::env(LMR_HOLD_MARGIN) + $::env(TOP_HOLD_SURPLUS_GUARD)}]
set block [ord::get_db_block]
set total 0

# Take them in rounds: a driver can feed a late path through several chains, and the next
# chain shows once the first is gone
for {set round 1} {$round <= 3} {incr round} {
  set chosen [dict create]
  set_mode func
  set late [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 10 \
    -unique_paths_to_endpoint -slack_max $setup_margin -sort_by_slack]
  foreach path $late {
    set spent 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {![regexp {^(hold[0-9]+)/Y$} $name -> buffer]} continue
      if {![string match BUF* [get_property [get_cells $buffer] ref_name]]} continue
      if {[dict exists $chosen $buffer]} {
        set spent [expr {$spent + [lindex [dict get $chosen $buffer] 1]}]
        continue
      }
      lassign [worst_hold $pin] slack delay
      if {$slack eq "" || $slack - $spent - $delay < $hold_floor} continue
      dict set chosen $buffer [list $slack $delay]
      set spent [expr {$spent + $delay}]
      puts [format "Hold surplus: round %d, %s on the path to %s (setup %.1f ps), hold %.1f ps through it, %.1f ps its own" \
              $round $buffer [get_full_name [get_property $path endpoint]] [get_property $path slack] $slack $delay]
    }
  }
  if {![dict size $chosen]} break

  # Remove them, route their nets again and extract the new routes
  set nets {}
  dict for {buffer entry} $chosen {
    foreach iterm [[$block findInst $buffer] getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  global_route -start_incremental
  remove_buffers {*}[dict keys $chosen]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[info exists ::all_args]} {
    detailed_route {*}$::all_args
  } else {
    detailed_route
  }
  extract_parasitics -ext_model_file $::env(LMR_RCX_RULES)
  write_spef $extracted
  read_spef $extracted
  set total [expr {$total + [dict size $chosen]}]
  puts "Hold surplus: round $round took [dict size $chosen] hold buffers off late paths"
}
puts "Hold surplus: $total hold buffers taken off late paths in all"

# Scan clock drivers of the clock multiplexers' copies
#
# The tree builder copies each clock multiplexer next to the branches that it
# drives, and one buffer beside the scan clock port then drives the scan
# inputs of all copies of a multiplexer. The core clock's copies lie across
# the whole partition, and that net's far pins passed the 80 ps clock-path
# transition limit in mode shift (107.9 ps at the slow corner): the wire, not
# the buffer, set the slew. A net whose inputs span more than
# LMR_SCAN_CLOCK_SPAN um (half-perimeter) is split here into as many groups by
# location, each driven by a copy of the old buffer from the old buffer's own
# input, so that the scan clock passes no extra stage and its insertion, and
# the shift-mode hold that rests on it, stay as they were. The copies stand
# beside the old buffer, at the port: placed at their groups' centres, they
# drew the port's own net across the partition, and its slew passed the limit
# instead (170.8 ps at the slow corner from the port's model driver).

set block [ord::get_db_block]
set span_limit [expr {$::env(LMR_SCAN_CLOCK_SPAN) * [$block getDbUnitsPerMicron]}]

# Buffers behind the scan clock port, through buffers only
set port [$block findBTerm scan_clk]
if {$port eq "NULL"} {
  error "scan clock drivers: no port scan_clk"
}
set drivers {}
set queue [list [$port getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend drivers $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

set split 0
set added 0
foreach driver $drivers {
  set input_net [[$driver findITerm A] getNet]
  set output_net [[$driver findITerm Y] getNet]
  set pins {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [string match AO22* [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend pins [list $x $y $iterm]
    }
  }
  if {[llength $pins] < 2} continue
  # Half-perimeter of the multiplexer inputs
  set xs [lmap entry $pins {lindex $entry 0}]
  set ys [lmap entry $pins {lindex $entry 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {int(ceil(double($span) / $span_limit))}]
  if {$count < 2} continue
  # Groups of neighbours, of equal size, along x
  set pins [lsort -integer -index 0 $pins]
  set size [expr {int(ceil(double([llength $pins]) / $count))}]
  set groups {}
  for {set i 0} {$i < [llength $pins]} {incr i $size} {
    lappend groups [lrange $pins $i [expr {$i + $size - 1}]]
  }
  set location [$driver getLocation]
  set n 0
  foreach group $groups {
    if {$n == 0} {
      # The old buffer keeps the first group
      set buffer $driver
    } else {
      set stem scan_clock_driver_[incr added]
      set buffer [odb::dbInst_create $block [$driver getMaster] $stem]
      set driven [odb::dbNet_create $block ${stem}_net]
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $driven
      }
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $driven
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr n
  }
  incr split
  puts "scan clock drivers: [$output_net getName] reaches [llength $pins] multiplexer inputs over [format %.1f [expr {double($span) / [$block getDbUnitsPerMicron]}]] um, now through $n buffers"
}
global_connect
puts "scan clock drivers: $split nets split, $added buffers added"

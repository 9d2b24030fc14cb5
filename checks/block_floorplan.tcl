# Block outline and channels between partitions

proc fail_now {message} {
  puts "block floorplan: FAIL, $message"
  exit 1
}

foreach lef $::env(CHECK_LEFS) {
  if {![file readable $lef]} {
    fail_now "no file $lef"
  }
  read_lef $lef
}
if {![file readable $::env(CHECK_DEF)]} {
  fail_now "no file $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {double($value) / $::dbu}
}

set failures 0
proc judge {ok text} {
  puts "block floorplan: [expr {$ok ? {meets} : {MISSES}}] $text"
  if {!$ok} {
    incr ::failures
  }
}

# Die aspect
lassign $::env(CHECK_ASPECT) aspect_target aspect_tolerance
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
judge [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um, aspect %.2f (target %g within %g)" $width $height $aspect $aspect_target $aspect_tolerance]

# Find the partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CHECK_PARTITION)} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
if {[llength $partitions] != $::env(CHECK_COPIES)} {
  fail_now "[llength $partitions] instances of $::env(CHECK_PARTITION), not $::env(CHECK_COPIES)"
}
set partitions [lsort -real -index 1 $partitions]
foreach partition $partitions {
  lassign $partition name x0 y0 x1 y1
  if {![[$block findInst $name] isPlaced]} {
    fail_now "$name is not placed"
  }
  puts [format "block floorplan: %s at (%.2f, %.2f), %.2f x %.2f um, aspect %.2f" \
    $name $x0 $y0 [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {($x1 - $x0) / ($y1 - $y0)}]]
}

# Channels between neighbours: their gap along the row, and they must share the row
for {set i 1} {$i < [llength $partitions]} {incr i} {
  lassign [lindex $partitions [expr {$i - 1}]] west_name - west_y0 west_x1 west_y1
  lassign [lindex $partitions $i] east_name east_x0 east_y0 - east_y1
  set gap [expr {$east_x0 - $west_x1}]
  set overlap [expr {min($west_y1, $east_y1) - max($west_y0, $east_y0)}]
  judge [expr {$overlap > 0 && $gap >= 0 && $gap <= $::env(CHECK_CHANNEL)}] \
    [format "channel %s to %s %.2f um (at most %g), rows overlap %.2f um" $west_name $east_name $gap $::env(CHECK_CHANNEL) $overlap]
}

if {$failures} {
  puts "block floorplan: FAIL, $failures items missed"
  exit 1
}
puts "block floorplan: PASS"

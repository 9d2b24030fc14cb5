#!/usr/bin/env tclsh
# lmr_mod outline from the synthesized area

# Usage: outline.tcl SYNTH_STATS OUTPUT
lassign $argv stats_file output_file

# Read the synthesis figures
set stats [open $stats_file]
while {[gets $stats line] >= 0} {
  if {[llength $line] == 2} {
    set figure([lindex $line 0]) [lindex $line 1]
  }
}
close $stats

# Sizes of the kit (ASAP7): row and site pitch, flop areas in square microns
set row 0.27
set site 0.054
set scan_area_per_flop [expr {0.3645 - 0.2916}]

# Targets: 58% utilization, twice as wide as tall
set utilization 0.58
set aspect 2.0
set repair_growth 0.12
set margin 1.08

# Cells after the scan swap and the growth expected from repair and the tree
set cells [expr {$figure(area_um2) + $figure(flops) * $scan_area_per_flop}]
set placed [expr {$cells * (1.0 + $repair_growth)}]
set core [expr {$placed / $utilization}]

# Core height in an even number of rows, width in whole sites
set height [expr {sqrt($core / $aspect)}]
set rows [expr {2 * int(round($height / $row / 2.0))}]
set height [expr {$rows * $row}]
set sites [expr {int(round($core / $height / $site))}]
set width [expr {$sites * $site}]

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set out [open $output_file w]
puts $out [format "DIE_AREA=0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "CORE_AREA=%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
close $out

puts [format "outline: synthesized %.1f um2, with scan %.1f, with growth %.1f, core %.2f x %.2f um (%d rows), die %.2f x %.2f um" \
  $figure(area_um2) $cells $placed $width $height $rows $die_width $die_height]

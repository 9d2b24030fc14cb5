# lmr_top stage report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LMR_STAGE).odb $::env(LMR_STAGE).sdc
if {[string match 5_* $::env(LMR_STAGE)] || [string match 6_* $::env(LMR_STAGE)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set extracted $::env(LMR_REPORT).spef
  write_spef $extracted
  read_spef $extracted
} else {
  estimate_parasitics -placement
}

# Time both modes once the tree stands; the port budgets take the mean clock arrival with wires
set scenes {slow fast}
if {![string match 3_* $::env(LMR_STAGE)]} {
  source $::env(TOP_FLOW_DIR)/modes.tcl
  set scenes {slow fast shift_slow shift_fast}
  if {[info exists extracted]} {
    read_spef $extracted
  }
}

set block [ord::get_db_block]
set out [open $::env(LMR_REPORT) w]
puts "report: $::env(LMR_STAGE) into $::env(LMR_REPORT)"

proc section {title} {
  set out [open $::env(LMR_REPORT) a]
  puts $out "\n== $title"
  close $out
}

proc paths {args} {
  report_checks -format full_clock_expanded -fields {slew cap fanout} -digits 1 {*}$args >> $::env(LMR_REPORT)
}

# Slack by corner
foreach scene $scenes {
  foreach side {max min} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    puts $out [format "%s_wns_%s_ps %.1f" $kind $scene [worst_slack -$side -scene $scene]]
    puts $out [format "%s_tns_%s_ps %.1f" $kind $scene [total_negative_slack -$side -scene $scene]]
  }
}

# Size
set cells 0
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
}
puts $out "cells $cells"
puts $out "cells_buffers $buffers"
puts $out [format "area_um2 %.1f" $area]
section "worst setup paths"
paths -path_delay max -group_path_count 3

section "worst hold paths"
paths -path_delay min -group_path_count 3
foreach scene [lrange $scenes 2 end] {
  section "worst paths, $scene"
  paths -path_delay max -scene $scene -group_path_count 1
  paths -path_delay min -scene $scene -group_path_count 3
}

# Count update: the SRAM's read data to its write data within one cycle
foreach k {0 1 2 3} {
  set ram [get_cells -quiet "u_count$k.u_ram"]
  if {[llength $ram] == 0} continue
  section "count update, module $k"
  paths -path_delay max -through [get_pins "u_count$k.u_ram/rd_out*"] -to [get_pins "u_count$k.u_ram/wd_in*"]
}

# Repair select: each slice's register to its partition's remap select pins
foreach k {0 1 2 3} {
  set pins [get_pins -quiet "u_mod$k/rmp_sel*"]
  if {[llength $pins] == 0} continue
  section "repair select, module $k"
  paths -path_delay max -to $pins
  section "repair select load, module $k"
  paths -path_delay max -through [get_pins -quiet "u_rmp_sel$k*/D"]
}

section "flit outputs"
paths -path_delay max -to [get_ports {flit_data[*] flit_valid flit_start}]

section "sideband and ring"
paths -path_delay max -to [get_ports {sb_* ring_out*}]
paths -path_delay max -from [get_ports {sb_* ring_in*}]

section "root clock gate enables"
paths -path_delay max -to [get_pins -quiet {u_gate_*.u_cg.u_icg/ENA}]

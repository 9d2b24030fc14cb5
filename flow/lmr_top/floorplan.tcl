# lmr_top die and core

source $::env(TOP_FLOW_DIR)/geometry.tcl

# Size the die from the partition and SRAM outlines
set plan [::top::die_plan]
set die_w [dict get $plan die_w]
set die_h [dict get $plan die_h]
set margin $::top::core_margin
set ::env(DIE_AREA) [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
puts "Floorplan: die $die_w x $die_h um, west region [dict get $plan west] um,\
  partitions [dict get $plan mod_w] x [dict get $plan mod_h] um"

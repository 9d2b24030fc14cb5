# lmr_top power grid

source $::env(TOP_FLOW_DIR)/geometry.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: rails on M1 and M2, straps on M5 to M7, pins on M7. M6 and M7 run
# over the partitions and SRAMs too.
define_pdn_grid -name top -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 cuts 80 nm apart, since the default arrays break the cut spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# Partitions: their M5 straps join the M6 straps that cross them
set partition_masters [lsort -unique [lmap inst [::top::partitions] { [$inst getMaster] getName }]]
define_pdn_grid -macro -name partition -cells $partition_masters -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M5 M6}

# SRAMs: M5 straps over their M4 supply pins, joined to the M6 straps above
set sram_masters [lsort -unique [lmap inst [::top::macros_of fakeram*] { [$inst getMaster] getName }]]
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Routed netlist, parasitics and abstract of one level

read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]
set start [clock seconds]
proc progress {message} {
  puts "views: $::design, $message ([expr {[clock seconds] - $::start}] s)"
}

# Write the netlist with its scan chains, as routed, without the cells that
# have no signal pin (fill, decap and tap cells)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
progress "netlist $::env(VIEW_NETLIST)"

# Extract the routed wires with the kit's rules, which hold one corner
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $::env(VIEW_SPEF)
progress "parasitics $::env(VIEW_SPEF)"

# Write the abstract: pins as drawn, each used layer blocked over the whole outline
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  progress "abstract $::env(VIEW_LEF)"
}

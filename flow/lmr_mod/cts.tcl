# lmr_mod clock tree settings

# Estimate the tree's wires on M5: the platform's clock figure is the mean of
# all layers and more than twice the resistance of M5
set_wire_rc -clock -layer M5

# Add the layout tool's own tree settings (a skew bound) where it has them
if {[info exists ::env(LMR_TOOL_HOOKS)] && [file exists $::env(LMR_TOOL_HOOKS)/cts.tcl]} {
  source $::env(LMR_TOOL_HOOKS)/cts.tcl
}

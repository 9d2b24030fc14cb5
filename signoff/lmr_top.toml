include = "signoff/lmr_top.limits.toml"
design = "design.json"

[files]
synth = "build/lmr_top/synth/lmr_top.v"
def = "build/lmr_top/final/lmr_top.def"
gds = "build/lmr_top/final/lmr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmr_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "lmr_mod"
lef = "build/lmr_mod/views/lmr_mod.lef"
gds = "build/lmr_mod/final/lmr_mod.gds"
lib = { slow = "build/lmr_mod/views/lmr_mod_slow.lib", typical = "build/lmr_mod/views/lmr_mod_typical.lib", fast = "build/lmr_mod/views/lmr_mod_fast.lib" }

# Mutants
[[mutants.keep]]
module = "lmr_clock_mux"
reason = "one kit cell that selects the scan clock in mode shift; the scan shift simulation of every chain shows it, and no functional run can"

[[mutants.keep]]
module = "lmr_clock_gate"
reason = "one kit clock gate cell; its clock edge and enable timing are judged by static timing, and a phase change inside it shows at no port"

# The partitions' offset outputs in mode shift, where their registers run
# on scan_clk and take the scan chains' budget
[[timing.port]]
name = "phy*_offset*"
modes = ["shift"]
output_ns = [0.0, 3.0]

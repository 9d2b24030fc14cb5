include = "signoff/lmr_mod.limits.toml"
design = "designs/lmr_mod.json"

[files]
synth = "build/lmr_mod/synth/lmr_mod.v"
def = "build/lmr_mod/final/lmr_mod.def"
gds = "build/lmr_mod/final/lmr_mod.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmr_mod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmr_mod_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

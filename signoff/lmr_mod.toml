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

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "phy_data*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "phy_shadow*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "phy_valid"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "phy_offset*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "phy_offset*"
modes = ["shift"]
output_ns = [0.03, 0.45]

[[timing.port]]
name = "wrst_n"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.03, 0.3]

[[timing.port]]
name = "acc_lane*"
input_ns = [0.03, 0.3]

[[timing.port]]
name = "dsk_offset*"
input_ns = [0.03, 0.3]

[[timing.port]]
name = "dsk_lane*"
input_ns = [0.03, 0.3]

[[timing.port]]
name = "dsk_search"
input_ns = [0.03, 0.3]

[[timing.port]]
name = "cfg_*"
input_ns = [0.03, 0.25]

[[timing.port]]
name = "rmp_sel*"
input_ns = [0.03, 0.4]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
output_ns = [0.03, 0.5]

[[timing.port]]
name = "flag_lanes*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "flag_lanes*"
modes = ["shift"]
output_ns = [0.03, 0.5]

[[timing.port]]
name = "acc_count*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "acc_count*"
modes = ["shift"]
output_ns = [0.03, 0.5]

[[timing.port]]
name = "acc_epoch*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "acc_epoch*"
modes = ["shift"]
output_ns = [0.03, 0.5]

[[timing.port]]
name = "acc_toggle"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "acc_toggle"
modes = ["shift"]
output_ns = [0.03, 0.5]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.03, 0.5]

[[timing.port]]
name = "dsk_found"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dsk_found"
modes = ["shift"]
output_ns = [0.03, 0.5]

[[timing.port]]
name = "dsk_phase*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dsk_phase*"
modes = ["shift"]
output_ns = [0.03, 0.5]

[[timing.port]]
name = "dsk_sdm"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dsk_sdm"
modes = ["shift"]
output_ns = [0.03, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.03, 3.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.03, 3.5]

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
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = "phy_data*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "phy_shadow*"
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = "phy_shadow*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "phy_valid"
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = "phy_valid"
modes = ["shift"]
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

# Clock-domain crossings between the word clock and the core clock

[[crossing]]
scheme = "synchroniser"
from = ["cfg_cnt_toggle", "cfg_ofs_toggle"]
reason = "count reset and offset command toggles from the top's core-clock slices"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_window", "cfg_mode"]
reason = "configuration that changes only between windows, synchronized before use"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.write_gray"]
reason = "Gray-coded write pointer of the elastic buffer"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.reader_enable", "u_elastic_buffer.write_stopped"]
reason = "restart handshake of the elastic buffer, each side's reset state carried to the other"

[[crossing]]
scheme = "synchroniser"
from = ["u_offset_codes.ofs_ack", "u_window.snapshot_toggle"]
reason = "offset acknowledge and snapshot toggles back to the core side"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["wrst_n"]
reason = "word reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_word_reset_sync.rst_n"]
reason = "the synchronized word reset clears the core-side stage of the write pointer synchronizer"

[[crossing]]
scheme = "other"
from = ["cfg_cnt_epoch"]
reason = "the structure check does not trace the toggle edge that enables these registers; epoch held stable beside the count reset toggle and taken on its synchronized edge"

[[crossing]]
scheme = "other"
from = ["cfg_ofs_code", "cfg_ofs_mask"]
reason = "the structure check does not trace the toggle edge that enables these registers; offset code and lane mask held stable beside the offset toggle and taken on its synchronized edge"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry[*].data", "u_elastic_buffer.g_entry[*].valid", "u_elastic_buffer.g_entry[*].lap", "u_elastic_buffer.g_entry[*].mark"]
reason = "elastic buffer entries, read one per core cycle from the start that the synchronized write pointer gives; each entry's Gray tag (lap, mark) steps one bit at a time half a word after its data is written and half a word before the next write, and data and tag paths are bounded at 300 ps, so a read that finds the reader's lap held takes settled data and any other read is dropped as overflow or underflow; the tag's read register reaches only registers, within 360 ps in mode func, so a metastable sample has about 600 ps to resolve"

[[crossing]]
scheme = "other"
from = ["g_lane[*].u_accumulator.snapshot", "u_window.snapshot_epoch"]
reason = "the drain register loads every cycle and the top takes it only after the synchronized toggle, which no enable shows; snapshot held from the end of one window to the end of the next, read after its toggle is synchronized"

# Partition bench: the marker search of every lane and the count windows around mode changes and
# word resets, which the top's bench cannot reach
[[extra_bench]]
top = "lmr_mod_tb"
files = ["tb/lmr_mod_tb.sv"]
plusargs = ["+test=search", "+test=count"]

# Mutants
[[mutants.keep]]
module = "lmr_clock_mux"
reason = "one kit cell that selects the scan clock in mode shift; the scan shift simulation of every chain shows it, and no functional run can"

[[mutants.keep]]
module = "lmr_clock_gate"
reason = "one kit clock gate cell; its clock edge and enable timing are judged by static timing, and a phase change inside it shows at no port"

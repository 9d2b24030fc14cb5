include = "signoff/lmr_top.limits.toml"
design = "eco/lmr_top_eco1.json"

# ECO 1 of release 1.3: a failed alignment restarts from the link's reset state with the loss
# reset of the partitions. The RTL and bench are release 1.3's with the patches of
# eco/word_clock_stop applied by `make eco-source`; the layout is release 1.3's final database
# with the edits of eco/lmr_top_eco1.tcl.
[files]
synth = "build/eco/lmr_top/synth/lmr_top.v"
def = "build/eco/lmr_top/final/lmr_top.def"
gds = "build/eco/lmr_top/final/lmr_top.gds"

[frozen]
start = "build/lmr_top/final/lmr_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_25187_", "_31263_"]
reason = "the two gates that the change of logic leaves driving nothing are removed"

# The size of the change of logic in build/eco/lmr_top/edits.tsv
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 2

# The 22 nets that the edits rewire or remove, and room for neighbours that the router moves
# to make way for them (8 in run E1; a first bound of 20, the rewired nets alone, did not
# allow for those)
[[goal]]
figure = "nets_rerouted"
max = 40

# Mode func is timed at the kit's SS, TT and FF. Mode shift is timed at WC, TC and BC, which
# load the same cell libraries and wires, so that the partition's [[macro]] below can give each
# mode its own views: a macro's lib is chosen by corner.
[[mode]]
name = "func"
sdc = ["constraints/lmr_top_func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/lmr_top_shift.sdc"]
corners = ["WC", "TC", "BC"]

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "WC"

[[corner]]
name = "TC"

[[corner]]
name = "BC"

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
# Function-mode views at SS, TT and FF; shift-mode views, each written in a session of one
# corner, at WC, TC and BC
lib = { SS = "build/lmr_mod/views/lmr_mod_slow.lib", TT = "build/lmr_mod/views/lmr_mod_typical.lib", FF = "build/lmr_mod/views/lmr_mod_fast.lib", WC = "build/lmr_mod/views/lmr_mod_shift_slow.lib", TC = "build/lmr_mod/views/lmr_mod_shift_typical.lib", BC = "build/lmr_mod/views/lmr_mod_shift_fast.lib" }

[[allow]]
what = "unread_input"
names = ["sb_rx_data[50]", "sb_rx_data[51]", "sb_rx_data[52]", "sb_rx_data[53]", "sb_rx_data[54]", "sb_rx_data[55]"]
reason = "payload bits [55:50] of a received sideband message: no message uses them, and unused payload bits are not checked"

# Crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "core and ring resets, asserted asynchronously and released through their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q"]
reason = "ring access request toggle into the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_q", "u_regs.active_q", "u_core_rst_sync.rst_n"]
reason = "acknowledge, activity and core reset state back to the ring side"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_q", "u_ring.address_q", "u_ring.data_q"]
reason = "access fields held by the ring side from its take until the acknowledge, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.result_q", "u_regs.reply_q"]
reason = "reply held by the core side until the ring side has taken it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["wrst0_n", "wrst1_n", "wrst2_n", "wrst3_n"]
reason = "word resets go straight to the reset synchronizer inside their partition, which the partition's own crossing check judges"

[[crossing]]
scheme = "other"
from = ["u_cfg_slice*.cfg_window", "u_cfg_slice*.cfg_mode", "u_cfg_slice*.cfg_cnt_toggle", "u_cfg_slice*.cfg_ofs_toggle", "u_cfg_slice*.cfg_cnt_epoch", "u_cfg_slice*.cfg_ofs_code", "u_cfg_slice*.cfg_ofs_mask"]
reason = "configuration from the core-clock slices into the partitions, synchronized or taken on a synchronized toggle inside the partition, which the partition's own crossing check judges"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
reason = "scan chain inputs carry data only in mode shift"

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

# lmr_mod layout settings

LMR_MOD_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LMR_ROOT := $(abspath $(LMR_MOD_DIR)/../..)
LMR_COMMON := $(LMR_ROOT)/flow/common

# Design
export DESIGN_NAME = lmr_mod
export DESIGN_NICKNAME = lmr_mod
export PLATFORM = asap7
export SDC_FILE = $(LMR_ROOT)/constraints/lmr_mod_func.sdc
export LMR_SDC_FILE = $(SDC_FILE)
export LMR_SCAN_EN_FREE = 1

# Libraries: RVT first (flops, clock buffers, taps and ties), then LVT and SLVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan: the outline comes from the synthesized area (flow/lmr_mod/outline.tcl)
export FOOTPRINT_TCL = $(LMR_MOD_DIR)/pins.tcl
export PDN_TCL = $(LMR_MOD_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export LMR_PIN_LAYERS = M3 M5

# Scan swap after the floorplan, stitch and spare cells after the first
# global placement
export POST_FLOORPLAN_TCL = $(LMR_COMMON)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LMR_MOD_DIR)/place_post.tcl
export LMR_SCAN_CHAINS = wclk:6 core_clk:2
export LMR_SCAN_ENABLE = scan_en
export LMR_SCAN_IN = scan_in
export LMR_SCAN_OUT = scan_out
# Every threshold-voltage flavour of each flop, since synthesis and the
# floorplan's repair give flops of any flavour, and each must join a chain
export LMR_SCAN_MASTERS = $(foreach vt,R L SL,$(foreach size,1 2 3,DFFHQNx$(size)_ASAP7_75t_$(vt):SDFHx$(size)_ASAP7_75t_$(vt) \
  DFFLQNx$(size)_ASAP7_75t_$(vt):SDFLx$(size)_ASAP7_75t_$(vt)))
# The PHY capture registers take the falling edge and lead their chains
export LMR_SCAN_LEAD = SDFL*
export LMR_SCAN_EXCLUDE = *.meta*
export LMR_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
# Input ports that reach logic directly after the stitch get a buffer. The
# clock ports keep the tree's own buffers; scan_clk, which meets the two
# clock multiplexers at the roots, gets one too, which keeps their inputs
# within the clock-path transition limit. Its buffer is a BUFx8: it drives the
# scan clock drivers (BUFx16f) and the word clock multiplexer's scan input
# 38 um away, and a BUFx2 there read 109.6 to 110.6 ps in mode shift at SS
# against the 80 ps limit
export LMR_PORT_BUFFER = BUFx2_ASAP7_75t_R
export LMR_PORT_BUFFER_MASTERS = scan_clk:BUFx8_ASAP7_75t_R
export LMR_PORT_BUFFER_SKIP = wclk core_clk

# Spare cells: the kinds and reach of the specification's section "Spare
# cells", in the flops' flavour, with a tie cell on every input. A cluster
# goes in each tile of about 18 um that holds a register, in tiles of about
# 14 um over the core-clock logic (deskew, remap, drain and the elastic
# buffer's read side), and beside any register that the tiles leave farther
# than the reach along x plus y
export LMR_SPARE_FLAVOUR = _ASAP7_75t_R
export LMR_SPARE_CELLS = nand2:NAND2x1:2 nor2:NOR2x1:3 aoi21:AOI21x1:1 oai21:OAI21x1:1 \
  inv:INVx1:3 buf2:BUFx2:1 buf4:BUFx4:1 ao22:AO22x1:2 xor2:XOR2xp5:1 sdfh:SDFHx1:2 tiehi:TIEHIx1:1
export LMR_SPARE_TIE = tielo:TIELOx1
export LMR_SPARE_ROWS = 3
export LMR_SPARE_PITCH = 18
export LMR_SPARE_DENSE_CELLS = u_deskew.* u_remap.* u_drain.* u_elastic_buffer.read_*
export LMR_SPARE_DENSE_PITCH = 14
export LMR_SPARE_REACH = 15

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100

# Clock tree: the tree is built against the M5 wire, and timing repair
# follows in the hook once the port budgets have been re-read
export PRE_CTS_TCL = $(LMR_MOD_DIR)/cts.tcl
export POST_CTS_TCL = $(LMR_MOD_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Keep the port buffers, which sign-off asks for on every port
export SKIP_BUFFER_REMOVAL = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export LMR_CTS_MAX_SKEW = 50
# The scan clock's nets to the clock multiplexers' copies are split where
# their inputs span more than this (half-perimeter, um). At 80 um the core
# clock multiplexer's scan input read 80.7 ps at SS, over the 80 ps limit
export LMR_SCAN_CLOCK_SPAN = 60
export HOLD_SLACK_MARGIN = 12
export LMR_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# Setup margin for the half-period paths from the falling-edge capture
export SETUP_SLACK_MARGIN = 15
export LMR_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# Routing, with a repair on extracted wires after it
export PRE_GLOBAL_ROUTE_TCL = $(LMR_MOD_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(LMR_MOD_DIR)/detail_route_post.tcl
export LMR_RCX_RULES = $(RCX_RULES)
export ROUTING_LAYER_ADJUSTMENT = 0.2

# Reports
export SKIP_REPORT_METRICS = 1

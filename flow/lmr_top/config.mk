# lmr_top flow settings

export DESIGN_NAME = lmr_top
export PLATFORM = asap7
export TOP_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(TOP_DIR)/flow/lmr_top

# Synthesis
# The netlist comes from the project's own synthesis step, with the partition as a hardened macro.
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_DIR)/constraints/lmr_top_func.sdc
export TOP_SDC_FUNC = $(TOP_DIR)/constraints/lmr_top_func.sdc
export TOP_SDC_SHIFT = $(TOP_DIR)/constraints/lmr_top_shift.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Macros: the partition and the SRAMs
SRAM_MASTERS = fakeram_256x128 fakeram7_256x34
export ADDITIONAL_LEFS = $(MOD_LEF) $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LIBS = $(MOD_LIB_SLOW) $(SRAM_LIBS)
# The partition's own layout goes into the merged GDS; the SRAMs have none, and the
# platform leaves their cells empty
export ADDITIONAL_GDS = $(MOD_GDS)

# Corners
# Setup and hold are repaired at the slow and the fast corner together. The SRAMs have a
# typical view only, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MOD_LIB_SLOW) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MOD_LIB_FAST) $(SRAM_LIBS)

# Floorplan
# The die is sized in the floorplan hook from the partition's outline. The macros are placed
# by script, and their halos are the rows cut by the tap cell step, so the macro placer adds
# no soft blockages of its own.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pin_place.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell_post.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Scan: flops swapped after the floorplan, synchronizer first stages left plain
export POST_FLOORPLAN_TCL = $(LMR_COMMON_DIR)/scan_swap.tcl
export LMR_SCAN_ENABLE = scan_en
export LMR_SCAN_IN = scan_in
export LMR_SCAN_OUT = scan_out
export LMR_SCAN_MASTERS = $(foreach vt,R L SL,$(foreach size,1 2 3,DFFHQNx$(size)_ASAP7_75t_$(vt):SDFHx$(size)_ASAP7_75t_$(vt)))
export LMR_SCAN_EXCLUDE = *.meta*
export LMR_SCAN_CHAINS ?= core_clk:7 ring_clk:1
export LMR_SCAN_FIRST = 32

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export DONT_BUFFER_PORTS = 1

# Spare cells: the kinds and reach of the specification's section "Spare cells", in the flops'
# flavour, with a tie cell on every input. A cluster goes in each tile of about 55 um that holds
# a register, near the middle of the tile's registers, in tiles of about 40 um over the west
# region (scheduler, repair, ring and sideband control), and beside any register that the tiles
# leave farther than the reach along x plus y
export LMR_SPARE_FLAVOUR = _ASAP7_75t_R
export LMR_SPARE_CELLS = nand2:NAND2x1:2 nor2:NOR2x1:3 aoi21:AOI21x1:1 oai21:OAI21x1:1 \
  inv:INVx1:3 buf2:BUFx2:1 buf4:BUFx4:1 ao22:AO22x1:2 xor2:XOR2xp5:1 sdfh:SDFHx1:2 tiehi:TIEHIx1:1
export LMR_SPARE_TIE = tielo:TIELOx1
export LMR_SPARE_ROWS = 3
export LMR_SPARE_PITCH = 55
export LMR_SPARE_DENSE_REGION = west
export LMR_SPARE_DENSE_PITCH = 40
export LMR_SPARE_REACH = 30
# Keep the clusters 6 um off the SRAMs: the rows along an SRAM's pin edge carry its engine's
# last gates and the hold buffers of its inputs. Clusters there (T29) left three hold buffers in
# series on u_engine1's write data into u_count1 and the path at +10.1 ps at SS. The partitions
# get no such margin, so that the channels and the rows below them can take a cluster: global
# placement can leave a register over a partition, 83 um from the nearest row above it
export LMR_SPARE_MACRO_HALO = 6
export LMR_SPARE_HALO_MASTERS = fakeram*

# Clock tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# At 150 um three tree nets passed the 80 ps clock-path transition limit at the slow corner, and
# at 100 um a count gate's net of six buffers over 140 um still read 83 ps
export CTS_BUF_DISTANCE ?= 80
export CTS_CLUSTER_SIZE ?= 20
export CTS_CLUSTER_DIAMETER ?= 40
# Tree buffers of x12 and up: with BUFx8 among them the deepest branches (a count gate's
# registers across all four engines) arrived at 615 ps at SS (T35b), over the 600 ps insertion limit,
# stages of 50 to 58 ps where the BUFx8 drove a leaf cluster or a long wire; without it, 540 ps (T35e)
export CTS_BUF_LIST ?= BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export TOP_CTS_ROOT_BUFFER ?= BUFx24_ASAP7_75t_R
# The tree builder spends the skew bound on timing. At 50 ps it hung the flit and schedule gates
# straight on the delay buffers and clocked the flit output registers 30 ps ahead of the rest, the
# top's earliest 478 ps against the partitions' 555 to 575 ps at SS (T26). At 20 ps it puts a
# balanced root ahead of every gate, and the top's registers arrive from 503 ps (T27)
export LMR_CTS_MAX_SKEW ?= 20
# Buffers between the core clock multiplexer and the top's own tree, which bring the top's
# registers towards the window of the partitions' registers behind their H-tree. With the x12
# and x16 tree the top's registers arrive at 484 to 540 ps at SS with none and 500 to 555 ps
# with one, against the partitions' 553 to 567 ps (T35h)
export TOP_CORE_DELAY_BUFFERS ?= 1
# Buffers ahead of the partitions' scan clock H-tree, for the hold of the paths from the
# partitions into the top's registers in mode shift. The shift hold repair leaves those D pins
# alone, since buffers there cost the same paths' setup in mode func. With two, the top rebuilt
# for release 2.0 read +0.1 ps of hold at BC, u_mod0/dsk_phase[1] to the status slice (T28);
# with three, +15.7 ps, and +5.4 ps once the partition carried its spare cells, whose shift
# view at BC gives 5 ps less clock-to-output (T29); with four, one buffer more of about 10 ps
export TOP_SCAN_DELAY_BUFFERS ?= 4

# Repair
export HOLD_SLACK_MARGIN = 10
# Setup margin for the repair after the tree, as for the repair on extracted wires below
export SETUP_SLACK_MARGIN = 30
export TNS_END_PERCENT = 100

# Routing
# Timing is repaired after the tree and again on extracted wires after detailed routing. The
# repair on global routes is left out: its estimates asked for about 7,000 hold buffers at the
# flit outputs that extraction then showed to be surplus.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_post.tcl
# The repair on extracted wires keeps a wider hold margin: a fresh extraction of its result
# read hold about 20 ps worse than the repair's own last round
export LMR_HOLD_MARGIN = 30
# and a setup margin. The sign-off's extraction reads the long wires between the central logic
# and the partitions 6 to 8% higher in capacitance than the router's extraction (T24: nets of the
# path u_link.offset_q[3][5] to u_mod3/dsk_offset[5], 7.6 against 8.2 fF and 25.6 against 27.1 fF),
# and read that path 31 ps slower, -0.6 ps, where the repair had left it at +30.6 ps. Both repairs
# keep 30 ps (T26)
export LMR_SETUP_MARGIN = 30
# Hold buffers on paths under that margin are taken back where every hold path through them keeps
# the hold margin and this much more, for the routes that change with them
export TOP_HOLD_SURPLUS_GUARD = 15
# The limit repair on extracted wires aims 10% under the transition limits:
# at the limit itself two data pins ended 2% over it on the sign-off's wires
export LMR_ROUTE_SLEW_MARGIN = 10
export LMR_RCX_RULES = $(RCX_RULES)

# Reports
export SKIP_REPORT_METRICS = 1

project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(project_root)/rtl

export DESIGN_NAME = sjf_top
export DESIGN_NICKNAME = sjf_top
export PLATFORM = asap7

# sources
# The slice comes from its abstract's Liberty, so its RTL stays out.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/sjf_pkg.sv \
  $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
  $(sort $(wildcard $(RTL_DIR)/top/*.sv))
export SDC_FILE = $(project_root)/constraints/sjf_top.func.sdc
# The stage scripts lose SDC_FILE after synthesis, and the tree's hook reads the constraints again.
export FLOW_SDC = $(SDC_FILE)
export PROJECT_FLOW = $(project_root)/flow
export SJF_SCAN_FREE = 1
# the flow's fanout limit (constraints/sjf_top.func.sdc)
export SJF_MAX_FANOUT = 64
# the inputs' extra hold in place and route (constraints/sjf_top.func.sdc), from the command line
export SJF_INPUT_HOLD_MARGIN

# slice views and memories
SLICE_VIEWS ?= $(project_root)/build/slice/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(SLICE_VIEWS)/sjf_slice.lef
# The slice's memory wrappers are read with the common sources, so synthesis needs their
# macros' views.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(SLICE_VIEWS)/sjf_slice_slow.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*
# the routed slice's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(SLICE_VIEWS)/sjf_slice.gds

# corners
# The flow passes the slices' budget views as SLICE_TIMING for place and route, and the real
# views for the top's own timing views.
SLICE_TIMING ?= $(SLICE_VIEWS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
  $(SLICE_TIMING)/sjf_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
  $(SLICE_TIMING)/sjf_slice_fast.lib
# typical, for the third timing view only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
  $(SLICE_TIMING)/sjf_slice_typ.lib

# With SLICE_EARLY_TIMING set, the stages read the slices' early views for hold after the layer
# parasitics (the hook's only place after the design is loaded): flow/scripts/early_views.tcl.
export LAYER_PARASITICS_FILE = $(project_root)/flow/scripts/early_views.tcl
export SLICE_EARLY_TIMING

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 833

# floorplan
# The spine is 43.308 um wide, 18.9 um (seven M5 strap pitches) narrower than before, so the M5
# straps keep their places against the spine's edges. Global routing needs the room beside the
# banks: at 40.608 um it overflowed on M5 just south of them (run spine-1). The core is 338.148 um
# (6,262 sites) by 298.89 um (1,107 rows).
export DIE_AREA = 0 0 340.308 301.05
export CORE_AREA = 1.08 1.08 339.228 299.97
export MACRO_PLACEMENT_TCL = $(project_root)/flow/scripts/floorplan_top.tcl
export POST_FLOORPLAN_TCL = $(project_root)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(project_root)/flow/scripts/pdn_top.tcl

# placement
# The slices' 36 chains pass straight through, chains 36 to 62 hold the top's core clock flops
# and chain 63 its ring clock flops.
export SCAN_CHAINS = clk:36-62 ring_clk:63
export SCAN_BLOCK_CHAINS = $(SLICE_VIEWS)/scan_chains.txt
export POST_GLOBAL_PLACE_TCL = $(project_root)/flow/scripts/global_place_hook.tcl
# spare groups after the stitch (flow/scripts/spares.tcl, doc/plan.rst)
export SPARE_PITCH = 24
export SPARE_DENSE_PER_UM2 = 1.0
export SPARE_DENSE_GROUPS = 2
export POST_DETAIL_PLACE_TCL = $(project_root)/flow/scripts/connect_supplies.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global placement of the 43.308 um spine diverges at some settings (GPL-0305), and which ones
# moves with every change of the netlist or the slices' views: 0.2 diverged on release 1.3's
# netlist (run spine-1), and on release 1.4's 0.21 diverged and 0.20 placed (run capture-1).
export PLACE_DENSITY_LB_ADDON = 0.20
# Every top run so far ended the placer's routability mode with 'could not reach target' and went
# back to its least congested snapshot: its estimate put 36% of the tiles over capacity, while the
# global router then found no overflow and used at most 43% of any layer (M3, trial t2 of run
# capture-1). The runs that diverged were those where that mode had inflated the cells most (8 to
# 9% against 5.3% in t2 and 1.1% in release-8), so the top places without it.
export GPL_ROUTABILITY_DRIVEN = 0
# The top's 8,000 shift links each take a hold buffer at a 20 ps margin, which runs the
# repair out of buffers, so the top keeps 10 ps.
export HOLD_SLACK_MARGIN = 10
# Repair leaves a quarter of each slew limit in hand, since routing took a 107-load net of the
# first pass 5% over the fast corner's limit, and a tenth of each capacitance limit.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10
export TNS_END_PERCENT = 100

# clock tree
# The hook builds the trunk, and the tree builder works from the trunk's end. Timing repair
# waits for the port budgets to be read again against the built tree.
export PRE_CTS_TCL = $(project_root)/flow/scripts/clock_top.tcl
# Three buffers at the trunk's end, after the slices' branches, delay the top's registers by
# about 44 ps at the slow corner against release-6's one (trial t5, at the tree stage), so that
# the slices' latest flops, 84 ps after their mean, stay within 100 ps of the top's earliest,
# about 15 ps before the top's mean (flow/scripts/clock_top.tcl).
export CLOCK_TRUNK_DELAY_STOPS = 3
export POST_CTS_TCL = $(project_root)/flow/scripts/clock_repair.tcl
# timing repair after the tree and at global routing without buffer removal
# (flow/scripts/keep_buffers.tcl)
export REPAIR_KEEP_BUFFERS = 1
export PRE_GLOBAL_ROUTE_TCL = $(project_root)/flow/scripts/keep_buffers.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Gates whose registers land over 80 ps after the free registers are hung higher on the tree,
# and port registers more than 30 ps from the mean move to an earlier or a later buffer, against
# sign-off's 41.7 ps. At 40 ps the hook moved the receivers' 64 gates, which land 40 to 69 ps
# late, three rounds running and left them 40 to 75 ps late, since a shared buffer from a higher
# net has the wire to every gate of its leaf (trial t5).
export GATE_SKEW_TARGET = 80
# Gates of 48 registers or fewer (the receivers' entries, 42, and the memory test controller's,
# 28) drive them directly, without a subtree.
export CLOCK_GATE_DIRECT_LIMIT = 48
export PORT_SKEW_TARGET = 30
# A register further than this from its leaf buffer moves to a nearer leaf: in run release-1 one
# receiver register hung 89 um from its leaf and its clock slew reached 85 ps.
export FAR_SINK_LIMIT = 40
# and a register with no leaf within that distance gets a buffer of its own (flow/scripts/far_sinks.tcl)
export FAR_SINK_BUFFER = BUFx12f_ASAP7_75t_SL
# Setup repair keeps 10 ps in hand for the loss from routing.
export SETUP_SLACK_MARGIN = 10

# final report
# The platform gives M8 and M9 no resistance, which stops the power grid analysis.
export PRE_FINAL_REPORT_TCL = $(project_root)/flow/scripts/upper_layers.tcl

# ECO repair on the routed database, in two rounds (flow/flow.mk, top-eco): buffering with the
# changed nets routed again and every other wire kept, then threshold swaps alone
# (ECO_BUFFERING = 0). ECO_ROUTE_ALL = 1 routes every net again in the first round (run eco-1).
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5

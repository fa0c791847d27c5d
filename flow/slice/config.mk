project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(project_root)/rtl

export DESIGN_NAME = sjf_slice
export DESIGN_NICKNAME = sjf_slice
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/sjf_pkg.sv \
  $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
  $(sort $(wildcard $(RTL_DIR)/slice/*.sv))
export SDC_FILE = $(project_root)/constraints/sjf_slice.func.sdc
# The stage scripts lose SDC_FILE after synthesis, and the tree's hook reads the constraints again.
export FLOW_SDC = $(SDC_FILE)
export PROJECT_FLOW = $(project_root)/flow
export SJF_SCAN_FREE = 1

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical, for the third timing view only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 833

# floorplan
# The frozen outline: a core of 145.26 um square, 2,690 sites by 538 rows, for 54% of cells and
# memories once routed.
export DIE_AREA = 0 0 147.42 147.42
export CORE_AREA = 1.08 1.08 146.34 146.34
export MACRO_PLACEMENT_TCL = $(project_root)/flow/scripts/floorplan_slice.tcl
export POST_FLOORPLAN_TCL = $(project_root)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(project_root)/flow/scripts/pdn_slice.tcl

# placement
# Chains 0 to 7 hold the core clock's flops and chain 8 the ring clock's.
export SCAN_CHAINS = clk:0-7 ring_clk:8
export POST_GLOBAL_PLACE_TCL = $(project_root)/flow/scripts/global_place_hook.tcl
# spare groups after the stitch (flow/scripts/spares.tcl, doc/plan.rst)
export SPARE_PITCH = 24
export SPARE_DENSE_PER_UM2 = 1.0
export SPARE_DENSE_GROUPS = 2
export POST_DETAIL_PLACE_TCL = $(project_root)/flow/scripts/connect_supplies.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# The logic is spread over the whole band below the memories, since at a density of 0.39 it
# packed against the west edge and the supply drop peaked there.
export PLACE_DENSITY_LB_ADDON = 0.07
export HOLD_SLACK_MARGIN = 20
# Repair leaves a tenth of each slew and capacitance limit in hand, since the fast corner's
# limits are tighter and nothing repairs after routing.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 0

# clock tree
# Timing repair after the tree waits for the port budgets to be read again against the built
# tree, so the stock repair is skipped and the hook repairs.
export PRE_CTS_TCL = $(project_root)/flow/scripts/clock_slice.tcl
export POST_CTS_TCL = $(project_root)/flow/scripts/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Port registers more than 20 ps from the mean clock arrival move to an earlier or a later
# buffer, against sign-off's 41.7 ps. A chain's first flop 35 ps late at the fast corner
# needed more hold delay behind scan_in than its setup budget left.
export PORT_SKEW_TARGET = 20
# A register further than this from its leaf buffer moves to a nearer leaf: the slice's furthest
# was 26.6 um in run release-1, so none moves here.
export FAR_SINK_LIMIT = 40
# Setup repair keeps 15 ps in hand for the loss from routing.
export SETUP_SLACK_MARGIN = 15

# ECO repair on the routed database
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_MARGIN_LAST = 2
# A buffer after an input port for hold stays if the timer leaves the endpoint this much setup.
# The first flop of chain 0 is clocked about 45 ps after the mean at FF, and on the first
# release-2 build one more buffer behind scan_in[0] left it 4.1 ps of setup at SS against the
# 5 ps of the general margin.
export ECO_PORT_SETUP_MARGIN = 2

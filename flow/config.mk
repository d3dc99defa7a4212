export DESIGN_NAME = frangipani_drx
export DESIGN_NICKNAME = frangipani_drx
export PLATFORM = ihp-sg13g2

export FLOW_SOURCE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_SOURCE)/..)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SOURCE)/outline.tcl
# the outline is frozen at 62% of the cell area of the 124,348-cell netlist,
# so later netlists start from the same die
export FLOORPLAN_UTILIZATION = 0.62
export FLOORPLAN_CELL_AREA = 1754238
export FLOORPLAN_ASPECT = 0.5
export FLOORPLAN_MARGIN = 10
export MAKE_TRACKS = $(FLOW_SOURCE)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)/scan_swap.tcl
export SCAN_CHAINS = 8

# macros and pins
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE)/macros.tcl
export MACRO_HALO = 40
export MACRO_PLACE_HALO = 40 40
export BUFFER_CHANNEL = 40
export MACRO_BAND_F = 600
# routing gap beside the transform banks, toward the east edge and toward the
# channel pair, three gcells of global routing
export MACRO_GAP_F = 21.6
export MACRO_BAND_C = 200
export POST_MACRO_PLACE_TCL = $(FLOW_SOURCE)/pins.tcl
export TAPCELL_TCL = $(FLOW_SOURCE)/rows.tcl

# power grid
export PDN_TCL = $(FLOW_SOURCE)/pdn.tcl
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_PITCH = 50.0
export PDN_STRAP_OFFSET = 12.5
export PDN_MACRO_WIDTH = 2.0
export PDN_MACRO_PITCH = 20.0
export PDN_MACRO_OFFSET = 5.0

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(FLOW_SOURCE)/route_layers.tcl

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export NUM_CORES = 8
export OR_SEED = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SOURCE)/bank_registers.tcl
export BANK_STRIP_FILL = 0.5
# unit centres in um where global placement starts, those of r32-h
export PLACE_ANCHORS = u_resamp 762 692 u_sync 514 1187 u_fft 2341 1232 u_pilot 2045 435 gen_ici[0] 2840 810 u_out 3100 130
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE)/global_place_hooks.tcl
# spare cells, one in a hundred, spread by the logic in each 200 um tile
export SPARE_FRACTION = 0.01
export SPARE_TILE = 200

# clock tree
export CTS_CLUSTER_SIZE = 8
# the tree builder trades skew for slack unless the skew is bounded
export CTS_MAX_SKEW = 0.25
# left to itself, the tree builder now keeps to buffers so that every way to
# a register has like cells, which made the tree 26% slower (CTS-0946) and
# 0.5 ns later than release 1.2's at placement; with the inverters and
# buffers of release 1.2's tree it is built as that one was
export CTS_CELLS = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW) -buf_list {$(CTS_CELLS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SOURCE)/cts_repair.tcl
# the flow drops SDC_FILE before the hook after the tree runs, so the
# constraints reach it under a name of their own
export CONSTRAINTS_SDC = $(PROJECT_ROOT)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/shift.sdc

# timing repair
export HOLD_SLACK_MARGIN = 0.03
export BANK_HOLD_MARGIN = 0.0
export SETUP_SLACK_MARGIN = 0.0

# global routing
# placement keeps the larger reserve of route_layers.tcl for its estimate
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/grt_layers.tcl
export GRT_ADJUST_METAL2 = 0.30
export GRT_ADJUST_METAL3 = 0.0
export GRT_ADJUST_METAL4 = 0.05
export GRT_ADJUST_METAL5 = 0.0
export GRT_ADJUST_TOPMETAL1 = 0.0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose

# routing and finish
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# no decap cells, which break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# metal fill, added last on the routed layout
export METAL_FILL_RULES = $(FLOW_SOURCE)/fill.json

# repair on the routed layout
export POST_DENSITY_FILL_TCL = $(FLOW_SOURCE)/eco.tcl
# the routed repair reads the extraction that sign-off reads, so its margin
# only has to cover the rerouting of the repaired nets
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.02
# percent of area that the last setup repair pays for 1% of the period
export ECO_AREA_PER_PERIOD = 10
export ECO_LIMIT_MARGIN = 10
# the finishing stages are not given FILL_CELLS
export ECO_FILL_CELLS = $(FILL_CELLS)
# mean register arrival of each clock at the slow and fast corner, release
# 1.2's figures, to which the SoC's clock trees are balanced
export CLOCK_TARGETS = clk_core 1.975 0.883 clk_fabric 1.904 0.890
export CLOCK_TRIM_TOLERANCE = 0.004
# trims after the first, each on the routed nets of the one before
export CLOCK_TRIM_ROUNDS = 3
# branching levels of the tree that the trim sizes, below any chain of
# single cells, and at most so many cells, whose sizes move the mean in
# smaller steps; each cell costs two timed trials in every move (eight
# levels, 54 buffers, did not finish one round in an hour)
export CLOCK_TRIM_LEVELS = 5
export CLOCK_TRIM_CELLS = 32

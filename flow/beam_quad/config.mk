# Beam-quad partition

export DESIGN_NAME = beam_quad
export PLATFORM    = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR  = $(PROJECT_ROOT)/flow/beam_quad
COMMON_DIR = $(PROJECT_ROOT)/flow/common
SRAM_VIEW_DIR = $(PROJECT_ROOT)/build/flow/sram_views
SRAMS      = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Sources and constraints
# The partition's own files come from its sign-off design list, so that a change
# in the top's RTL does not send the partition back to synthesis.
# BEAM_QUAD_VERILOG can name other sources on the command line.
BEAM_QUAD_VERILOG ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/designs/beam_quad.json))
export VERILOG_FILES = $(BEAM_QUAD_VERILOG)
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export SDC_FILE      = $(CONSTRAINTS_DIR)/beam_quad_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Macros and corners
# The SRAM Liberty files are the copies that flow.mk writes.
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach m,$(SRAMS),$(SRAM_VIEW_DIR)/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach m,$(SRAMS),$(SRAM_VIEW_DIR)/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach m,$(SRAMS),$(SRAM_VIEW_DIR)/$(m)_typ_1p20V_25C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)

# Synthesis
# Every flop must have a scan twin with reset, so only sg13g2_dfrbpq_1 is mapped
# and later swapped for sg13g2_sdfrbpq_1.
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                         sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Outline from the first synthesis: 874,700 um2 of cells with scan flops and
# SRAMs fill 54% of a 1,339.2 x 1,209.6 um core, in the plan's aspect ratio.
# Both sizes stay on the site and row grid, so that mirrored copies align.
export DIE_AREA  = 0 0 1348.8 1217.16
export CORE_AREA = 4.8 3.78 1344.0 1213.38
export MAKE_TRACKS   = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/sram_interface.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/sram_registers.tcl
export SCAN_CHAINS = 8
export SCAN_CLOCK_PORT = clk
export SCAN_SYNC_FIRST_STAGE = *.stage1*
export PLACE_DENSITY = 0.55
# Repair to 80% of each capacitance limit, so that the extracted load of an
# SRAM output (0.064 pF at most) stays under it too.
export CAP_MARGIN = 20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The Liberty fanout limit of 8 binds the tree's leaves too. Timing repair
# waits for the SDC to be read again with the tree built.
export CTS_CLUSTER_SIZE = 8
# At 100 um the register tree took 9 to 10 buffers to its registers and the
# gated branches up to 6 below their gates, and run H's tree reached 2.34 ns.
# At 200 um the compact gated trees get no buffer at their branch points, so
# post_cts.tcl splits clock nets over the fanout limit.
export CTS_BUF_DISTANCE = 200
# The tree builder puts the clock gates on its macro tree and sizes that
# tree's clusters to the whole partition unless bounded (1,569 um on run H).
# CTS_ARGS replaces the flow's own flags, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -macro_clustering_size 4 -macro_clustering_max_diameter $(CTS_BUF_DISTANCE)
# The SRAM clock pins stay off the macro tree and join register leaves after
# the tree (pre_cts.tcl, post_cts.tcl).
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# A register more than 200 um from its clock net's driver gets a buffer near
# it, shared with the net's other far registers within 150 um
# (clock_long_leaves.tcl).
export CLOCK_LEAF_REACH_UM = 200
export CLOCK_LEAF_GROUP_UM = 150
export CLOCK_LEAF_CELL = sg13g2_buf_8
export LEVEL_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03

# Global route
# Every input port gets a diode before routing, because the parent reads an
# abstract without antenna values. The hook also sets the routing capacity.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
# The upper channel's mouth is the partition's narrowest passage. With the
# stock 30 rounds, two overflows were left there, and each round still removed some.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Fill
# Plain fill only, since the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Runs
export NUM_CORES = 8

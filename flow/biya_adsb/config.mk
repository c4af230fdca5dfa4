# Biya-ADSB top level

export DESIGN_NAME = biya_adsb
export PLATFORM    = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR  = $(PROJECT_ROOT)/flow/biya_adsb
COMMON_DIR = $(PROJECT_ROOT)/flow/common
SRAM       = RM_IHPSG13_1P_256x64_c2_bm_bist

# Partition views
# The flow reads copies of the partition's abstract and Liberty views, which
# make top-views writes into the top's own build folder, because the partition's
# rebuilds delete its files. A missing view stops the flow.
QUAD_VIEW_DIR  = $(PROJECT_ROOT)/build/flow/biya_adsb/views
QUAD_LEF       = $(QUAD_VIEW_DIR)/beam_quad.lef
QUAD_SLOW_LIB  = $(QUAD_VIEW_DIR)/beam_quad_slow.lib
QUAD_FAST_LIB  = $(QUAD_VIEW_DIR)/beam_quad_fast.lib
$(foreach view,$(QUAD_LEF) $(QUAD_SLOW_LIB) $(QUAD_FAST_LIB),\
    $(if $(wildcard $(view)),,$(error Partition view $(view) missing: run make top-views)))

# Sources and constraints
# The partition is a black box here and is read from its views.
export VERILOG_FILES = $(wildcard $(PROJECT_ROOT)/rtl/*.v)
export SYNTH_BLACKBOXES = beam_quad
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/biya_adsb_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Macros and corners
# The SRAM Liberty files are the corrected copies that flow/flow.mk writes.
SRAM_VIEW_DIR = $(PROJECT_ROOT)/build/flow/sram_views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(QUAD_LEF)
# The partition's GDS is merged from the copy that make top-views takes.
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(SRAM).gds $(QUAD_VIEW_DIR)/beam_quad.gds
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_VIEW_DIR)/$(SRAM)_slow_1p08V_125C.lib $(QUAD_SLOW_LIB)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_VIEW_DIR)/$(SRAM)_fast_1p32V_m55C.lib $(QUAD_FAST_LIB)
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(SRAM_VIEW_DIR)/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)

# Synthesis
# Only sg13g2_dfrbpq_1 is mapped, so that every flop has a scan twin with reset.
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                         sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2
# Keep the top's units and the hub's pass engine as modules, so that their
# cells can be found by name for the fences, and flatten everything else.
# OpenSTA can't read the signed ports of complex_multiplier as a module of its own.
export SYNTH_HIERARCHICAL = 1
export SYNTH_KEEP_MODULES = hub scheduler sample_pipeline message_queue ahb_slave register_block \
                            chip_combiner signature_estimate pass_sequencer
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export ABC_AREA           = 1
# Any SYNTH_OPERATIONS_ARGS replaces the flow's Kogge-Stone carry map, so the
# adders take Yosys's own Brent-Kung carry logic, about 1,000 cells smaller
# over the top and a few gate levels deeper. -booth maps the one remaining
# multiplier (the row of A's first sample) by its own method.
export SYNTH_OPERATIONS_ARGS = -booth
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Two partition rows of 1,217.16 um, margins of 60.48 um and the band set the
# height, and the width is 1.4 times that. The band is sized by the nets that
# must run along it east of the partitions' pin groups (about 1,050 between
# the window lanes, the pass engine and the east region) at 70% of the
# Metal3 and Metal5 tracks that the layer adjustments leave (3.21 a um),
# which gives 468.72 um. The keep-out takes a twelfth of the die, and the
# west and east margins of 98.88 um hold the ring rails.
export DIE_AREA  = 0 0 4233.6 3024
export CORE_AREA = 98.88 60.48 4134.72 2963.52
export MAKE_TRACKS   = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
# Signals stay below TopMetal2, which the grid keeps for its straps, ring and
# taps. The kit wants 5 um beside a TopMetal2 line wider than the router's
# rules know, and the seventh run's TopMetal2 signal wires stood 4.4 um from
# the straps near the band's centre (42 TM2.bR errors).
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_finish.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch_top.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_finish.tcl
# The hook buffers the ports itself, so the flow's own port buffering is off.
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/port_buffers.tcl
export DONT_BUFFER_PORTS = 1
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/fence_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
# Repeaters that the resizer puts over a partition are more than 100 rows from
# a legal row, so the legalizer may move cells further than it would.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
# The rows hold about three times the top's cells, so a target below the
# stock 0.70 spreads the hub and the scheduler to ease Metal2 and Metal3
# around them without pulling them apart.
export PLACE_DENSITY = 0.55
# Timing-driven global placement needs the nets and port buffers that
# port_buffers.tcl holds until it ends (RSZ-2008 otherwise).
export GPL_TIMING_DRIVEN = 1
# The placer's resizing stays virtual. Buffers that it keeps join no fence,
# so the placer pushed them out of their unit's fence (a product_imag[19]
# input buffer of the combiner 460 um east of its register, 700 um from its
# driver), and repair_design buffers after global placement instead.
export GPL_KEEP_OVERFLOW = 0
# Routability-driven placement is off too. At this density the free cells need
# about 90% of the top level's free rows, most of them in the band, so the
# cells that the placer inflated for congestion (5.8% at the top level) had no
# rows to go to, and it diverged (GPL-0307) after it had reached an overflow of
# 0.11 without them.
export GPL_ROUTABILITY_DRIVEN = 0
# The step bound stays below the stock 1.05, at which an earlier floorplan
# oscillated and stopped at iteration 310 (GPL-0307). 1.05 has not been tried
# since the queue strip and the fenced port buffers.
export MAX_PLACE_STEP_COEF = 1.01

# Clock tree
# The Liberty fanout limit of 8 binds the tree's leaves too. Timing repair
# waits for the SDC to be read again with the tree built.
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
# At 100 um the register tree took 18 to 19 levels and reached the top's
# registers about 5.5 ns after the clock pin, against 2.9 ns at the
# partitions' clock pins.
export CTS_BUF_DISTANCE = 200
# Clock nets route on Metal4 and above, and the tree is built and timed with
# Metal4's values. On the ninth run, on the lower layers, one long-wire buffer
# of the macro tree took 1.27 ns and the tree builder's latency balancing
# added 160 delay buffers, so that the hub's registers were clocked up to
# 5.35 ns after the pin.
export CLOCK_MIN_ROUTING_LAYER = Metal4
export CLOCK_WIRE_LAYER = Metal4
# A register more than 200 um from its clock net's driver gets a buffer near
# it, shared with the net's other far registers within 150 um
# (clock_long_leaves.tcl).
export CLOCK_LEAF_REACH_UM = 200
export CLOCK_LEAF_GROUP_UM = 150
export CLOCK_LEAF_CELL = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Slew and capacitance are repaired 30% inside the Liberty limits, since the
# ninth run's routed nets over 1 mm came out up to 45% over their estimates
# and 155 pins broke the slew limit at sign-off.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
# Repair after the tree aims 0.2 ns above the period. Even with the estimates
# scaled to sign-off's corner (post_cts.tcl), the routed nets over 200 um came
# out 5 to 30% longer than their estimates on the seventh run.
export SETUP_SLACK_MARGIN = 0.2

# Routing
# Global routing repairs design and timing again on its own routes. On the
# eighth run the repair after the tree ended at -0.24 ns by its estimate and
# the routed top read -1.36 ns, behind cells of the hub whose nets run up to
# 400 um across the band.
# Congestion is allowed through. The tenth run's route kept one overflow after
# 90 extra iterations, in the gcell at the signature SRAM's north-west corner
# on Metal5 (capacity 2, three repeater nets round the corner), which the
# detailed router resolves.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
# Diodes at the gates that the partitions drive, and Metal4 closed over the
# SRAMs.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
# Global route's repair of slew and capacitance takes a slew limit of 1.0 ns,
# so that one-size drivers of long wires get a buffer (pre_global_route.tcl).
export GRT_MAX_TRANSITION_NS = 1.0
# Metal3 and Metal5 carry the band's horizontal traffic between the hub's
# fenced lanes and the pass engine.
export TOP_LAYER_ADJUSTMENTS ?= Metal3 0.25 Metal5 0.05
# Antennas are left to the router's repair after detailed routing. The global
# router's own repair reroutes incrementally without -allow_congestion, and on
# the tenth run it went on dropping clock nets' rules for 40 minutes to clear
# the overflow at the signature SRAM's corner.
export SKIP_ANTENNA_REPAIR = 1
# Connect the supply pins of the cells that repair adds at global route. With
# the global router's antenna repair left out, nothing else connected them, and
# the tenth run's final report stopped on hold and repair buffers off VDD
# (PSM-0069, 35 of them listed).
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export POST_FILLCELL_TCL = $(LEVEL_DIR)/keepout_fill.tcl
export ECO_LEVEL_TCL = $(LEVEL_DIR)/eco_clock_fanout.tcl
# The routed top is repaired by sizing, stronger drivers and hold buffers
# only. Buffers that repair puts along a long net land over the partitions or
# the SRAMs, and legalization moved them up to 1.25 mm on the seventh run, so
# that 7,583 nets had to be routed again.
export ECO_REPAIR_DESIGN = 0
export ECO_SETUP_SKIP_BUFFERING = 1
# The drivers to strengthen are those over the Liberty limits themselves. At
# 80% of them the eighth run's ECO took 692 drivers, legalization then moved
# neighbours by 70 mm in all, and the incremental global route of the 5,359
# nets that it touched had not ended after 35 minutes. Design-wide limits of
# 2.5 ns and 0.3 pF still took 241 drivers on the eleventh run, since they
# also hold the partitions' input pins and the strongest buffers, and its
# global route of 5,069 nets was stopped after 37 minutes.
export ECO_DRIVER_LIMITS = liberty
# Hold is repaired to 0.05 ns. At 0.12 ns the twelfth run's ECO found 1,886
# endpoints below the margin and added some 1,500 buffers, where 55 met hold;
# the flow already reads the SRAMs' data pins with 0.2 ns more uncertainty than
# sign-off.
export ECO_HOLD_MARGIN = 0.05
# The incremental route of the ECO's nets takes five rounds against
# congestion and leaves the rest to the detailed router. With the router's own
# bound the twelfth run's route of 1,476 nets ran 20 minutes unfinished,
# dropping the non-default rules of clock nets that it had not been asked to
# route.
export ECO_GRT_ARGS = -congestion_iterations 5 -allow_congestion -verbose
# A touched net whose incremental guides reach more than 10 routing cells
# beyond its pins' box gets guides from the box (flow/common/eco.tcl).
export ECO_DETOUR_CELLS = 10
# Setup misses that sizing leaves get later register clocks
export ECO_LEVEL_SETUP_TCL = $(LEVEL_DIR)/eco_late_clocks.tcl

# Runs
# Eight threads from the routed run on, where detailed routing of the top took
# about an hour on four.
export NUM_CORES = 8
# The metrics report hung in report_checks on the top, so it is off.
export SKIP_REPORT_METRICS = 1

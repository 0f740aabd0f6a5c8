PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
TOP_BUILD ?= $(PROJECT_ROOT)/build/castlebar_lpm
TILE_VIEWS ?= $(PROJECT_ROOT)/build/lpm_tile/views

export PLATFORM = asap7
export DESIGN_NAME = castlebar_lpm
export DESIGN_NICKNAME = castlebar_lpm

# synthesis
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/flow/castlebar_lpm/castlebar_lpm_flow.sdc
export TOP_SDC = $(SDC_FILE)
export LEVEL_SDC = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# macros
# The tile is the abstract of its own run, and the SRAMs are the platform's.
SRAM_VIEWS = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/fakeram_256x64.lef $(SRAM_VIEWS)/lef/fakeregfile_128x64.lef \
  $(TILE_VIEWS)/lpm_tile.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib $(SRAM_VIEWS)/lib/NLDM/fakeregfile_128x64.lib \
  $(TILE_VIEWS)/lpm_tile_slow.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/lpm_tile.gds
export GDS_ALLOW_EMPTY = fake.*

# corners
# Setup is repaired at the slow corner and hold at the fast one. The SRAMs
# have one typical view, which serves both corners under its wider derate.
export CORNERS = slow fast
SRAM_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib $(SRAM_VIEWS)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/lpm_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/lpm_tile_fast.lib

# floorplan
# The bumps stand at 50 um, and the die holds eight columns and four rows of
# them. Two rows of four tiles take its full height but for the spine, which
# holds the 42 um next-hop SRAMs. The core starts 1.08 um above the die's
# south edge, because the pin placer puts no pin on an edge that a macro
# touches. Scripts take the tile's size from its abstract.
export DIE_AREA = 0 0 400 200
export CORE_AREA = 0 1.08 400 200
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_geometry.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# The pins are placed once the grid is built, so the south pins on M7 keep
# off its straps. FOOTPRINT_TCL only checks the outline here, and marks the
# pins as the floorplan's own for the placement steps.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_post_pdn.tcl

# routing layers
# Signals stay on M1 to M7, and M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
# The spine's logic fills a small share of its rows, and clusters are kept a
# little looser than the tile's for repair and hold buffers.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
# The chains are reordered by clock leaf after the clock tree, and each
# synchronizer's second stage stays right behind its first.
export SCAN_PAIRED_FLOPS = *first_stage*
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_report.tcl

# The placement report, shared with the tile, writes to this folder.
export TILE_REPORTS = $(TOP_BUILD)/reports
export TOP_REPORTS = $(TOP_BUILD)/reports

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder spends up to a tenth of the period of skew on timing unless
# bounded, which put the tiles of column 1 up to 42 ps behind the top's
# registers at the slow corner, over the 40 ps allowed between the levels.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl

# Repairs aim 10 ps past setup and 5 ps past hold, for the difference between
# the estimated and the extracted wires.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# routing
# The kit has no antenna rules, and the global route is judged from its
# congestion table before detailed routing starts.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_report.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl

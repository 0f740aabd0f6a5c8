PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
TILE_BUILD ?= $(PROJECT_ROOT)/build/lpm_tile

export PLATFORM = asap7
export DESIGN_NAME = lpm_tile
export DESIGN_NICKNAME = lpm_tile

# libraries and constraints
# The netlist comes from the project's own synthesis at the slow corner, with
# every threshold voltage. The platform's barred cells are set again here,
# because the platform overwrites the list, and DFFHQx4 has no scan twin.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/lpm_tile_func.sdc
export TILE_SDC = $(SDC_FILE)

# floorplan
# The outline is 1.25 times as wide as tall. The core of 91.64 x 72.90 um
# (270 rows) holds 2,735 um2 of synthesized cells, 360 um2 more for the scan
# flops and about 10% growth from the clock tree and repair, at 52% after routing.
export DIE_AREA = 0 0 93.825 75.06
export CORE_AREA = 1.08 1.08 92.745 73.98
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/lpm_tile_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lpm_tile_post_floorplan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/lpm_tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/lpm_tile_place_report.tcl
export TILE_REPORTS = $(TILE_BUILD)/reports

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/lpm_tile_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/lpm_tile_post_cts.tcl

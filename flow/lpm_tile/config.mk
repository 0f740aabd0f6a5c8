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
export LEVEL_SDC = $(SDC_FILE)

# corners
# Setup is repaired at the slow corner and hold at the fast one, where sign-off
# judges them; one corner alone would leave fast-corner hold unrepaired.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# The outline is 1.25 times as wide as tall. The synthesized cells take
# 2,602 um2 and the scan flops 361 um2 more. With the scan chains reordered
# by clock leaf, the clock tree, repair and taps bring a routed tile of this
# netlist to 3,211 um2. At 52% that needs a core of 6,175 um2, 70.29 um tall,
# which rounds up to 261 rows. At 261 rows one global-route edge near the
# middle of the tile stayed a track over capacity, so the core has 262 rows.
# The die width is then snapped to the manufacturing grid.
export DIE_AREA = 0 0 91.125 72.9
export CORE_AREA = 1.08 1.08 90.045 71.82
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
# Hold inside the tile reads 4 to 6 ps worse in the flat timing of the slice,
# and the extracted wires of sign-off differ from the estimates by about as
# much, so repairs aim 10 ps past both checks.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/lpm_tile_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/lpm_tile_post_cts.tcl

# routing
# The tile has no antenna rules on this kit, and the global route is judged
# from its congestion table before detailed routing starts.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/lpm_tile_grt_report.tcl

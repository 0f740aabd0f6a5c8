D48_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(D48_ROOT)/build/castlebar_lpm_48
TILE_VIEWS ?= $(D48_ROOT)/build/lpm_tile_48/views
export SDC_FILE ?= $(D48_ROOT)/flow/castlebar_lpm_48/castlebar_lpm_flow.sdc
include $(D48_ROOT)/flow/castlebar_lpm/config.mk

# floorplan
# The die is 350 x 200 um, seven by four whole bump sites. The tile rows stand
# against the bump lattice rather than the die's edges, so that each tile holds
# a whole bump square of one rail and 10 um of a square of the other.
export DIE_AREA = 0 0 350 200
export CORE_AREA = 0 1.08 350 200
export TILE_ROWS = lattice
# The 50 um spine leaves 3.84 um of rows under each next-hop bank and 2 um over
# it, and the spine's M6 pairs nearest to the bank fall in its grid's 1.08 um
# halo. The grid builder then fed those rows through M5 straps run down the
# tile channels and M6 straps over the tiles' bands (first layout). The bank's
# grid keeps no halo above and below it, so those pairs stay.
export NEXT_HOP_GRID_HALO = 1.08 0 1.08 0
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/bar_cells.tcl

# clock tree
# The tiles' clock leaves take SLVT cells after the tree is built, so that the
# tiles' registers arrive within 30 ps of the top's.
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_tile_clock.tcl

# signal pins
# The pins are the derivative's own, from its committed table, and the place
# stage's hook puts them back after the placer has moved them.
export PIN_TABLE = $(PROJECT_ROOT)/flow/castlebar_lpm_48/pin_table.tsv
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_post_pdn_table.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_pins_table.tcl

# repair margins and barred cells
# The ECO stage reads these lines from this file alone. The stage times the
# routed top one corner and mode a session and stops on a negative figure.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ECO_STOP_ON_SLACK = 1

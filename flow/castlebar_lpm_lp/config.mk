LP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(LP_ROOT)/build/castlebar_lpm_lp
TILE_VIEWS ?= $(LP_ROOT)/build/lpm_tile_lp/views
export SDC_FILE ?= $(LP_ROOT)/flow/castlebar_lpm_lp/castlebar_lpm_flow.sdc
include $(LP_ROOT)/flow/castlebar_lpm/config.mk

# signal pins
# The pins are those of release 1.1's routed top, from the committed table, and
# the place stage's hook puts them back after the placer has moved them.
export PIN_TABLE = $(PROJECT_ROOT)/flow/castlebar_lpm_lp/pin_table.tsv
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_post_pdn_table.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_pins_table.tcl

# repair margins and barred cells, which the ECO stage reads from this file
# The stage times the routed top one corner and mode a session and stops on a
# negative figure, as the tile's does.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ECO_STOP_ON_SLACK = 1

GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(GRADE_ROOT)/build/castlebar_lpm_1250
TILE_VIEWS ?= $(GRADE_ROOT)/build/lpm_tile_1250/views
export SDC_FILE ?= $(GRADE_ROOT)/flow/castlebar_lpm_1250/castlebar_lpm_flow.sdc
include $(GRADE_ROOT)/flow/castlebar_lpm/config.mk

# signal pins
# The pins are those of release 1.1's routed top, from the committed table. The
# place stage places the pins again before global placement, so the table's
# hook runs once more there and puts them back.
export PIN_TABLE = $(PROJECT_ROOT)/flow/castlebar_lpm_1250/pin_table.tsv
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_post_pdn_table.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_pins_table.tcl

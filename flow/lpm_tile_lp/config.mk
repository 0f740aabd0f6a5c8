LP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_BUILD ?= $(LP_ROOT)/build/lpm_tile_lp
export SDC_FILE ?= $(LP_ROOT)/constraints/lpm_tile_lp_func.sdc
include $(LP_ROOT)/flow/lpm_tile/config.mk

# clock tree and repair
# The output budgets are read as sign-off reads them, in the hook after the
# tree and in the stage after routing, which stops on a negative figure of
# its one-corner sessions. The ECO stage reads its settings from this file.
export POST_CTS_TCL = $(FLOW_SCRIPTS)/lpm_tile_lp_post_cts.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ECO_SIGNOFF_BUDGETS = 1
export ECO_STOP_ON_SLACK = 1

LP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_BUILD ?= $(LP_ROOT)/build/lpm_tile_lp
export SDC_FILE ?= $(LP_ROOT)/constraints/lpm_tile_lp_func.sdc
include $(LP_ROOT)/flow/lpm_tile/config.mk

# floorplan
# The compare XORs take the kit's XOR2x1 after the scan swap, which saves
# internal energy in every lookup (run L05).
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lpm_tile_lp_post_floorplan.tcl

# clock tree and repair
# The leaves aim at a 60 ps slew at the registers rather than the libraries'
# 37.5 ps, so that each drives about twice the load, with fewer leaf buffers and
# less clock wire. The tree stays bounded to 40 ps of skew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 60 -max_skew 40
# The output budgets are read as sign-off reads them, in the hook after the
# tree and in the stage after routing, which stops on a negative figure of
# its one-corner sessions. The ECO stage reads its settings from this file.
export POST_CTS_TCL = $(FLOW_SCRIPTS)/lpm_tile_lp_post_cts.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# The platform bars the fractional-drive cells. Hold repair may use its delay
# cells (HB1xp67 to HB4xp67), which give a hold path its delay with fewer
# cells than the buffers, so the list names every other such cell.
override export DONT_USE_CELLS = *x1p*_ASAP7* SDF* ICG* DFFHQx4* XOR2x2_ASAP7* \
  A2O1A1Ixp33_ASAP7* A2O1A1O1Ixp25_ASAP7* AOI211xp5_ASAP7* AOI21xp33_ASAP7* AOI21xp5_ASAP7* \
  AOI221xp5_ASAP7* AOI222xp33_ASAP7* AOI22xp33_ASAP7* AOI22xp5_ASAP7* AOI311xp33_ASAP7* \
  AOI31xp33_ASAP7* AOI31xp67_ASAP7* AOI321xp33_ASAP7* AOI322xp5_ASAP7* AOI32xp33_ASAP7* \
  AOI331xp33_ASAP7* AOI332xp33_ASAP7* AOI333xp33_ASAP7* AOI33xp33_ASAP7* HAxp5_ASAP7* \
  INVxp33_ASAP7* INVxp67_ASAP7* MAJIxp5_ASAP7* NAND2xp33_ASAP7* NAND2xp5_ASAP7* \
  NAND2xp67_ASAP7* NAND3xp33_ASAP7* NAND4xp25_ASAP7* NAND4xp75_ASAP7* NAND5xp2_ASAP7* \
  NOR2xp33_ASAP7* NOR2xp67_ASAP7* NOR3xp33_ASAP7* NOR4xp25_ASAP7* NOR4xp75_ASAP7* \
  NOR5xp2_ASAP7* O2A1O1Ixp33_ASAP7* O2A1O1Ixp5_ASAP7* OAI211xp5_ASAP7* OAI21xp33_ASAP7* \
  OAI21xp5_ASAP7* OAI221xp5_ASAP7* OAI222xp33_ASAP7* OAI22xp33_ASAP7* OAI22xp5_ASAP7* \
  OAI311xp33_ASAP7* OAI31xp33_ASAP7* OAI31xp67_ASAP7* OAI321xp33_ASAP7* OAI322xp33_ASAP7* \
  OAI32xp33_ASAP7* OAI331xp33_ASAP7* OAI332xp33_ASAP7* OAI333xp33_ASAP7* OAI33xp33_ASAP7* \
  XNOR2xp5_ASAP7* XOR2xp5_ASAP7*
export ECO_SIGNOFF_BUDGETS = 1
export ECO_STOP_ON_SLACK = 1

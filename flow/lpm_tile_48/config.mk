D48_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_BUILD ?= $(D48_ROOT)/build/lpm_tile_48
export SDC_FILE ?= $(D48_ROOT)/constraints/lpm_tile_48_func.sdc
include $(D48_ROOT)/flow/lpm_tile_lp/config.mk

# floorplan
# The outline is 1.25 times as wide as tall. The 48-entry netlist takes
# 1,969 um2 after synthesis. Release 1.3's tile grew from 2,601 um2 after
# synthesis to 3,260 um2 of cells and taps after routing (1.253 times), which
# brings this netlist to about 2,468 um2. At 52% that needs a core of
# 4,746 um2, 61.4 um tall inside the 1.08 um margins, which rounds up to 228
# rows (61.56 um). The die is then 63.72 um tall and 79.65 um wide.
export DIE_AREA = 0 0 79.65 63.72
export CORE_AREA = 1.08 1.08 78.57 62.64
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/bar_cells.tcl

# repair margins and barred cells
# The ECO stage reads these lines from this file alone, not from the files
# that it includes, so they are those of release 1.3's tile, written again.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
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

# POWER_TEST=1 has the tile's placement, clock tree and global route price the
# power of the virus run's port trace, from a hook in each of their sessions.
# The clock tree's hook runs the level's own pre-tree hook after it.
POWER_TEST ?=
POWER_TEST_PRICE ?= 1
ifeq ($(POWER_TEST),1)
POWER_TEST_HOOK := $(abspath tools/power_test.tcl)
TILE_FLOW += POWER_TEST_VCD=$(abspath $(TILE_PORT_VCD)) POWER_TEST_SCOPE=$(TILE_PORT_SCOPE) \
  POWER_TEST_PRICE=$(POWER_TEST_PRICE) PRE_GLOBAL_PLACE_TCL=$(POWER_TEST_HOOK) PRE_RESIZE_TCL=$(POWER_TEST_HOOK) \
  PRE_DETAIL_PLACE_TCL=$(POWER_TEST_HOOK) PRE_CTS_TCL=$(abspath tools/power_test_pre_cts.tcl) \
  POWER_TEST_PRE_CTS_TCL=$(abspath flow/scripts/lpm_tile_pre_cts.tcl) PRE_GLOBAL_ROUTE_TCL=$(POWER_TEST_HOOK)
POWER_TEST_FILES := tools/power_test.tcl tools/power_test_pre_cts.tcl tools/power_test.mk $(TILE_PORT_VCD)
TILE_PLACE_SCRIPTS += $(POWER_TEST_FILES)
TILE_CTS_SCRIPTS += $(POWER_TEST_FILES)
TILE_GRT_SCRIPTS += $(POWER_TEST_FILES)
$(TILE_BUILD)/place.stamp $(TILE_BUILD)/cts.stamp $(TILE_BUILD)/grt.stamp: $(TILE_PORT_VCD)
endif

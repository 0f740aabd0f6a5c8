include $(dir $(lastword $(MAKEFILE_LIST)))settings.mk
export PRE_FLOORPLAN_TCL =

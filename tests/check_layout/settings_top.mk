include $(dir $(lastword $(MAKEFILE_LIST)))settings.mk
export DESIGN_NAME = castlebar_lpm
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55
export DIE_AREA = 0 0 337.5 176

include $(dir $(lastword $(MAKEFILE_LIST)))../lpm_tile/config.mk

export SDC_FILE ?= $(PROJECT_ROOT)/constraints/lpm_tile_1250_func.sdc
TILE_BUILD ?= $(PROJECT_ROOT)/build/lpm_tile_1250

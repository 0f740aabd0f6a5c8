LP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_BUILD ?= $(LP_ROOT)/build/lpm_tile_lp
export SDC_FILE ?= $(LP_ROOT)/constraints/lpm_tile_lp_func.sdc
include $(LP_ROOT)/flow/lpm_tile/config.mk

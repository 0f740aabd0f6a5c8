GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_BUILD ?= $(GRADE_ROOT)/build/lpm_tile_1250
export SDC_FILE ?= $(GRADE_ROOT)/constraints/lpm_tile_1250_func.sdc
include $(GRADE_ROOT)/flow/lpm_tile/config.mk

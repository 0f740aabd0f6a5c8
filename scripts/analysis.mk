# an ECO's results and the grade's go in the top's own build folder
ANALYSIS := $(BUILD)$(if $(GRADE)$(ECO),/$(TOP_LEVEL))/analysis
ANALYSIS_DESIGN := $(SIM_DESIGN)
ANALYSIS_LIMITS := signoff/castlebar_lpm$(GRADE_SUFFIX).limits.toml
ANALYSIS_THREADS := 4
ANALYSIS_RUN = $(PNR) -exit -no_init -threads $(ANALYSIS_THREADS)
ANALYSIS_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
ANALYSIS_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7

# The analyses read other stages' results without naming them as prerequisites,
# so that no analysis starts a layout run. Each script fails on a missing input.
.PHONY: analysis analysis-estimate flat-timing flat-timing-estimate flat-ir flat-ir-estimate tile-ir sram-power \
  top-estimate virus-power

analysis: flat-timing flat-ir tile-ir
analysis-estimate: flat-timing-estimate flat-ir-estimate tile-ir

# flat timing
# One session a corner and mode, each with both levels' netlists and the
# tile's parasitics read into all eight instances.
FLAT_TOP_NETLIST = $(TOP_VIEWS)/castlebar_lpm.v
FLAT_TOP_SPEF = $(TOP_VIEWS)/castlebar_lpm_$(corner).spef

define flat_timing
	@rm -rf $(1)
	@mkdir -p $(1)
	@fail=0; \
	$(foreach corner,slow fast,$(foreach mode,func shift, \
	  FLAT_CORNER=$(corner) FLAT_MODE=$(mode) FLAT_REPORT=$(abspath $(1))/$(mode)_$(corner).rpt \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_TILE_NETLIST=$(TILE_VIEWS)/lpm_tile.v FLAT_TILE_SPEF=$(TILE_VIEWS)/lpm_tile_$(corner).spef \
	  FLAT_SDC=$(TOP_CONSTRAINTS)_$(mode).sdc \
	  FLAT_LIBS="$(call CORNER_LIBS,$(CORNER_TAG_$(corner))) $(ANALYSIS_SRAM_LIBS)" \
	  $(ANALYSIS_RUN) scripts/flat_timing/flat_timing.tcl > $(1)/$(mode)_$(corner).log 2>&1 || fail=1; \
	  grep -h -E '^(PASS|FAIL)' $(1)/$(mode)_$(corner).log || tail -3 $(1)/$(mode)_$(corner).log;)) \
	cat $(foreach corner,slow fast,$(foreach mode,func shift,$(1)/$(mode)_$(corner).rpt)) > $(1)/figures.rpt \
	  2>/dev/null; \
	exit $$fail
endef

flat-timing:
	$(call flat_timing,$(ANALYSIS)/flat_timing)

# before the top is routed: its netlist with wires estimated from the placement
TOP_ESTIMATE_ODB ?= $(TOP_BUILD)/4_cts.odb
TOP_ESTIMATE := $(ANALYSIS)/top_estimate
flat-timing-estimate: FLAT_TOP_NETLIST = $(TOP_ESTIMATE)/castlebar_lpm.v
flat-timing-estimate: FLAT_TOP_SPEF = $(TOP_ESTIMATE)/castlebar_lpm.spef
flat-timing-estimate: top-estimate
	$(call flat_timing,$(ANALYSIS)/flat_timing_estimate)

# netlist, wires and cell power of the placed top, all estimated
top-estimate:
	@test -s $(TOP_ESTIMATE_ODB) || { echo "FAIL missing input $(TOP_ESTIMATE_ODB)"; exit 1; }
	@rm -rf $(TOP_ESTIMATE)
	@mkdir -p $(TOP_ESTIMATE)
	ESTIMATE_ODB=$(TOP_ESTIMATE_ODB) ESTIMATE_SPEF=$(TOP_ESTIMATE)/castlebar_lpm.spef \
	  ESTIMATE_NETLIST=$(TOP_ESTIMATE)/castlebar_lpm.v FLOW_HOME=$(FLOW_HOME) \
	  ESTIMATE_LIBS="$(SLOW_LIBS) $(ANALYSIS_SRAM_LIBS) $(TILE_VIEWS)/lpm_tile_slow.lib" \
	  $(ANALYSIS_RUN) scripts/flat_timing/top_estimate.tcl > $(TOP_ESTIMATE)/netlist.log 2>&1 \
	  || { tail -5 $(TOP_ESTIMATE)/netlist.log; exit 1; }
	ESTIMATE_ODB=$(TOP_ESTIMATE_ODB) ESTIMATE_POWER=$(TOP_ESTIMATE)/power.tsv FLOW_HOME=$(FLOW_HOME) \
	  ESTIMATE_SDC=$(TOP_SDC) \
	  ESTIMATE_LIBS="$(TYPICAL_LIBS) $(ANALYSIS_SRAM_LIBS) $(TILE_VIEWS)/lpm_tile_typical.lib" \
	  $(ANALYSIS_RUN) scripts/ir/top_power_estimate.tcl > $(TOP_ESTIMATE)/power.log 2>&1 \
	  || { tail -5 $(TOP_ESTIMATE)/power.log; exit 1; }
	@grep -A 9 '^Group' $(TOP_ESTIMATE)/power.log

# SRAM power of the virus run
# The bench runs with a probe bound into each SRAM model, and each macro draws
# its power per access a cycle over the run's power window. The power comes
# from the top's locked limits, which the script reads from the frozen top's
# file unless the grade names its own.
SRAM_POWER := $(ANALYSIS)/sram
SRAM_POWER_LIMITS := $(if $(GRADE), --limits $(ANALYSIS_LIMITS))
sram-power: $(SRAM_POWER)/sram_power.tsv
$(SRAM_POWER)/sram_power.tsv: $(ANALYSIS_DESIGN) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
  scripts/ir/sram_access_probe.sv scripts/ir/sram_power.py $(ANALYSIS_LIMITS)
	rm -rf $(SRAM_POWER)
	mkdir -p $(SRAM_POWER)
	verilator --binary --timing -j $(ANALYSIS_THREADS) --top-module lpm_tb --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(SRAM_POWER)/obj -o lpm_tb \
	  $(SIM_RTL) $(SIM_MODELS) scripts/ir/sram_access_probe.sv $(SIM_BENCH) -v $(SIM_CELLS) \
	  > $(SRAM_POWER)/build.log 2>&1 || { grep -m 20 '%Error' $(SRAM_POWER)/build.log; exit 1; }
	$(SRAM_POWER)/obj/lpm_tb +verilator+seed+1 +test=virus +period_ns=$(SIM_PERIOD_NS) > $(SRAM_POWER)/virus.log 2>&1 \
	  || { tail -5 $(SRAM_POWER)/virus.log; exit 1; }
	python3 scripts/ir/sram_power.py $(SRAM_POWER)/virus.log --period-ns $(SIM_PERIOD_NS)$(SRAM_POWER_LIMITS) --out $@

# static drop
# Power is the virus run's at the typical corner, with the supply at 0.7 V. The
# tiles' and the top's cells draw what the sign-off runs measured for each
# instance, and the SRAMs what their accesses give. Every analysis solves the
# grid at 1.2 times that power, which is judged against the specification's 3%
# per rail, and at 1.0 times, which is reported beside it.
IR_SUPPLY_V := 0.7
IR_SCALE := 1.2
IR_REFERENCE_SCALE := 1.0
IR_LIMIT_PCT := 3
IR_TOP_DEF = $(TOP_BUILD)/final.def
IR_TILE_DEF = $(TILE_BUILD)/final.def
IR_TILE_POWER = $(TILE_BUILD)/signoff_full/power/instances.tsv
IR_TOP_POWER = $(TOP_BUILD)/signoff_full/power/instances.tsv
IR_SRAM_POWER = $(SRAM_POWER)/sram_power.tsv
IR_UNMATCHED = 0
IR_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeregfile_128x64.lef
IR_WORST = python3 scripts/ir/worst_case.py --scale $(IR_SCALE) --reference-scale $(IR_REFERENCE_SCALE)

# supply network and cells of one view: folder, view
define flatten
	python3 scripts/ir/flatten_def.py --top-def $(IR_TOP_DEF) --tile-def $(IR_TILE_DEF) \
	  $(foreach lef,$(IR_LEFS),--lef $(lef)) --view $(2) --out $(1)/$(2).def --blocks $(1)/$(2)_blocks.tsv \
	  > $(1)/$(2).log 2>&1 || { cat $(1)/$(2).log; exit 1; }
endef

# drop of one view under one load: folder, view, case, power tables, instances allowed without a figure
define drop
	IR_VIEW=$(2) IR_CASE=$(3) IR_DEF=$(1)/$(2).def IR_BLOCKS=$(1)/$(2)_blocks.tsv \
	  IR_REPORT=$(abspath $(1))/$(2)_$(3).rpt IR_POWER="$(filter-out $(IR_TILE_POWER),$(4))" \
	  IR_TILE_POWER="$(filter $(IR_TILE_POWER),$(4))" IR_UNMATCHED_LIMIT=$(5) \
	  IR_LIBS="$(TYPICAL_LIBS)" IR_LEFS="$(IR_LEFS)" IR_LAYER_RC=flow/scripts/top_layer_rc.tcl \
	  IR_SUPPLY_V=$(IR_SUPPLY_V) IR_SCALE=$(IR_SCALE) IR_REFERENCE_SCALE=$(IR_REFERENCE_SCALE) \
	  IR_LIMIT_PCT=$(IR_LIMIT_PCT) FLOW_HOME=$(FLOW_HOME) \
	  $(ANALYSIS_RUN) scripts/ir/ir.tcl > $(1)/$(2)_$(3).log 2>&1; \
	status=$$?; grep -h -E '^(power:|PASS|FAIL)| drop_pct ' $(1)/$(2)_$(3).log; exit $$status
endef

# whole slice under each SRAM bank: folder, power tables of the cells
# The virus run sends every lookup to bank 0. Bank 1 takes the same accesses in
# the second case, so the figure holds whichever bank a workload uses.
define flat_drop
	@rm -rf $(1)
	@mkdir -p $(1)
	$(call flatten,$(1),flat)
	python3 scripts/ir/sram_bank.py $(IR_SRAM_POWER) --out $(1)/sram_power_bank1.tsv
	@fail=0; \
	( $(call drop,$(1),flat,bank0,$(2) $(IR_SRAM_POWER),$(IR_UNMATCHED)) ) || fail=1; \
	( $(call drop,$(1),flat,bank1,$(2) $(1)/sram_power_bank1.tsv,$(IR_UNMATCHED)) ) || fail=1; \
	$(IR_WORST) $(1)/flat_bank0.rpt $(1)/flat_bank1.rpt --out $(1)/worst.rpt || fail=1; \
	exit $$fail
endef

flat-ir: $(IR_SRAM_POWER)
	$(call flat_drop,$(ANALYSIS)/ir_flat,$(IR_TILE_POWER) $(IR_TOP_POWER))

# before the top has its own measured power: its cells' estimated power
flat-ir-estimate: IR_TOP_DEF = $(TOP_BUILD)/4_cts.def
flat-ir-estimate: IR_TOP_POWER = $(TOP_ESTIMATE)/power.tsv
flat-ir-estimate: IR_UNMATCHED = 1000000
flat-ir-estimate: $(IR_SRAM_POWER) top-estimate
	$(call flat_drop,$(ANALYSIS)/ir_flat_estimate,$(IR_TILE_POWER) $(IR_TOP_POWER))

# each tile alone, in each of its eight placements, under the top's M7 to M9
# The top's grid over the tiles is the same at every stage, so the placed top
# serves until it is routed.
tile-ir: IR_TOP_DEF = $(firstword $(wildcard $(TOP_BUILD)/final.def) $(TOP_BUILD)/4_cts.def)
tile-ir:
	@rm -rf $(ANALYSIS)/ir_tiles
	@mkdir -p $(ANALYSIS)/ir_tiles
	@fail=0; \
	$(foreach tile,$(ANALYSIS_TILES),( $(call flatten,$(ANALYSIS)/ir_tiles,$(tile)) && \
	  $(call drop,$(ANALYSIS)/ir_tiles,$(tile),virus,$(IR_TILE_POWER),$(IR_UNMATCHED)) ) || fail=1;) \
	$(IR_WORST) $(foreach tile,$(ANALYSIS_TILES),$(ANALYSIS)/ir_tiles/$(tile)_virus.rpt) \
	  --out $(ANALYSIS)/ir_tiles/worst.rpt || fail=1; \
	exit $$fail

# drop maps of the flat analysis, each rail in its worse bank case at the judged load
# An ECO's maps and the grade's stay beside their flat analysis, and the
# documents keep the frozen top's.
IR_MAPS_DIR := $(if $(GRADE)$(ECO),$(ANALYSIS)/ir_flat,doc/images)
IR_MAPS := $(IR_MAPS_DIR)/ir_flat_VDD.png $(IR_MAPS_DIR)/ir_flat_VSS.png
.PHONY: ir-maps
ir-maps: $(IR_MAPS)
$(IR_MAPS): $(IR_MAPS_DIR)/ir_flat_%.png: scripts/ir/ir_map.py $(ANALYSIS)/ir_flat/flat_blocks.tsv \
  $(foreach case,bank0 bank1,$(ANALYSIS)/ir_flat/flat_$(case)_%_x$(IR_SCALE).csv)
	python3 scripts/ir/ir_map.py --rail $* --supply $(IR_SUPPLY_V) --limit-pct $(IR_LIMIT_PCT) \
	  --blocks $(ANALYSIS)/ir_flat/flat_blocks.tsv --out $@ \
	  $(foreach case,bank0 bank1,$(ANALYSIS)/ir_flat/flat_$(case)_$*_x$(IR_SCALE).csv)

# share of each SRAM in the flat drop
# Every SRAM that draws in either bank case is solved alone on the flat view,
# and the difference between the cases is rebuilt from those solves at every
# node. Voltages are written to 1 uV, so a difference rebuilt from six files
# can miss by a few uV, and the limit is 0.01 mV. It reads the flat analysis's
# results, so flat-ir comes first.
IR_FLAT = $(ANALYSIS)/ir_flat
IR_BANKS = $(ANALYSIS)/ir_banks
IR_BANKS_ERROR_MV := 0.01
.PHONY: ir-banks
ir-banks:
	@rm -rf $(IR_BANKS)
	@mkdir -p $(IR_BANKS)
	IR_DEF=$(IR_FLAT)/flat.def IR_POWER="$(IR_SRAM_POWER) $(IR_FLAT)/sram_power_bank1.tsv" \
	  IR_BANKS_OUT=$(abspath $(IR_BANKS)) IR_LIBS="$(TYPICAL_LIBS)" IR_LEFS="$(IR_LEFS)" \
	  IR_LAYER_RC=flow/scripts/top_layer_rc.tcl IR_SUPPLY_V=$(IR_SUPPLY_V) FLOW_HOME=$(FLOW_HOME) \
	  $(ANALYSIS_RUN) scripts/ir/sram_alone.tcl > $(IR_BANKS)/alone.log 2>&1 \
	  || { grep -h '^FAIL' $(IR_BANKS)/alone.log || tail -5 $(IR_BANKS)/alone.log; exit 1; }
	python3 scripts/ir/ir_banks.py \
	  --case bank0 $(IR_FLAT)/flat_bank0.rpt $(IR_SRAM_POWER) \
	  --case bank1 $(IR_FLAT)/flat_bank1.rpt $(IR_FLAT)/sram_power_bank1.tsv \
	  --alone $(IR_BANKS)/alone.tsv --blocks $(IR_FLAT)/flat_blocks.tsv --def $(IR_FLAT)/flat.def \
	  --supply $(IR_SUPPLY_V) --scale $(IR_SCALE) --reference-scale $(IR_REFERENCE_SCALE) \
	  --error-limit-mv $(IR_BANKS_ERROR_MV) --out $(IR_BANKS)/banks.rpt

# virus power account
# One table of the slice's power in the virus window, from the sign-off runs
# and the SRAM access count, against which every analysis's load is compared.
# It reads the IR analyses' logs, so flat-ir and tile-ir come first.
VIRUS_TILE_SIGNOFF ?= $(TILE_BUILD)/signoff_full
VIRUS_TOP_SIGNOFF ?= $(TOP_BUILD)/signoff_full
virus-power: $(IR_SRAM_POWER)
	python3 scripts/power_runs/virus_power.py --tile-signoff $(VIRUS_TILE_SIGNOFF) --top-signoff $(VIRUS_TOP_SIGNOFF) \
	  --limits $(ANALYSIS_LIMITS) --sram $(IR_SRAM_POWER) --sram-log $(SRAM_POWER)/virus.log \
	  --flat-ir $(ANALYSIS)/ir_flat --tile-ir $(ANALYSIS)/ir_tiles --period-ns $(SIM_PERIOD_NS) \
	  --out $(ANALYSIS)/virus_power.rpt

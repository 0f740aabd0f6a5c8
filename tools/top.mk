# ECO=name points the top's targets at that ECO's build and patched sources.
# GRADE=1250 (the speed grade) builds its top from release 1.1's patched
# sources, and GRADE=lp (the power-recovered slice) from its own copy of them.
ifneq ($(GRADE),)
TOP_LEVEL := castlebar_lpm$(GRADE_SUFFIX)
TOP_BUILD := $(BUILD)/$(TOP_LEVEL)
TOP_RTL = $(sort $(wildcard $(BUILD)/$(GRADE_SOURCE)/src/rtl/*.sv))
else ifeq ($(ECO),)
TOP_LEVEL := castlebar_lpm
TOP_BUILD := $(BUILD)/castlebar_lpm
TOP_RTL = $(sort $(wildcard rtl/*.sv))
else
TOP_LEVEL := $(ECO)
TOP_BUILD := $(BUILD)/$(ECO)
TOP_RTL = $(sort $(wildcard $(TOP_BUILD)/src/rtl/*.sv))
endif
TOP_CONSTRAINTS := constraints/castlebar_lpm$(GRADE_SUFFIX)
TOP_SDC := $(TOP_CONSTRAINTS)_func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/castlebar_lpm_common.sdc
TOP_FLOW_SDC := flow/castlebar_lpm$(GRADE_SUFFIX)/castlebar_lpm_flow.sdc
TOP_MODE_SDC := $(TOP_CONSTRAINTS)_func.sdc $(TOP_CONSTRAINTS)_shift.sdc \
  constraints/castlebar_lpm_common.sdc
TOP_CONFIG := flow/castlebar_lpm$(GRADE_SUFFIX)/config.mk
TOP_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/lpm_tile_slow.lib
TOP_FLOORPLAN_SCRIPTS := flow/scripts/top_geometry.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/top_macro_place.tcl flow/scripts/top_pdn.tcl flow/scripts/top_post_pdn.tcl \
  flow/scripts/top_bumps.tcl flow/scripts/top_pins.tcl
TOP_PLACE_SCRIPTS := flow/scripts/top_scan_stitch.tcl flow/scripts/top_place_report.tcl \
  flow/scripts/lpm_tile_place_report.tcl
TOP_CTS_SCRIPTS := flow/scripts/top_pre_cts.tcl flow/scripts/top_post_cts.tcl flow/scripts/scan_restitch.tcl
ifeq ($(GRADE),48)
TOP_CTS_SCRIPTS += flow/scripts/top_tile_clock.tcl
endif
TOP_GRT_SCRIPTS := flow/scripts/top_grt_report.tcl
ifneq ($(GRADE),)
TOP_PIN_TABLE := flow/castlebar_lpm$(GRADE_SUFFIX)/pin_table.tsv
TOP_FLOORPLAN_SCRIPTS += flow/scripts/top_post_pdn_table.tcl flow/scripts/top_pins_table.tcl $(TOP_PIN_TABLE)
TOP_PLACE_SCRIPTS += flow/scripts/top_pins_table.tcl $(TOP_PIN_TABLE)
endif
TOP_ECO_SCRIPTS := $(ECO_SCRIPT) $(ECO_FIGURES_SCRIPT) flow/scripts/extract.tcl flow/scripts/via_resistance.tcl $(TOP_MODE_SDC)
TOP_CORNERS := slow fast typical
TOP_VIEWS := $(TOP_BUILD)/views

TOP_RESULTS = $(TOP_BUILD)/flow/results/asap7/castlebar_lpm/base
TOP_LOGS = $(TOP_BUILD)/flow/logs/asap7/castlebar_lpm/base
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD))/flow \
  TOP_BUILD=$(abspath $(TOP_BUILD)) TILE_VIEWS=$(abspath $(TILE_VIEWS)) SDC_FILE=$(abspath $(TOP_FLOW_SDC)) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(FLOW_CORES)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-views top-figures \
  top-checks top-picture top-signoff
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/final.gds
top-views: $(TOP_VIEWS)/castlebar_lpm.v
top-figures: $(TOP_BUILD)/reports/final_figures.rpt
top-checks: $(TOP_BUILD)/place_checks.pass
top-picture: $(TOP_BUILD)/castlebar_lpm.png

$(TOP_BUILD)/synth.stamp: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl $(TOP_MACRO_LIBS),$(SLOW_LIBS))

# the frozen top's stages, which an ECO's build never runs
ifeq ($(ECO),)
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(TILE_VIEWS)/lpm_tile.lef FORCE
	$(call content_stamp,$< $(TILE_VIEWS)/lpm_tile.lef $(TILE_VIEWS)/lpm_tile_slow.lib $(TOP_SDC_FILES) \
	  $(TOP_FLOW_SDC) $(TOP_CONFIG) $(TOP_FLOORPLAN_SCRIPTS),)

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(TOP_BUILD)/floorplan.stamp $(TOP_CONFIG) $(TOP_PLACE_SCRIPTS),)

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_place.odb FORCE
	$(call content_stamp,$< $(TOP_BUILD)/place.stamp $(TILE_VIEWS)/lpm_tile_fast.lib $(TOP_CONFIG) \
	  $(TOP_CTS_SCRIPTS),)

$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/4_cts.odb FORCE
	$(call content_stamp,$< $(TOP_BUILD)/cts.stamp $(TOP_CONFIG) $(TOP_GRT_SCRIPTS),)

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/5_1_grt.odb FORCE
	$(call content_stamp,$< $(TOP_BUILD)/grt.stamp $(TOP_CONFIG),)

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_2_route.odb FORCE
	$(call content_stamp,$< $(TOP_BUILD)/route.stamp $(TOP_SDC_FILES) $(TOP_FLOW_SDC) $(TOP_ECO_SCRIPTS),)

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/5_3_eco.odb FORCE
	$(call content_stamp,$< $(TOP_BUILD)/eco.stamp $(TOP_CONFIG) $(TILE_VIEWS)/lpm_tile.gds,)

# floorplan: scan swap, tiles and SRAMs, grid, bumps and pins
# The flow reads the constraints through a file of its own, which sources them
# where they stand, so that they find the files beside them.
# Placement logs stay, since an unchanged floorplan does not redo placement.
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	rm -rf $(TOP_RESULTS) $(TOP_LOGS)/1_* $(TOP_LOGS)/2_*
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	{ echo '# generated by tools/top.mk'; echo 'source $(abspath $(TOP_FLOW_SDC))'; } > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan > $(TOP_BUILD)/floorplan.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/floorplan.log; exit 1; }
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/2_floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	$(call write_def,$@,$(@:.odb=.def))

# placement, with the scan stitch after global placement
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/2_floorplan.sdc $(TOP_RESULTS)/
	$(TOP_FLOW) do-place > $(TOP_BUILD)/place.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/place.log; exit 1; }
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $@
	$(call write_def,$@,$(@:.odb=.def))
	cat $(TOP_BUILD)/reports/place_wns.rpt $(TOP_BUILD)/reports/place_tns.rpt

# clock tree, with timing repair in the hook after it
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.sdc $(TOP_RESULTS)/
	$(TOP_FLOW) do-cts > $(TOP_BUILD)/cts.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/cts.log; exit 1; }
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/4_cts.sdc
	cp $(TOP_RESULTS)/4_cts.odb $@
	$(call write_def,$@,$(@:.odb=.def))
	$(foreach corner,slow fast,$(call top_figures,$@,$(corner),func,,$(TOP_BUILD)/reports/cts_$(corner).rpt))
	cat $(TOP_BUILD)/reports/cts_slow.rpt $(TOP_BUILD)/reports/cts_fast.rpt

# global route, judged by its congestion table before detailed routing
# An edge over the adjusted capacity that still has free tracks is reported
# in the table; an edge short of tracks stops the flow.
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/grt.stamp
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.sdc $(TOP_RESULTS)/
	$(TOP_FLOW) do-5_1_grt > $(TOP_BUILD)/grt.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/grt.log; exit 1; }
	awk '/GRT-0096/ {table = 1} table {print} table && /^Total/ {exit}' $(TOP_LOGS)/5_1_grt.log \
	  > $(TOP_BUILD)/reports/grt_congestion.rpt
	grep 'GRT-9010' $(TOP_LOGS)/5_1_grt.log | tail -1 >> $(TOP_BUILD)/reports/grt_congestion.rpt || true
	cat $(TOP_BUILD)/reports/grt_congestion.rpt $(TOP_BUILD)/reports/grt_timing.rpt
	awk '/^Total/ {total = $$NF} /GRT-9010/ {free = /all have free tracks/} \
	  END {exit !(total == 0 || free)}' $(TOP_BUILD)/reports/grt_congestion.rpt \
	  || { echo "global route short of tracks"; exit 1; }
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/5_1_grt.sdc
	cp $(TOP_RESULTS)/5_1_grt.odb $@

# detailed route
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/route.stamp
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/5_1_grt.sdc $(TOP_RESULTS)/
	$(TOP_FLOW) do-5_2_route > $(TOP_BUILD)/route.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/route.log; exit 1; }
	cp $(TOP_BUILD)/flow/reports/asap7/castlebar_lpm/base/5_route_drc.rpt $(TOP_BUILD)/reports/route_drc.rpt
	grep -c 'violation type' $(TOP_BUILD)/reports/route_drc.rpt || true
	cp $(TOP_RESULTS)/5_2_route.odb $@

# engineering change on the routed top
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/eco.stamp
	$(call eco,$(TOP_BUILD),$(TOP_CONFIG),$(TOP_FLOW_SDC),$(SLOW_LIBS) $(TOP_MACRO_LIBS),$\
	  $(FAST_LIBS) $(filter-out %_slow.lib,$(TOP_MACRO_LIBS)) $(TILE_VIEWS)/lpm_tile_fast.lib,$(TOP_CONSTRAINTS),$\
	  $(EXTRACT_LEFS) $(TOP_EXTRACT_LEFS))

# fill, final reports and the GDS merge with the tile's layout
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.stamp
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/5_3_eco.odb $(TOP_RESULTS)/5_2_route.odb
	cp $(TOP_BUILD)/5_3_eco.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds > $(TOP_BUILD)/final.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/final.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(TOP_BUILD)/
	cp $(TOP_RESULTS)/6_final.odb $@

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds: $(TOP_BUILD)/6_final.odb
endif

# synthesis, with the tile as a black box timed by its own view
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp $(TILE_VIEWS)/lpm_tile.lef
	rm -rf $(TOP_BUILD)/stages
	SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS="$(SLOW_LIBS) $(TOP_MACRO_LIBS)" \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS= SYNTH_BLACKBOXES=lpm_tile SYNTH_KEEP_NETS= \
	  $(SYNTH) tools/synth.tcl castlebar_lpm $(TOP_BUILD) > $(TOP_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	grep FLOW-040 $(TOP_BUILD)/synth.log


# hand-off views of the routed top: GDS, netlist, constraints and the
# extracted parasitics of each corner, one session a corner
TOP_EXTRACT_LEFS = $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeregfile_128x64.lef $(TILE_VIEWS)/lpm_tile.lef
$(TOP_VIEWS)/castlebar_lpm.v: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/final.gds flow/scripts/top_figures.tcl \
  flow/scripts/top_clock_report.tcl flow/scripts/extract.tcl flow/scripts/via_resistance.tcl $(TOP_MODE_SDC)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call extract_spef,$(TOP_BUILD)/final.def,$(EXTRACT_LEFS) $(TOP_EXTRACT_LEFS),$(@D)/castlebar_lpm_slow.spef)
	cp $(@D)/castlebar_lpm_slow.spef $(@D)/castlebar_lpm_fast.spef
	cp $(@D)/castlebar_lpm_slow.spef $(@D)/castlebar_lpm_typical.spef
	$(foreach corner,$(TOP_CORNERS),$(foreach mode,func shift,$(call top_figures,$<,$(corner),$(mode),$\
	  $(@D)/castlebar_lpm_$(corner).spef,$(TOP_BUILD)/reports/figures_$(mode)_$(corner).rpt)))
	cp $(TOP_BUILD)/final.gds $(@D)/castlebar_lpm.gds
	cp $(TOP_BUILD)/6_final.v $@
	cp $(TOP_MODE_SDC) $(@D)/

# the project's own figures of the routed top, from the views' sessions
$(TOP_BUILD)/reports/final_figures.rpt: $(TOP_VIEWS)/castlebar_lpm.v
	cat $(foreach corner,$(TOP_CORNERS),$(foreach mode,func shift,$(@D)/figures_$(mode)_$(corner).rpt)) > $@
	cat $@

# sign-off of the routed top
top-signoff: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/synth.v
	signoff run signoff/$(TOP_LEVEL).toml --out $(TOP_BUILD)/signoff_full > $(TOP_BUILD)/signoff_full.log 2>&1; \
	  status=$$?; tail -40 $(TOP_BUILD)/signoff_full.log; exit $$status

# checks of the placed top
$(TOP_BUILD)/place_checks.pass: $(TOP_BUILD)/3_place.odb
	rm -f $@
	@fail=0; reports=$(TOP_BUILD)/reports; \
	for log in $(TOP_LOGS)/1_synth.log $(TOP_LOGS)/2_1_floorplan.log $(TOP_LOGS)/3_*.log; do \
	  test -s $$log || { echo "missing log $$log"; fail=1; continue; }; \
	  if grep -E 'STA-036[3-8]|STA-0471' $$log; then echo "unmatched constraint in $$log"; fail=1; fi; \
	done; \
	test -f $$reports/place_check_setup.rpt || { echo "missing check_setup report"; fail=1; }; \
	if grep -iE 'unconstrained|unclocked|no clock|loop' $$reports/place_check_setup.rpt; then fail=1; fi; \
	test -s $$reports/place_checks.rpt || { echo "missing placement checks"; fail=1; }; \
	for item in unconnected_supply_pins illegal_macros power_grid_faults placement_faults; do \
	  value=$$(awk -v item=$$item '$$1 == item {print $$2}' $$reports/place_checks.rpt); \
	  if [ "$$value" != "0" ]; then echo "$$item: $${value:-not reported}"; fail=1; fi; \
	done; \
	for chain in 16 17; do \
	  grep -q "^scan_chain $$chain flops [1-9][0-9]* reaches_output 1" $$reports/place_floorplan.rpt \
	    || { echo "scan chain $$chain not stitched"; fail=1; }; \
	done; \
	test $$fail = 0 && touch $@

# layout picture of the routed top
$(TOP_BUILD)/castlebar_lpm.png: $(TOP_BUILD)/final.def flow/scripts/top_save_image.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(TOP_BUILD)/final.def IMAGE=$(abspath $@) \
	  LEF_FILES="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeregfile_128x64.lef $(TILE_VIEWS)/lpm_tile.lef" \
	  openroad -no_init -gui flow/scripts/top_save_image.tcl > $(TOP_BUILD)/picture.log 2>&1

# figures of one mode and corner: database, corner, mode, parasitics, report
# With no SPEF named, the wires are estimated from the placement; a SPEF that
# does not exist yet is extracted and written.
define top_figures
	FIGURES_ODB=$(1) FIGURES_CORNER=$(2) FIGURES_MODE=$(3) FIGURES_SPEF=$(4) FIGURES_REPORT=$(5) \
	  FIGURES_LIBS="$(call CORNER_LIBS,$(CORNER_TAG_$(2))) $(filter-out %_slow.lib,$(TOP_MACRO_LIBS)) \
	  $(TILE_VIEWS)/lpm_tile_$(2).lib" FIGURES_TILE_LIB=$(TILE_VIEWS)/lpm_tile_$(2).lib \
	  TOP_SDC=$(abspath $(TOP_SDC)) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_SCRIPT) flow/scripts/top_figures.tcl > $(basename $(5)).log 2>&1 \
	  || { tail -20 $(basename $(5)).log; exit 1; };
endef

# the top's jobs
# The top's stages name the tile as a cell of its Liberty view, so the reference
# reads that view in place of the tile's RTL, or the stages can't serve as hints.
# With two clocks the control rule is off, and crossings are left to the sign-off.
TOP_FINAL_EQCHECK := $(TOP_BUILD)/final_equivalence
TOP_FINAL_NETLIST := $(TOP_BUILD)/6_final.v
TOP_SYNTH_EQCHECK := $(TOP_BUILD)/synth_equivalence
TOP_EQCHECK_JOBS := $(TOP_FINAL_EQCHECK)/pass $(TOP_SYNTH_EQCHECK)/pass
$(TOP_EQCHECK_JOBS): private EQ_TOP = castlebar_lpm
$(TOP_EQCHECK_JOBS): private EQ_LIBS = $(SLOW_LIBS) $(TOP_MACRO_LIBS)
$(TOP_EQCHECK_JOBS): private EQ_REF_OPTIONS =
$(TOP_EQCHECK_JOBS): private EQ_RTL = $(foreach file,$(TOP_RTL),$(if $(findstring /lpm_tile,$(file)),,$(file)))
$(TOP_EQCHECK_JOBS): private EQ_STAGES = $(TOP_BUILD)/stages
$(TOP_EQCHECK_JOBS): private EQ_CLOCKS = clk reg_clk
$(TOP_EQCHECK_JOBS): private EQ_CONTROL_RULE = off

# equivalence of the final top, after the ECO, with the RTL
.PHONY: top-final-equivalence top-synth-equivalence
top-final-equivalence: $(TOP_FINAL_EQCHECK)/pass
$(TOP_FINAL_EQCHECK)/pass: private EQ_NETLIST = $(TOP_FINAL_NETLIST)
$(TOP_FINAL_EQCHECK)/pass: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/synth.v $(TILE_VIEWS)/lpm_tile.lef $(EQCHECK_SCRIPTS)
	$(run_equivalence)

# equivalence of the top's synthesized netlist, the one that the sign-off's RTL check reads
top-synth-equivalence: $(TOP_SYNTH_EQCHECK)/pass
$(TOP_SYNTH_EQCHECK)/pass: private EQ_NETLIST = $(TOP_BUILD)/synth.v
$(TOP_SYNTH_EQCHECK)/pass: $(TOP_BUILD)/synth.v $(TILE_VIEWS)/lpm_tile.lef $(EQCHECK_SCRIPTS)
	$(run_equivalence)

# every level's proof for the sign-off run, and the test that they fail on a bad netlist
.PHONY: signoff-equivalence equivalence-test
signoff-equivalence: tile-final-equivalence top-synth-equivalence top-final-equivalence
equivalence-test: tile-final-equivalence top-final-equivalence tools/eqcheck/bad_input.sh tools/eqcheck/swap_pins.py
	bash tools/eqcheck/bad_input.sh

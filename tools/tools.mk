SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
SYNTH_THREADS := 8
FLOW_CORES := 8
EQCHECK_BUDGET_S := 1200
comma := ,

PNR_SCRIPT = $(PNR) -exit -no_init -threads $(FLOW_CORES)

TILE_RESULTS = $(TILE_BUILD)/flow/results/asap7/lpm_tile/base
TILE_LOGS = $(TILE_BUILD)/flow/logs/asap7/lpm_tile/base
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(abspath $(TILE_BUILD))/flow \
  TILE_BUILD=$(abspath $(TILE_BUILD)) SDC_FILE=$(abspath $(TILE_SDC)) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(FLOW_CORES)

# a stage's database as DEF, for the open tools
define write_def
	STAGE_ODB=$(1) STAGE_DEF=$(2) $(PNR_SCRIPT) flow/scripts/write_def.tcl > $(2).log 2>&1
endef

# synthesis
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.stamp
	rm -rf $(TILE_BUILD)/stages
	SYNTH_SOURCES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_LIBS="$(SLOW_LIBS)" \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS="ENTRIES=$(ENTRIES)" SYNTH_BLACKBOXES= \
	  SYNTH_KEEP_NETS="$(TILE_KEEP_NETS)" \
	  $(SYNTH) tools/synth.tcl lpm_tile $(TILE_BUILD) > $(TILE_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/synth.log; exit 1; }
	grep FLOW-040 $(TILE_BUILD)/synth.log

# floorplan, with the scan swap, pins, taps and grid
$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/floorplan.stamp
	rm -rf $(TILE_BUILD)/flow
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/synth.v $(TILE_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(TILE_SDC))' > $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan > $(TILE_BUILD)/floorplan.log 2>&1 \
	  || { tail -30 $(TILE_BUILD)/floorplan.log; exit 1; }
	cp $(TILE_RESULTS)/2_floorplan.sdc $(TILE_BUILD)/2_floorplan.sdc
	cp $(TILE_RESULTS)/2_floorplan.odb $@
	$(call write_def,$@,$(@:.odb=.def))

# placement, with the scan stitch after global placement
$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/place.stamp
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/2_floorplan.sdc $(TILE_RESULTS)/
	$(TILE_FLOW) do-place > $(TILE_BUILD)/place.log 2>&1 \
	  || { tail -30 $(TILE_BUILD)/place.log; exit 1; }
	cp $(TILE_RESULTS)/3_place.sdc $(TILE_BUILD)/3_place.sdc
	cp $(TILE_RESULTS)/3_place.odb $@
	$(call write_def,$@,$(@:.odb=.def))
	cat $(TILE_BUILD)/reports/place_wns.rpt $(TILE_BUILD)/reports/place_tns.rpt

# clock tree, with timing repair in the hook after it
$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/cts.stamp
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.sdc $(TILE_RESULTS)/
	$(TILE_FLOW) do-cts > $(TILE_BUILD)/cts.log 2>&1 \
	  || { tail -30 $(TILE_BUILD)/cts.log; exit 1; }
	cp $(TILE_RESULTS)/4_cts.sdc $(TILE_BUILD)/4_cts.sdc
	cp $(TILE_RESULTS)/4_cts.odb $@
	$(call write_def,$@,$(@:.odb=.def))

# global route, judged by its congestion table before detailed routing
$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/grt.stamp
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/4_cts.sdc $(TILE_RESULTS)/
	$(TILE_FLOW) do-5_1_grt > $(TILE_BUILD)/grt.log 2>&1 \
	  || { tail -30 $(TILE_BUILD)/grt.log; exit 1; }
	awk '/GRT-0096/ {table = 1} table {print} table && /^Total/ {exit}' $(TILE_LOGS)/5_1_grt.log \
	  > $(TILE_BUILD)/reports/grt_congestion.rpt
	cat $(TILE_BUILD)/reports/grt_congestion.rpt $(TILE_BUILD)/reports/grt_timing.rpt
	awk '/^Total/ {exit ($$NF != 0)}' $(TILE_BUILD)/reports/grt_congestion.rpt \
	  || { echo "global route overflows"; exit 1; }
	cp $(TILE_RESULTS)/5_1_grt.sdc $(TILE_BUILD)/5_1_grt.sdc
	cp $(TILE_RESULTS)/5_1_grt.odb $@

# detailed route
$(TILE_BUILD)/5_2_route.odb: $(TILE_BUILD)/route.stamp
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/5_1_grt.odb $(TILE_BUILD)/5_1_grt.sdc $(TILE_RESULTS)/
	$(TILE_FLOW) do-5_2_route > $(TILE_BUILD)/route.log 2>&1 \
	  || { tail -30 $(TILE_BUILD)/route.log; exit 1; }
	cp $(TILE_BUILD)/flow/reports/asap7/lpm_tile/base/5_route_drc.rpt $(TILE_BUILD)/reports/route_drc.rpt
	grep -c 'violation type' $(TILE_BUILD)/reports/route_drc.rpt || true
	cp $(TILE_RESULTS)/5_2_route.odb $@

# engineering change on a routed level: build folder, configuration, constraints,
# slow and fast libraries
level_setting = $(shell sed -e ':join' -e '/\\$$/N; s/\\\n *//; t join' $(1) | sed -n 's/^.*export $(2) = //p')
define eco
	ECO_INPUT=$(1)/5_2_route.odb ECO_OUTPUT=$(1)/5_3_eco.odb ECO_DEF_OUTPUT=$(1)/5_3_eco.def ECO_SDC_OUTPUT=$(1)/5_3_eco.sdc \
	  ECO_DRC_INPUT=$(1)/reports/route_drc.rpt ECO_REPORTS=$(abspath $(1))/reports ECO_SDC=$(abspath $(3)) \
	  DONT_USE_CELLS="$(call level_setting,$(2),DONT_USE_CELLS)" \
	  SETUP_SLACK_MARGIN=$(call level_setting,$(2),SETUP_SLACK_MARGIN) \
	  HOLD_SLACK_MARGIN=$(call level_setting,$(2),HOLD_SLACK_MARGIN) \
	  ECO_SLOW_LIBS="$(4)" ECO_FAST_LIBS="$(5)" FLOW_HOME=$(FLOW_HOME) ECO_LEFS="$(7)" ECO_EXTRACT_THREADS=$(EXTRACT_THREADS) \
	  ECO_SIGNOFF_BUDGETS=$(call level_setting,$(2),ECO_SIGNOFF_BUDGETS) \
	  $(PNR_SCRIPT) $(ECO_SCRIPT) > $(1)/eco.log 2>&1 \
	  || { rm -f $(1)/5_3_eco.odb; tail -30 $(1)/eco.log; exit 1; }
	$(call gate_free_copies,$(1)/eco_liberty,$(4) $(5))
	rm -f $(1)/reports/eco_figures_*
	fail=0; $(foreach corner,slow fast,$(foreach mode,func shift,\
	  FIG_LIBS="$(call gate_free_libs,$(1)/eco_liberty,$(if $(filter slow,$(corner)),$(4),$(5)))" \
	  FIG_DEF=$(1)/5_3_eco.def FIG_LEFS="$(7)" FIG_SPEF=$(1)/reports/eco_final.spef FIG_SDC=$(6)_$(mode).sdc \
	  FIG_VARS="$(MODE_VARS_$(mode))" FIG_LABEL=$(mode)_$(CORNER_TAG_$(corner)) \
	  ECO_STOP_ON_SLACK=$(call level_setting,$(2),ECO_STOP_ON_SLACK) \
	  FIG_OUT=$(abspath $(1))/reports/eco_figures_$(mode)_$(CORNER_TAG_$(corner)).txt \
	  openroad -exit -no_init -no_splash -threads $(ECO_FIGURE_THREADS) $(ECO_FIGURES_SCRIPT) \
	  > $(1)/reports/eco_figures_$(mode)_$(CORNER_TAG_$(corner)).log 2>&1 & )) \
	for job in $$(jobs -p); do wait $$job || fail=1; done; \
	test $$fail = 0 || { rm -f $(1)/5_3_eco.odb; tail -5 $(1)/reports/eco_figures_*.log; exit 1; }
	cat $(1)/reports/eco_summary.rpt $(foreach corner,SS FF,$(foreach mode,func shift,$(1)/reports/eco_figures_$(mode)_$(corner).txt)) \
	  > $(1)/reports/eco_figures.rpt
	cat $(1)/reports/eco_figures.rpt
endef
ECO_FIGURE_THREADS := 2
MODE_VARS_func := SCAN_EN 0
MODE_VARS_shift :=

# engineering change on the routed tile
$(TILE_BUILD)/5_3_eco.odb: $(TILE_BUILD)/eco.stamp
	$(call eco,$(TILE_BUILD),$(TILE_CONFIG),$(TILE_SDC),$(SLOW_LIBS),$(FAST_LIBS),constraints/$(TILE_LEVEL),$(EXTRACT_LEFS))

# fill, final reports and the GDS merge
$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/final.stamp
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/5_3_eco.odb $(TILE_RESULTS)/5_2_route.odb
	cp $(TILE_BUILD)/5_3_eco.sdc $(TILE_RESULTS)/5_1_grt.sdc
	$(TILE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds > $(TILE_BUILD)/final.log 2>&1 \
	  || { tail -30 $(TILE_BUILD)/final.log; exit 1; }
	cp $(TILE_RESULTS)/6_final.def $(TILE_BUILD)/final.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.sdc $(TILE_BUILD)/
	cp $(TILE_RESULTS)/6_final.odb $@

$(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds: $(TILE_BUILD)/6_final.odb

# the project's own figures of the routed tile, one session a corner
$(TILE_BUILD)/reports/final_figures.rpt: $(TILE_BUILD)/6_final.odb flow/scripts/lpm_tile_figures.tcl $(TILE_SDC_FILES)
	$(foreach corner,$(TILE_CORNERS), \
	  FIGURES_ODB=$< FIGURES_CORNER=$(corner) FIGURES_LIBS="$(call CORNER_LIBS,$(CORNER_TAG_$(corner)))" \
	  FIGURES_REPORT=$(@D)/figures_$(corner).rpt TILE_SDC=$(abspath $(TILE_SDC)) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_SCRIPT) flow/scripts/lpm_tile_figures.tcl > $(@D)/figures_$(corner).log 2>&1 \
	  || { tail -20 $(@D)/figures_$(corner).log; exit 1; };)
	cat $(foreach corner,$(TILE_CORNERS),$(@D)/figures_$(corner).rpt) > $@
	cat $@

# checks of the placed tile
# Names that match nothing are warned of when the constraints are first read
# (STA-0363 to STA-0368) and exceptions left empty by them (STA-0471).
$(TILE_BUILD)/place_checks.pass: $(TILE_BUILD)/3_place.odb
	rm -f $@
	@fail=0; reports=$(TILE_BUILD)/reports; \
	for log in $(TILE_LOGS)/1_synth.log $(TILE_LOGS)/2_1_floorplan.log $(TILE_LOGS)/3_*.log; do \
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
	test $$fail = 0 && touch $@

# equivalence of a netlist with the RTL, or with another netlist when no
# synthesis stages are named as hints
# The scan outputs leave both designs, and scan_en is held at 0. The checker
# refuses a path through a link and inputs in its working folder, so it runs in
# the folder's real path with its inputs in in/. Exit 0 is the only pass, and
# the report must show every compare point decided.
EQCHECK_THREADS := 4
eqcheck_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))
define run_equivalence
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $(EQ_TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(EQ_REF_OPTIONS) \
	  --remove-port scan_out -o $(@D)/in/reference.v $(EQ_RTL) > $(@D)/reference.log 2>&1
	python3 tools/eqcheck/drop_port.py scan_out $(EQ_NETLIST) $(@D)/in/netlist.v
	$(if $(EQ_STAGES),cp -r $(EQ_STAGES) $(@D)/in/stages)
	{ echo '# generated by tools/tools.mk from tools/eqcheck/job.yaml.in'; \
	  sed -e 's|@TOP@|$(EQ_TOP)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' \
	    $(if $(EQ_STAGES),,-e '/^hints:/d') \
	    -e "s|@LIBS@|$(call eqcheck_list,$(realpath $(EQ_LIBS)))|" \
	    -e "s|@CLOCKS@|$(call eqcheck_list,$(EQ_CLOCKS))|" -e 's|@CONTROL_RULE@|$(EQ_CONTROL_RULE)|' \
	    tools/eqcheck/job.yaml.in; \
	} > $(@D)/job.yaml
	(cd "$$(realpath $(@D))" && $(EQCHECK) --config job.yaml > run.log 2>&1); echo $$? > $(@D)/status
	tail -1 $(@D)/run.log
	python3 tools/eqcheck/points.py $(@D)/report.json
	test "$$(cat $(@D)/status)" = 0
	touch $@
endef
EQCHECK_SCRIPTS := tools/eqcheck/job.yaml.in tools/eqcheck/drop_port.py tools/eqcheck/points.py

# the tile's jobs
TILE_EQCHECK := $(TILE_BUILD)/equivalence
TILE_FINAL_EQCHECK := $(TILE_BUILD)/final_equivalence
TILE_FINAL_NETLIST := $(TILE_BUILD)/6_final.v
TILE_EQCHECK_JOBS := $(TILE_EQCHECK)/pass $(TILE_FINAL_EQCHECK)/pass
$(TILE_EQCHECK_JOBS): private EQ_TOP = lpm_tile
$(TILE_EQCHECK_JOBS): private EQ_LIBS = $(SLOW_LIBS)
$(TILE_EQCHECK_JOBS): private EQ_REF_OPTIONS = -G ENTRIES=$(ENTRIES)
$(TILE_EQCHECK_JOBS): private EQ_RTL = $(TILE_RTL)
$(TILE_EQCHECK_JOBS): private EQ_STAGES = $(TILE_BUILD)/stages
$(TILE_EQCHECK_JOBS): private EQ_CLOCKS = clk
$(TILE_EQCHECK_JOBS): private EQ_CONTROL_RULE = on

# placed netlist without its taps
$(TILE_BUILD)/3_place.v: $(TILE_BUILD)/3_place.odb flow/scripts/write_netlist.tcl
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR_SCRIPT) flow/scripts/write_netlist.tcl > $@.log 2>&1

# equivalence of the placed tile with the RTL
$(TILE_EQCHECK)/pass: private EQ_NETLIST = $(TILE_BUILD)/3_place.v
$(TILE_EQCHECK)/pass: $(TILE_BUILD)/3_place.v $(TILE_BUILD)/synth.stamp $(EQCHECK_SCRIPTS)
	$(run_equivalence)

# equivalence of the final tile, after the ECO, with the RTL
.PHONY: tile-final-equivalence
tile-final-equivalence: $(TILE_FINAL_EQCHECK)/pass
$(TILE_FINAL_EQCHECK)/pass: private EQ_NETLIST = $(TILE_FINAL_NETLIST)
$(TILE_FINAL_EQCHECK)/pass: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/synth.stamp $(EQCHECK_SCRIPTS)
	$(run_equivalence)

# the power-recovered tile's final netlist against release 1.1's tile RTL too,
# which proves that its patch keeps the function; no hints, since the stages
# come from the patched RTL
TILE_RELEASE_EQCHECK := $(TILE_BUILD)/release_equivalence
.PHONY: tile-release-equivalence
tile-release-equivalence: $(TILE_RELEASE_EQCHECK)/pass
$(TILE_RELEASE_EQCHECK)/pass: private EQ_TOP = lpm_tile
$(TILE_RELEASE_EQCHECK)/pass: private EQ_LIBS = $(SLOW_LIBS)
$(TILE_RELEASE_EQCHECK)/pass: private EQ_REF_OPTIONS = -G ENTRIES=$(ENTRIES)
$(TILE_RELEASE_EQCHECK)/pass: private EQ_RTL = rtl/lpm_clock_gate.sv $(sort $(wildcard rtl/lpm_tile*.sv))
$(TILE_RELEASE_EQCHECK)/pass: private EQ_STAGES =
$(TILE_RELEASE_EQCHECK)/pass: private EQ_CLOCKS = clk
$(TILE_RELEASE_EQCHECK)/pass: private EQ_CONTROL_RULE = on
$(TILE_RELEASE_EQCHECK)/pass: private EQ_NETLIST = $(TILE_FINAL_NETLIST)
$(TILE_RELEASE_EQCHECK)/pass: $(TILE_BUILD)/6_final.odb $(EQCHECK_SCRIPTS)
	$(run_equivalence)

# timing view of one corner, and with the last argument 1 also the abstract
define write_view
	VIEW_ODB=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(3)" VIEW_LEF=$(4) VIEW_DIR=$(abspath $(@D)) \
	  VIEW_SDC=$(abspath $(TILE_BUILD))/view_constraints/$(notdir $(TILE_SDC)) FLOW_HOME=$(FLOW_HOME) \
	  VIEW_SPEF=$(abspath $(@D))/lpm_tile.spef \
	  $(PNR_SCRIPT) flow/scripts/write_views.tcl > $(TILE_BUILD)/view_$(2).log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/view_$(2).log; exit 1; }
endef

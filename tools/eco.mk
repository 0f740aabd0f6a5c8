# release 1.1: the functional ECO on the routed top of release 1.0.1
# The stage starts from the frozen top's routed database before fill, adds the
# saturation logic, places and routes it, and hands the result to the flow's
# fill, final report and GDS steps in a flow folder of its own.
ECO1_FROZEN := $(BUILD)/castlebar_lpm
ECO1_SCRIPTS := flow/scripts/eco1_patch.tcl flow/scripts/eco_figures.tcl flow/scripts/extract.tcl $(TOP_MODE_SDC)
ECO1_SLOW_LIBS = $(SLOW_LIBS) $(TOP_MACRO_LIBS)
ECO1_FAST_LIBS = $(FAST_LIBS) $(filter-out %_slow.lib,$(TOP_MACRO_LIBS)) $(TILE_VIEWS)/lpm_tile_fast.lib
ECO1_RESULTS = $(ECO1_BUILD)/flow/results/asap7/castlebar_lpm/base
ECO1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(ECO1_BUILD))/flow \
  TOP_BUILD=$(abspath $(ECO1_BUILD)) TILE_VIEWS=$(abspath $(TILE_VIEWS)) SDC_FILE=$(abspath $(TOP_FLOW_SDC)) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(FLOW_CORES)

.PHONY: eco1-patch eco1-final
eco1-patch: $(ECO1_BUILD)/5_3_eco.odb
eco1-final: $(ECO1_BUILD)/6_final.odb

$(ECO1_BUILD)/patch.stamp: FORCE
	$(call content_stamp,$(ECO1_FROZEN)/5_3_eco.odb $(ECO1_SCRIPTS) $(TOP_FLOW_SDC) $(TOP_CONFIG) \
	  $(TILE_VIEWS)/lpm_tile.lef $(foreach corner,slow fast,$(TILE_VIEWS)/lpm_tile_$(corner).lib),)

# netlist edits, placement of the new cells and routing of the changed nets,
# then the figures of each corner and mode on OpenROAD's extraction
$(ECO1_BUILD)/5_3_eco.odb: $(ECO1_BUILD)/patch.stamp
	mkdir -p $(ECO1_BUILD)/reports
	ECO_INPUT=$(ECO1_FROZEN)/5_3_eco.odb ECO_OUTPUT=$@ ECO_DEF_OUTPUT=$(@:.odb=.def) ECO_SDC_OUTPUT=$(@:.odb=.sdc) \
	  ECO_REPORTS=$(abspath $(ECO1_BUILD))/reports ECO_SDC=$(abspath $(TOP_FLOW_SDC)) \
	  DONT_USE_CELLS="$(call level_setting,$(TOP_CONFIG),DONT_USE_CELLS)" \
	  ECO_SLOW_LIBS="$(ECO1_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO1_FAST_LIBS)" FLOW_HOME=$(FLOW_HOME) \
	  ECO_LEFS="$(EXTRACT_LEFS) $(TOP_EXTRACT_LEFS)" ECO_EXTRACT_THREADS=$(EXTRACT_THREADS) \
	  $(PNR_SCRIPT) flow/scripts/eco1_patch.tcl > $(ECO1_BUILD)/eco1.log 2>&1 \
	  || { rm -f $@; tail -30 $(ECO1_BUILD)/eco1.log; exit 1; }
	$(call gate_free_copies,$(ECO1_BUILD)/eco_liberty,$(ECO1_SLOW_LIBS) $(ECO1_FAST_LIBS))
	rm -f $(ECO1_BUILD)/reports/eco_figures_*
	fail=0; $(foreach corner,slow fast,$(foreach mode,func shift,\
	  FIG_LIBS="$(call gate_free_libs,$(ECO1_BUILD)/eco_liberty,$(if $(filter slow,$(corner)),$(ECO1_SLOW_LIBS),$(ECO1_FAST_LIBS)))" \
	  FIG_DEF=$(@:.odb=.def) FIG_LEFS="$(EXTRACT_LEFS) $(TOP_EXTRACT_LEFS)" FIG_SPEF=$(ECO1_BUILD)/reports/eco_final.spef \
	  FIG_SDC=constraints/castlebar_lpm_$(mode).sdc FIG_VARS="$(MODE_VARS_$(mode))" FIG_LABEL=$(mode)_$(CORNER_TAG_$(corner)) \
	  FIG_OUT=$(abspath $(ECO1_BUILD))/reports/eco_figures_$(mode)_$(CORNER_TAG_$(corner)).txt \
	  openroad -exit -no_init -no_splash -threads $(ECO_FIGURE_THREADS) $(ECO_FIGURES_SCRIPT) \
	  > $(ECO1_BUILD)/reports/eco_figures_$(mode)_$(CORNER_TAG_$(corner)).log 2>&1 & )) \
	for job in $$(jobs -p); do wait $$job || fail=1; done; \
	test $$fail = 0 || { rm -f $@; tail -5 $(ECO1_BUILD)/reports/eco_figures_*.log; exit 1; }
	cat $(ECO1_BUILD)/reports/eco_summary.rpt $(ECO1_BUILD)/reports/eco1_size.rpt \
	  $(foreach corner,SS FF,$(foreach mode,func shift,$(ECO1_BUILD)/reports/eco_figures_$(mode)_$(corner).txt)) \
	  > $(ECO1_BUILD)/reports/eco_figures.rpt
	cat $(ECO1_BUILD)/reports/eco_figures.rpt $(ECO1_BUILD)/reports/loop_before.rpt | grep -v '^ '

$(ECO1_BUILD)/final.stamp: $(ECO1_BUILD)/5_3_eco.odb FORCE
	$(call content_stamp,$< $(TOP_CONFIG) $(TILE_VIEWS)/lpm_tile.gds,)

# fill, final reports and the GDS merge with the tile's layout, as for the frozen top
$(ECO1_BUILD)/6_final.odb: $(ECO1_BUILD)/final.stamp
	rm -rf $(ECO1_BUILD)/flow
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_BUILD)/5_3_eco.odb $(ECO1_RESULTS)/5_2_route.odb
	cp $(ECO1_BUILD)/5_3_eco.sdc $(ECO1_RESULTS)/5_1_grt.sdc
	$(ECO1_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds > $(ECO1_BUILD)/final.log 2>&1 \
	  || { tail -30 $(ECO1_BUILD)/final.log; exit 1; }
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_BUILD)/final.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_BUILD)/final.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.sdc $(ECO1_BUILD)/
	cp $(ECO1_RESULTS)/6_final.odb $@

$(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/6_final.v: $(ECO1_BUILD)/6_final.odb

# equivalence of the ECO's final netlist with the resynthesized patched RTL,
# netlist against netlist and with no hints, since the final netlist descends
# from 1.0.1's synthesis; the resynthesized netlist is proved against the
# patched RTL by top-synth-equivalence with ECO set
ECO1_NETLIST_EQCHECK := $(ECO1_BUILD)/netlist_equivalence
.PHONY: eco1-netlist-equivalence
eco1-netlist-equivalence: $(ECO1_NETLIST_EQCHECK)/pass
$(ECO1_NETLIST_EQCHECK)/pass: private EQ_TOP = castlebar_lpm
$(ECO1_NETLIST_EQCHECK)/pass: private EQ_LIBS = $(SLOW_LIBS) $(TOP_MACRO_LIBS)
$(ECO1_NETLIST_EQCHECK)/pass: private EQ_REF_OPTIONS =
$(ECO1_NETLIST_EQCHECK)/pass: private EQ_RTL = $(ECO1_BUILD)/synth.v
$(ECO1_NETLIST_EQCHECK)/pass: private EQ_STAGES =
$(ECO1_NETLIST_EQCHECK)/pass: private EQ_CLOCKS = clk reg_clk
$(ECO1_NETLIST_EQCHECK)/pass: private EQ_CONTROL_RULE = off
$(ECO1_NETLIST_EQCHECK)/pass: private EQ_NETLIST = $(ECO1_BUILD)/6_final.v
$(ECO1_NETLIST_EQCHECK)/pass: $(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/synth.v $(EQCHECK_SCRIPTS)
	$(run_equivalence)

# the same proof must fail with 1.0.1's wrapping netlist in place of the ECO's
ECO1_EQUIVALENCE_TEST := $(ECO1_BUILD)/netlist_equivalence_test
.PHONY: eco1-equivalence-test
$(ECO1_EQUIVALENCE_TEST)/pass: private EQ_TOP = castlebar_lpm
$(ECO1_EQUIVALENCE_TEST)/pass: private EQ_LIBS = $(SLOW_LIBS) $(TOP_MACRO_LIBS)
$(ECO1_EQUIVALENCE_TEST)/pass: private EQ_REF_OPTIONS =
$(ECO1_EQUIVALENCE_TEST)/pass: private EQ_RTL = $(ECO1_BUILD)/synth.v
$(ECO1_EQUIVALENCE_TEST)/pass: private EQ_STAGES =
$(ECO1_EQUIVALENCE_TEST)/pass: private EQ_CLOCKS = clk reg_clk
$(ECO1_EQUIVALENCE_TEST)/pass: private EQ_CONTROL_RULE = off
$(ECO1_EQUIVALENCE_TEST)/pass: private EQ_NETLIST = $(ECO1_FROZEN)/6_final.v
$(ECO1_EQUIVALENCE_TEST)/pass: FORCE
	$(run_equivalence)

eco1-equivalence-test:
	rm -rf $(ECO1_EQUIVALENCE_TEST)
	if $(MAKE) --no-print-directory $(ECO1_EQUIVALENCE_TEST)/pass > $(ECO1_BUILD)/netlist_equivalence_test.log 2>&1; then \
	  echo "the frozen netlist passed the ECO's proof"; exit 1; fi
	test "$$(cat $(ECO1_EQUIVALENCE_TEST)/status)" = 1 \
	  || { echo "the proof ended with status $$(cat $(ECO1_EQUIVALENCE_TEST)/status), not 1 (not equivalent)"; exit 1; }
	grep -m 3 'Found difference for PO' $(ECO1_EQUIVALENCE_TEST)/run.log
	echo "the frozen netlist fails the ECO's proof, as it must"

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CORNER_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS = $(call CORNER_LIBS,SS)
FAST_LIBS = $(call CORNER_LIBS,FF)
TYPICAL_LIBS = $(call CORNER_LIBS,TT)
# The kit's clock gates pass the clock only under a condition on their enables,
# so in shift, with scan_en held at 1, a timer would leave every gated flop
# untimed. Sessions that time shift as sign-off does read run-time copies of
# the sequential libraries without that condition: gate_free_copies makes them
# in folder $(1) from libraries $(2), and gate_free_libs names them.
GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";
define gate_free_copies
	mkdir -p $(1)
	$(foreach lib,$(2),$(if $(findstring _SEQ_,$(lib)),zcat -f $(lib) | sed '/$(GATE_CONDITION)/d' > $(1)/$(notdir $(lib:.gz=));))
endef
gate_free_libs = $(foreach lib,$(2),$(if $(findstring _SEQ_,$(lib)),$(1)/$(notdir $(lib:.gz=)),$(lib)))
CORNER_TAG_slow := SS
CORNER_TAG_fast := FF
CORNER_TAG_typical := TT

# configurations of release 1.1's function
# GRADE=1250 builds the 1.25 GHz grade of release 1.2, and GRADE=lp the
# power-recovered slice of release 1.3, each in folders of its own, from its
# own constraints and flow settings. Release 1.1's patch leaves the tile's
# sources as they are, so the released tiles and the grade's read rtl/. The
# power-recovered levels read their patched copy (make lp-source). GRADE=48
# builds the 384-entry derivative of release 1.4 from release 1.3's copy with
# 48 entries a tile (make d48-source).
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_SOURCE := castlebar_lpm_$(if $(filter lp 48,$(GRADE)),$(GRADE),eco1)
ENTRIES := $(if $(filter 48,$(GRADE)),48,64)

# tile
TILE_LEVEL := lpm_tile$(GRADE_SUFFIX)
TILE_BUILD := $(BUILD)/$(TILE_LEVEL)
TILE_RTL = rtl/lpm_clock_gate.sv $(sort $(wildcard rtl/lpm_tile*.sv))
ifneq ($(filter lp 48,$(GRADE)),)
TILE_RTL = $(BUILD)/$(GRADE_SOURCE)/src/rtl/lpm_clock_gate.sv \
  $(sort $(wildcard $(BUILD)/$(GRADE_SOURCE)/src/rtl/lpm_tile*.sv))
endif
TILE_SDC := constraints/$(TILE_LEVEL)_func.sdc
TILE_SDC_FILES = $(TILE_SDC) $(wildcard constraints/lpm_tile_common.sdc)
TILE_CONFIG := flow/$(TILE_LEVEL)/config.mk
TILE_KEEP_NETS := *key_isolated*
TILE_FLOORPLAN_SCRIPTS := flow/scripts/lpm_tile_pins.tcl flow/scripts/lpm_tile_pdn.tcl \
  flow/scripts/lpm_tile_post_floorplan.tcl flow/scripts/scan_swap.tcl
TILE_PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl flow/scripts/lpm_tile_place_report.tcl
TILE_CTS_SCRIPTS := flow/scripts/lpm_tile_pre_cts.tcl flow/scripts/lpm_tile_post_cts.tcl \
  flow/scripts/scan_restitch.tcl
ifneq ($(filter lp 48,$(GRADE)),)
TILE_FLOORPLAN_SCRIPTS += flow/scripts/lpm_tile_lp_post_floorplan.tcl
TILE_CTS_SCRIPTS += flow/scripts/lpm_tile_lp_post_cts.tcl flow/scripts/signoff_budgets.tcl
endif
ifeq ($(GRADE),48)
TILE_FLOORPLAN_SCRIPTS += flow/scripts/bar_cells.tcl
endif
TILE_GRT_SCRIPTS := flow/scripts/lpm_tile_grt_report.tcl
ECO_SCRIPT := flow/scripts/eco.tcl
ECO_FIGURES_SCRIPT := flow/scripts/eco_figures.tcl
TILE_ECO_SCRIPTS := $(ECO_SCRIPT) $(ECO_FIGURES_SCRIPT) flow/scripts/extract.tcl flow/scripts/via_resistance.tcl \
  flow/scripts/signoff_budgets.tcl \
  constraints/$(TILE_LEVEL)_shift.sdc
TILE_CORNERS := slow fast typical
TILE_VIEWS := $(TILE_BUILD)/views

.PHONY: all readme-picture ci ci-model layout-check-test ci-signoff-tile ci-signoff-top top-early tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-checks \
  tile-equivalence tile-layout-check tile-early tile-views tile-figures tile-picture tile-signoff ci-tile FORCE
all: tile-place

tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-grt: $(TILE_BUILD)/5_1_grt.odb
tile-route: $(TILE_BUILD)/5_2_route.odb
tile-eco: $(TILE_BUILD)/5_3_eco.odb
tile-final: $(TILE_BUILD)/final.gds
tile-checks: $(TILE_BUILD)/place_checks.pass
tile-equivalence: $(TILE_BUILD)/equivalence/pass
tile-views: $(TILE_VIEWS)/lpm_tile.lef
tile-figures: $(TILE_BUILD)/reports/final_figures.rpt
tile-picture: $(TILE_BUILD)/lpm_tile.png
tile-layout-check: $(TILE_BUILD)/layout_check.pass
tile-early: $(TILE_BUILD)/early.pass
ci-tile: tile-checks tile-equivalence

# continuous integration, the README's test command
ci:
	bash scripts/ci.sh

ci-model:
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 model/make_cases.py --check

layout-check-test:
	bash tests/check_layout/run.sh

# the sources that a configuration's tile and top synthesize, for the sources check
.PHONY: print-sources sources-check sources-check-test
print-sources:
	@echo tile $(TILE_LEVEL) $(TILE_RTL)
	@echo top $(TOP_LEVEL) $(TOP_RTL)

# every design description and macro model names those sources
sources-check: eco1-source lp-source d48-source
	python3 scripts/check_sources.py

sources-check-test: eco1-source lp-source d48-source
	bash tests/sources/run.sh

# sign-off of sources, bench, mutants and coverage at each level (coverage since the RTL freeze)
SIGNOFF_JOBS ?= 8
ci-signoff-tile ci-signoff-top: ci-signoff-%:
	signoff run signoff/$(if $(filter tile,$*),lpm_tile,castlebar_lpm).toml -j $(SIGNOFF_JOBS) \
	  --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/signoff_$*

# release 1.1's patched copy: the model's tests there, the tests of the ECO's
# own checks, and sign-off of its sources and bench; its mutants, coverage and
# layout need the 1.0.1 build and run in make signoff
.PHONY: ci-eco ci-signoff-eco
ci-eco: eco1-source
	cd $(ECO1_SOURCE) && python3 -m unittest discover -s model -p 'test_*.py' && python3 model/make_cases.py --check
	bash tests/release_digest/run.sh
	bash tests/eco_netlist/run.sh

ci-signoff-eco: eco1-source
	signoff run signoff/$(ECO1).toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/ci/signoff_eco1

# the 1.25 GHz grade and the power-recovered slice: early sign-off of the placed
# tile and of the top's synthesized netlist, whose synthesis needs the routed
# tile's views
.PHONY: ci-grade ci-lp ci-d48
ci-grade: eco1-source
	$(MAKE) GRADE=1250 tile-early top-early

ci-lp: lp-source
	$(MAKE) GRADE=lp tile-early top-early

ci-d48: d48-source
	cd $(D48_SOURCE) && python3 -m unittest discover -s model -p 'test_*.py'
	$(MAKE) d48-cases-check
	$(MAKE) GRADE=48 tile-early top-early

# content stamps
# A stamp is rewritten only when the content of its inputs changes, so a stage
# is redone for a real change and not for a newer file time. Each make process
# writes its own temporary file, so that two of them can judge one stamp at once.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

$(TILE_BUILD)/synth.stamp: FORCE
	$(call content_stamp,$(TILE_RTL) $(TILE_SDC_FILES) tools/synth.tcl,ENTRIES=$(ENTRIES) $(TILE_KEEP_NETS) $(SLOW_LIBS))

$(TILE_BUILD)/floorplan.stamp: $(TILE_BUILD)/synth.v FORCE
	$(call content_stamp,$< $(TILE_SDC_FILES) $(TILE_CONFIG) $(TILE_FLOORPLAN_SCRIPTS),)

$(TILE_BUILD)/place.stamp: $(TILE_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(TILE_BUILD)/floorplan.stamp $(TILE_BUILD)/2_floorplan.sdc $(TILE_CONFIG) $(TILE_PLACE_SCRIPTS),)

$(TILE_BUILD)/cts.stamp: $(TILE_BUILD)/3_place.odb FORCE
	$(call content_stamp,$< $(TILE_BUILD)/place.stamp $(TILE_SDC_FILES) $(TILE_CONFIG) $(TILE_CTS_SCRIPTS),)

$(TILE_BUILD)/grt.stamp: $(TILE_BUILD)/4_cts.odb FORCE
	$(call content_stamp,$< $(TILE_BUILD)/cts.stamp $(TILE_BUILD)/4_cts.sdc $(TILE_CONFIG) $(TILE_GRT_SCRIPTS),)

$(TILE_BUILD)/route.stamp: $(TILE_BUILD)/5_1_grt.odb FORCE
	$(call content_stamp,$< $(TILE_BUILD)/grt.stamp $(TILE_CONFIG),)

$(TILE_BUILD)/eco.stamp: $(TILE_BUILD)/5_2_route.odb FORCE
	$(call content_stamp,$< $(TILE_BUILD)/route.stamp $(TILE_SDC_FILES) $(TILE_ECO_SCRIPTS),)

$(TILE_BUILD)/final.stamp: $(TILE_BUILD)/5_3_eco.odb FORCE
	$(call content_stamp,$< $(TILE_BUILD)/eco.stamp $(TILE_CONFIG),)

# parasitics of a routed level, from its DEF
# The router's own extraction gives every via no resistance and reads up to
# 1.6 fF apart from sign-off's on some nets, so that the top's setup slack read
# 5.5 ps under sign-off's. The views' parasitics are therefore extracted in
# OpenROAD, with each via's resistance from the platform's RC settings. The kit
# has one set of extraction rules, so one file serves every corner.
EXTRACT_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/asap7sc7p5t_28_SRAM_1x_220121a.lef
EXTRACT_THREADS := 4
define extract_spef
	EXTRACT_DEF=$(1) EXTRACT_LEFS="$(2)" EXTRACT_SPEF=$(abspath $(3)) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads $(EXTRACT_THREADS) -exit flow/scripts/extract.tcl \
	  > $(3:.spef=_extract.log) 2>&1 || { tail -20 $(3:.spef=_extract.log); exit 1; }
endef

# hand-off views of the routed tile
# Each corner's Liberty and SPEF are written in a session of their own, so no
# corner's figures leak into another's view. The constraints are read from a
# copy without the driving cells, which would otherwise be counted into every
# arc of the view. The abstract shows the reserved M6 bands free.
$(TILE_VIEWS)/lpm_tile.lef: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/final.gds flow/scripts/write_views.tcl \
  flow/scripts/extract.tcl flow/scripts/via_resistance.tcl \
  $(TILE_SDC_FILES)
	rm -rf $(@D)
	mkdir -p $(@D) $(TILE_BUILD)/view_constraints
	$(foreach sdc,$(TILE_SDC_FILES),grep -v set_driving_cell $(sdc) > $(TILE_BUILD)/view_constraints/$(notdir $(sdc));)
	$(call extract_spef,$(TILE_BUILD)/final.def,$(EXTRACT_LEFS),$(@D)/lpm_tile.spef)
	$(call write_view,$<,slow,$(SLOW_LIBS),0)
	$(call write_view,$<,fast,$(FAST_LIBS),0)
	$(call write_view,$<,typical,$(TYPICAL_LIBS),1)
	cp $(TILE_BUILD)/final.gds $(@D)/lpm_tile.gds
	cp $(TILE_BUILD)/6_final.v $(@D)/lpm_tile.v
	cp $(TILE_BUILD)/6_final.sdc $(@D)/lpm_tile.sdc

# floorplan and scan targets of the placed tile
# The derivative's tile bars the platform's cells before the floorplan's first
# repair, so its check also counts them in every later stage, and holds the
# routed tile's utilization.
ifeq ($(GRADE),48)
TILE_CHECK_STAGES := 2_floorplan 4_cts 5_3_eco final
TILE_CHECK_INPUTS := $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/5_3_eco.odb \
  $(TILE_BUILD)/final.gds
endif
$(TILE_BUILD)/layout_check.pass: $(TILE_BUILD)/3_place.odb scripts/check_layout.py $(TILE_CONFIG) $(TILE_CHECK_INPUTS)
	rm -f $@
	openroad -python -exit scripts/check_layout.py lpm_tile $(TILE_BUILD)/3_place.def $(TILE_CONFIG) \
	  $(foreach stage,$(TILE_CHECK_STAGES),--stage $(TILE_BUILD)/$(stage).def) \
	  > $(TILE_BUILD)/layout_check.log 2>&1 || { grep -E '^FAIL|CHECK' $(TILE_BUILD)/layout_check.log; exit 1; }
	grep -E '^(pass|CHECK)' $(TILE_BUILD)/layout_check.log
	touch $@

# early sign-off of the placed tile's constraints and taps
$(TILE_BUILD)/early.pass: $(TILE_BUILD)/3_place.odb $(TILE_SDC_FILES) signoff/$(TILE_LEVEL).toml
	rm -f $@
	signoff run signoff/$(TILE_LEVEL).toml --early $(TILE_BUILD)/3_place.def > $(TILE_BUILD)/early.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/early.log; exit 1; }
	touch $@

# sign-off of the routed tile
tile-signoff: $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.def $(TILE_BUILD)/synth.v
	signoff run signoff/$(TILE_LEVEL).toml -j $(FLOW_CORES) --out $(TILE_BUILD)/signoff_full > $(TILE_BUILD)/signoff_full.log 2>&1; \
	  status=$$?; tail -40 $(TILE_BUILD)/signoff_full.log; exit $$status

# layout picture of the routed tile
$(TILE_BUILD)/lpm_tile.png: $(TILE_BUILD)/final.def flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(TILE_BUILD)/final.def IMAGE=$(abspath $@) \
	  LEF_FILES="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  openroad -no_init flow/scripts/save_image.tcl > $(TILE_BUILD)/picture.log 2>&1

include tools/tools.mk
include tools/top.mk
include tools/sim.mk
include scripts/power_test.mk
include tools/power_test.mk
include scripts/eco.mk
include tools/eco.mk
include scripts/analysis.mk
include scripts/checks.mk
include scripts/power_account.mk
include scripts/handoff.mk
include scripts/grade.mk

FORCE:

# early sign-off of the top's constraints on its synthesized netlist
top-early: $(TOP_BUILD)/early.pass
$(TOP_BUILD)/early.pass: $(TOP_BUILD)/synth.v signoff/$(TOP_LEVEL).toml $(TOP_MODE_SDC)
	rm -f $@
	signoff run signoff/$(TOP_LEVEL).toml --early $< > $(@D)/early.log 2>&1 \
	  || { tail -20 $(@D)/early.log; exit 1; }
	touch $@

# small picture of the routed top for the README
readme-picture: doc/images/castlebar_lpm$(GRADE_SUFFIX).png
doc/images/castlebar_lpm.png: $(BUILD)/castlebar_lpm/castlebar_lpm.png
	convert $< -strip -resize 800x400 $@

# every level from the sources to GDS, its whole sign-off run, then the project's own checks
# The four tiles are laid out first, side by side. Four chains then run side
# by side. In the first, release 1.0.1's top is laid out beside its tile's
# sign-off, release 1.1's ECO is built on that top, and the sign-off runs of the
# top and of the ECO go side by side with the checks that read only routed views.
# In the second, the 1.25 GHz grade's top is laid out beside its tile's sign-off
# and then signed off beside the same checks, and the third and fourth do the
# same for the power-recovered slice and for the 384-entry derivative. The
# power-windows benches, which need only the netlists, are compiled while the
# top's sign-off runs; the checks that read a sign-off run follow, in two
# streams for each configuration. The sign-off runs are started directly, not
# through make. All five power-windows checks share machine-wide slots: at
# most SIGNOFF_WINDOWS_SLOTS bench processes, SIGNOFF_WINDOWS_BUILDS compilers
# among them, and a compiler starts only with 12 GB free. The compilers are
# the kernel's first choice when memory runs out, and a compiler so stopped is
# started again; in S09 five compilers beside the five top sign-off runs took
# the memory, and the kernel stopped castlebar_lpm_lp's sign-off run. In S08,
# five chains with a check at 3 workers each oversubscribed the 15 cores while
# the tops ran, and the derivative's check, held back until the other four had
# ended, ran alone at 3 workers past the session's end. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv; SIGNOFF_FLAGS=--release makes all nine runs the release
# bars' runs. The patched copies of releases 1.1, 1.3 and 1.4 are made first,
# because the other configurations' tile sign-off runs their bench.
SIGNOFF_FLAGS ?=
SIGNOFF_GRADE := 1250
SIGNOFF_LP := lp
SIGNOFF_D48 := 48
SIGNOFF_TILE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 4
SIGNOFF_BESIDE := tile-figures top-figures tile-layout-check flat-timing scan-shift signoff-equivalence \
  readme-picture handoff-picture handoff-sdc
SIGNOFF_AFTER := targets flat-ir ir-banks ir-maps tile-ir virus-power power-runs handoff handoff-check \
  handoff-check-test
SIGNOFF_WINDOWS := power-windows
SIGNOFF_WINDOWS_SLOTS ?= 10
SIGNOFF_WINDOWS_BUILDS ?= 4
SIGNOFF_WINDOWS_LOAD = POWER_WINDOWS_THREADS=8 POWER_WINDOWS_SLOTS="POWER_SLOTS_DIR=$(abspath $(BUILD))/power_slots \
  POWER_SLOTS=$(SIGNOFF_WINDOWS_SLOTS) POWER_BUILD_SLOTS=$(SIGNOFF_WINDOWS_BUILDS) POWER_BUILD_FREE_GB=12"
SIGNOFF_ECO_OWN := eco1-netlist-check eco1-netlist-equivalence eco1-equivalence-test eco1-picture eco1-bench-test
SIGNOFF_ECO_BESIDE := top-figures top-layout-check flat-timing scan-shift top-synth-equivalence handoff-sdc
SIGNOFF_ECO_AFTER := targets flat-ir ir-banks ir-maps tile-ir virus-power power-runs handoff handoff-check \
  handoff-check-test power-account
SIGNOFF_GRADE_BESIDE := tile-figures top-figures tile-layout-check top-layout-check flat-timing scan-shift \
  signoff-equivalence readme-picture handoff-picture handoff-sdc pin-table-test
SIGNOFF_GRADE_AFTER := $(SIGNOFF_AFTER)
SIGNOFF_LP_BESIDE := $(SIGNOFF_GRADE_BESIDE) tile-release-equivalence
SIGNOFF_LP_AFTER := $(SIGNOFF_AFTER) power-account
SIGNOFF_D48_BESIDE := $(SIGNOFF_GRADE_BESIDE)
SIGNOFF_D48_AFTER := $(SIGNOFF_AFTER) power-account
define signoff_run
	signoff run signoff/$(1).toml -j $(2) --out $(BUILD)/$(1)/signoff_full $(SIGNOFF_FLAGS) \
	  > $(BUILD)/$(1)/signoff_full.log 2>&1; echo $$? > $(BUILD)/signoff_$(1).status
endef
signoff_commit = HANDOFF_COMMIT=$$(cat $(BUILD)/signoff_commit.txt)
grade = GRADE=$(SIGNOFF_GRADE)
lp = GRADE=$(SIGNOFF_LP)
d48 = GRADE=$(SIGNOFF_D48)
SIGNOFF_STATUSES := lpm_tile castlebar_lpm $(ECO1) lpm_tile_$(SIGNOFF_GRADE) castlebar_lpm_$(SIGNOFF_GRADE) \
  lpm_tile_$(SIGNOFF_LP) castlebar_lpm_$(SIGNOFF_LP) lpm_tile_$(SIGNOFF_D48) castlebar_lpm_$(SIGNOFF_D48) \
  $(addprefix checks_,sources release eco_build beside eco_own eco_beside windows eco_windows eco_after after \
  grade_build grade_beside grade_windows grade_after lp_build lp_beside lp_windows lp_after \
  d48_build d48_beside d48_windows d48_after)

.PHONY: signoff signoff-releases signoff-grade signoff-lp signoff-d48 pin-table-test
signoff:
	rm -f $(BUILD)/signoff_*.status $(BUILD)/signoff_checks_*.status
	mkdir -p $(BUILD)
	echo '$(HANDOFF_COMMIT)' > $(BUILD)/signoff_commit.txt
	$(MAKE) eco1-source lp-source d48-source
	-$(MAKE) sources-check; echo $$? > $(BUILD)/signoff_checks_sources.status
	$(MAKE) tile-final tile-views & tile=$$!; $(MAKE) $(lp) tile-final tile-views & lp=$$!; \
	  $(MAKE) $(d48) tile-final tile-views & d48=$$!; $(MAKE) $(grade) tile-final tile-views; status=$$?; \
	  wait $$tile || status=1; wait $$lp || status=1; wait $$d48 || status=1; exit $$status
	-$(MAKE) signoff-releases & releases=$$!; $(MAKE) signoff-lp & lp=$$!; $(MAKE) signoff-d48 & d48=$$!; \
	  $(MAKE) signoff-grade; wait $$releases; wait $$lp; wait $$d48
	@grep -H . $(BUILD)/signoff_*.status
	@missing=0; for name in $(SIGNOFF_STATUSES); do \
	  test -s $(BUILD)/signoff_$$name.status || { echo "no status for $$name"; missing=1; }; done; \
	  test $$missing = 0 || { echo "sign-off did not run every level and check"; exit 1; }
	@! grep -L -x 0 $(BUILD)/signoff_*.status | grep -q . || { echo "sign-off did not pass at every level"; exit 1; }
	@echo "sign-off passed at every level and configuration, and every check of the project passed"

# releases 1.0.1 and 1.1
signoff-releases:
	( $(call signoff_run,lpm_tile,$(SIGNOFF_TILE_JOBS)) ) & \
	  $(MAKE) top-final top-views; status=$$?; wait; exit $$status
	-tail -12 $(BUILD)/lpm_tile/signoff_full.log
	$(MAKE) release-check; echo $$? > $(BUILD)/signoff_checks_release.status
	$(MAKE) eco1-source eco1-final && $(MAKE) ECO=$(ECO1) top-synth top-views; echo $$? > $(BUILD)/signoff_checks_eco_build.status
	-$(MAKE) power-windows-inputs && $(MAKE) ECO=$(ECO1) power-windows-inputs
	( $(call signoff_run,castlebar_lpm,$(SIGNOFF_TOP_JOBS)) ) & \
	  ( $(call signoff_run,$(ECO1),$(SIGNOFF_TOP_JOBS)) ) & \
	  ( $(MAKE) -k power-windows-benches $(SIGNOFF_WINDOWS_LOAD) ) & \
	  ( $(MAKE) -k ECO=$(ECO1) power-windows-benches $(SIGNOFF_WINDOWS_LOAD) ) & \
	  $(MAKE) -k $(SIGNOFF_BESIDE) $(signoff_commit); echo $$? > $(BUILD)/signoff_checks_beside.status; \
	  $(MAKE) -k $(SIGNOFF_ECO_OWN); echo $$? > $(BUILD)/signoff_checks_eco_own.status; \
	  $(MAKE) -k ECO=$(ECO1) $(SIGNOFF_ECO_BESIDE) $(signoff_commit); \
	  echo $$? > $(BUILD)/signoff_checks_eco_beside.status; wait
	-tail -12 $(BUILD)/castlebar_lpm/signoff_full.log
	-tail -12 $(BUILD)/$(ECO1)/signoff_full.log
	( $(MAKE) -k $(SIGNOFF_WINDOWS) $(SIGNOFF_WINDOWS_LOAD); echo $$? > $(BUILD)/signoff_checks_windows.status ) & \
	  ( $(MAKE) -k ECO=$(ECO1) $(SIGNOFF_WINDOWS) $(SIGNOFF_WINDOWS_LOAD); \
	    echo $$? > $(BUILD)/signoff_checks_eco_windows.status ) & \
	  ( $(MAKE) -k ECO=$(ECO1) $(SIGNOFF_ECO_AFTER) $(signoff_commit); \
	    echo $$? > $(BUILD)/signoff_checks_eco_after.status ) & \
	  $(MAKE) -k $(SIGNOFF_AFTER) $(signoff_commit); echo $$? > $(BUILD)/signoff_checks_after.status; wait

# the 1.25 GHz grade, from release 1.1's patched sources
# The top's sign-off and the pin table's test compare with release 1.1's routed
# top, so they wait, up to three hours, until the other chain has built it.
signoff-grade:
	( $(call signoff_run,lpm_tile_$(SIGNOFF_GRADE),$(SIGNOFF_TILE_JOBS)) ) & \
	  { $(MAKE) eco1-source && $(MAKE) $(grade) top-final top-views; \
	    echo $$? > $(BUILD)/signoff_checks_grade_build.status; }; wait
	-tail -12 $(BUILD)/lpm_tile_$(SIGNOFF_GRADE)/signoff_full.log
	for wait in $$(seq 540); do test -s $(BUILD)/signoff_checks_eco_build.status && break; sleep 20; done
	-$(MAKE) $(grade) power-windows-inputs
	( $(call signoff_run,castlebar_lpm_$(SIGNOFF_GRADE),$(SIGNOFF_TOP_JOBS)) ) & \
	  ( $(MAKE) -k $(grade) power-windows-benches $(SIGNOFF_WINDOWS_LOAD) ) & \
	  $(MAKE) -k $(grade) $(SIGNOFF_GRADE_BESIDE) $(signoff_commit); \
	  echo $$? > $(BUILD)/signoff_checks_grade_beside.status; wait
	-tail -12 $(BUILD)/castlebar_lpm_$(SIGNOFF_GRADE)/signoff_full.log
	( $(MAKE) -k $(grade) $(SIGNOFF_WINDOWS) $(SIGNOFF_WINDOWS_LOAD); \
	    echo $$? > $(BUILD)/signoff_checks_grade_windows.status ) & \
	  $(MAKE) -k $(grade) $(SIGNOFF_GRADE_AFTER) $(signoff_commit); \
	  echo $$? > $(BUILD)/signoff_checks_grade_after.status; wait

# the power-recovered slice, from release 1.1's patched sources
# Like the grade's, its top's sign-off and the pin table's test wait for release
# 1.1's routed top.
signoff-lp:
	( $(call signoff_run,lpm_tile_$(SIGNOFF_LP),$(SIGNOFF_TILE_JOBS)) ) & \
	  { $(MAKE) lp-source && $(MAKE) $(lp) top-final top-views; \
	    echo $$? > $(BUILD)/signoff_checks_lp_build.status; }; wait
	-tail -12 $(BUILD)/lpm_tile_$(SIGNOFF_LP)/signoff_full.log
	for wait in $$(seq 540); do test -s $(BUILD)/signoff_checks_eco_build.status && break; sleep 20; done
	-$(MAKE) $(lp) power-windows-inputs
	( $(call signoff_run,castlebar_lpm_$(SIGNOFF_LP),$(SIGNOFF_TOP_JOBS)) ) & \
	  ( $(MAKE) -k $(lp) power-windows-benches $(SIGNOFF_WINDOWS_LOAD) ) & \
	  $(MAKE) -k $(lp) $(SIGNOFF_LP_BESIDE) $(signoff_commit); \
	  echo $$? > $(BUILD)/signoff_checks_lp_beside.status; wait
	-tail -12 $(BUILD)/castlebar_lpm_$(SIGNOFF_LP)/signoff_full.log
	( $(MAKE) -k $(lp) $(SIGNOFF_WINDOWS) $(SIGNOFF_WINDOWS_LOAD); \
	    echo $$? > $(BUILD)/signoff_checks_lp_windows.status ) & \
	  $(MAKE) -k $(lp) $(SIGNOFF_LP_AFTER) $(signoff_commit); \
	  echo $$? > $(BUILD)/signoff_checks_lp_after.status; wait

# the 384-entry derivative, from release 1.3's patched sources with 48 entries
# Its top has its own outline and pin table, so it waits for no other chain.
signoff-d48:
	( $(call signoff_run,lpm_tile_$(SIGNOFF_D48),$(SIGNOFF_TILE_JOBS)) ) & \
	  { $(MAKE) d48-source && $(MAKE) $(d48) top-final top-views; \
	    echo $$? > $(BUILD)/signoff_checks_d48_build.status; }; wait
	-tail -12 $(BUILD)/lpm_tile_$(SIGNOFF_D48)/signoff_full.log
	-$(MAKE) $(d48) power-windows-inputs
	( $(call signoff_run,castlebar_lpm_$(SIGNOFF_D48),$(SIGNOFF_TOP_JOBS)) ) & \
	  ( $(MAKE) -k $(d48) power-windows-benches $(SIGNOFF_WINDOWS_LOAD) ) & \
	  $(MAKE) -k $(d48) $(SIGNOFF_D48_BESIDE) $(signoff_commit); \
	  echo $$? > $(BUILD)/signoff_checks_d48_beside.status; wait
	-tail -12 $(BUILD)/castlebar_lpm_$(SIGNOFF_D48)/signoff_full.log
	( $(MAKE) -k $(d48) $(SIGNOFF_WINDOWS) $(SIGNOFF_WINDOWS_LOAD); \
	    echo $$? > $(BUILD)/signoff_checks_d48_windows.status ) & \
	  $(MAKE) -k $(d48) $(SIGNOFF_D48_AFTER) $(signoff_commit); \
	  echo $$? > $(BUILD)/signoff_checks_d48_after.status; wait

# a configuration's top pins against its table, and the check's test on a moved and a removed pin
# The tables of the grade and of the power-recovered slice hold release 1.1's
# pins, and the derivative's table its own top's.
pin-table-test:
	bash tests/pin_table/run.sh $(if $(filter 48,$(GRADE)),$(TOP_BUILD),$(BUILD)/$(ECO1))/final.def $(TOP_PIN_TABLE)

# hand-off views of both levels, the integrator's timing check and the tile picture

# an ECO's hand-off and its checks go in its own build folder, and so do the grade's
HANDOFF_ROOT := $(BUILD)$(if $(GRADE)$(ECO),/$(TOP_LEVEL))
HANDOFF := $(HANDOFF_ROOT)/handoff
HANDOFF_RUN ?= unrecorded
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain --untracked-files=no),+modified)
HANDOFF_TILE_REPORT ?= $(TILE_BUILD)/signoff_full/report.json
HANDOFF_TOP_REPORT ?= $(TOP_BUILD)/signoff_full/report.json
HANDOFF_THREADS := 4
HANDOFF_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
SLICE_VIEWS := $(TOP_BUILD)/slice_views
LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
TILE_MODE_SDC := constraints/$(TILE_LEVEL)_func.sdc constraints/$(TILE_LEVEL)_shift.sdc constraints/lpm_tile_common.sdc

# The rules below read other stages' results without naming them as
# prerequisites, so that no hand-off step starts a layout run. A missing
# input fails the step.
.PHONY: handoff handoff-check handoff-check-test handoff-sdc handoff-sdc-test slice-views handoff-picture abstract-test
handoff: $(HANDOFF)/manifest.tsv
slice-views: $(SLICE_VIEWS)/castlebar_lpm.lef

# abstract and timing views of the routed top, one session a corner
$(SLICE_VIEWS)/inputs.stamp: FORCE
	$(call content_stamp,$(TOP_BUILD)/6_final.odb $(TOP_VIEWS)/castlebar_lpm_slow.spef $(foreach corner,$(TOP_CORNERS),$(TILE_VIEWS)/lpm_tile_$(corner).lib) \
	  $(TOP_MODE_SDC) $(TOP_BUILD)/final.gds scripts/handoff/top_views.tcl $(wildcard scripts/handoff/*abstract*.py),)

$(SLICE_VIEWS)/castlebar_lpm.lef: $(SLICE_VIEWS)/inputs.stamp
	rm -rf $(SLICE_VIEWS)/constraints $(SLICE_VIEWS)/*.lib $(SLICE_VIEWS)/*.lef $(SLICE_VIEWS)/castlebar_lpm_shapes.txt
	mkdir -p $(SLICE_VIEWS)/constraints
	$(foreach sdc,$(TOP_MODE_SDC),grep -v set_driving_cell $(sdc) > $(SLICE_VIEWS)/constraints/$(notdir $(sdc));)
	$(foreach corner,$(TOP_CORNERS),\
	  VIEW_CORNER=$(corner) VIEW_DIR=$(abspath $(SLICE_VIEWS)) VIEW_ODB=$(TOP_BUILD)/6_final.odb \
	  VIEW_SPEF=$(TOP_VIEWS)/castlebar_lpm_$(corner).spef VIEW_SDC=$(SLICE_VIEWS)/constraints/$(notdir $(TOP_SDC)) \
	  VIEW_LIBS="$(call CORNER_LIBS,$(CORNER_TAG_$(corner))) $(HANDOFF_SRAM_LIBS) $(TILE_VIEWS)/lpm_tile_$(corner).lib" \
	  VIEW_LEF=$(if $(filter typical,$(corner)),1,0) \
	  $(PNR) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff/top_views.tcl \
	  > $(SLICE_VIEWS)/view_$(corner).log 2>&1 || { tail -20 $(SLICE_VIEWS)/view_$(corner).log; exit 1; };)
	python3 scripts/handoff/open_abstract.py --closed $(SLICE_VIEWS)/castlebar_lpm_closed.lef \
	  --shapes $(SLICE_VIEWS)/castlebar_lpm_shapes.txt --out $@
	python3 scripts/handoff/check_abstract.py --lef $@ --shapes $(SLICE_VIEWS)/castlebar_lpm_shapes.txt \
	  --gds $(TOP_BUILD)/final.gds --layer-map $(LAYER_MAP) > $(SLICE_VIEWS)/abstract_check.rpt || { tail -20 $(SLICE_VIEWS)/abstract_check.rpt; exit 1; }
	grep -E '^(abstract tile|PASS)' $(SLICE_VIEWS)/abstract_check.rpt

# the abstract's check caught on an abstract opened without one top wire
abstract-test:
	bash tests/open_abstract/run.sh

# run-time copies of the kit's sequential libraries, as sign-off's timing reads them
HANDOFF_LIBERTY := $(HANDOFF_ROOT)/handoff_liberty
handoff_libs = $(call gate_free_libs,$(HANDOFF_LIBERTY),$(call CORNER_LIBS,$(1)))
$(HANDOFF_LIBERTY)/stamp:
	rm -rf $(@D)
	$(call gate_free_copies,$(@D),$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))
	touch $@

# hand-off constraints of each level, mode and corner, with no helper
# Written by the timer from a session that reads what sign-off's timing
# reads: the routed layout, the corner's parasitics and then the mode's
# constraints. See scripts/handoff/mean_arrival.tcl for how they differ from
# the committed constraints, which sign-off reads and which stay as they are.
# The hand-off names each level by its module, and the grade's files are
# written from the grade's constraints.
HANDOFF_SDC := $(HANDOFF_ROOT)/handoff_sdc
HANDOFF_SDC_THREADS := 1
HANDOFF_SDC_LEVELS := lpm_tile castlebar_lpm
sdc_source_lpm_tile = constraints/$(TILE_LEVEL)_$(1).sdc
sdc_source_castlebar_lpm = $(TOP_CONSTRAINTS)_$(1).sdc
sdc_def_lpm_tile = $(TILE_BUILD)/final.def
sdc_lefs_lpm_tile = $(EXTRACT_LEFS)
sdc_spef_lpm_tile = $(TILE_VIEWS)/lpm_tile_$(1).spef
sdc_libs_lpm_tile = $(call handoff_libs,$(CORNER_TAG_$(1)))
sdc_def_castlebar_lpm = $(TOP_BUILD)/final.def
sdc_lefs_castlebar_lpm = $(EXTRACT_LEFS) $(TOP_EXTRACT_LEFS)
sdc_spef_castlebar_lpm = $(TOP_VIEWS)/castlebar_lpm_$(1).spef
sdc_libs_castlebar_lpm = $(call handoff_libs,$(CORNER_TAG_$(1))) $(HANDOFF_SRAM_LIBS) $(TILE_VIEWS)/lpm_tile_$(1).lib
HANDOFF_SDC_FILES = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,func shift,$(foreach corner,slow typical fast,\
  $(HANDOFF_SDC)/$(level)/$(level)_$(mode)_$(corner).sdc)))

handoff-sdc: $(HANDOFF_SDC)/stamp
$(HANDOFF_SDC)/inputs.stamp: FORCE
	$(call content_stamp,$(TILE_BUILD)/final.def $(TOP_BUILD)/final.def $(foreach corner,slow typical fast,\
	  $(TILE_VIEWS)/lpm_tile_$(corner).spef $(TOP_VIEWS)/castlebar_lpm_$(corner).spef $(TILE_VIEWS)/lpm_tile_$(corner).lib) \
	  $(TILE_VIEWS)/lpm_tile.lef $(TILE_MODE_SDC) $(TOP_MODE_SDC) scripts/handoff/mean_arrival.tcl,$(HANDOFF_COMMIT))
$(HANDOFF_SDC)/stamp: $(HANDOFF_SDC)/inputs.stamp $(HANDOFF_LIBERTY)/stamp
	rm -rf $(@D)/lpm_tile $(@D)/castlebar_lpm $@
	mkdir -p $(@D)/lpm_tile $(@D)/castlebar_lpm
	@fail=0; $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,func shift,$(foreach corner,slow typical fast,\
	  MEAN_SETTING=layout MEAN_LIBS="$(call sdc_libs_$(level),$(corner))" MEAN_DEF=$(call sdc_def_$(level)) \
	  MEAN_LEFS="$(call sdc_lefs_$(level))" MEAN_SPEF=$(call sdc_spef_$(level),$(corner)) \
	  MEAN_SDC=$(call sdc_source_$(level),$(mode)) MEAN_VARS="$(MODE_VARS_$(mode))" \
	  MEAN_OUT=$(@D)/$(level)/$(level)_$(mode)_$(corner).reference \
	  MEAN_WRITE_SDC=$(@D)/$(level)/$(level)_$(mode)_$(corner).sdc MEAN_COMMIT=$(HANDOFF_COMMIT) \
	  MEAN_LABEL="$(level), mode $(mode), corner $(corner) ($(CORNER_TAG_$(corner)))" \
	  openroad -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit scripts/handoff/mean_arrival.tcl \
	  > $(@D)/$(level)/$(level)_$(mode)_$(corner).log 2>&1 & ))) \
	for job in $$(jobs -p); do wait $$job || fail=1; done; \
	for file in $(HANDOFF_SDC_FILES); do \
	  test -s $$file && grep -q DONE $${file%.sdc}.log || { echo "FAIL $$file"; tail -3 $${file%.sdc}.log; fail=1; }; \
	done; \
	test $$fail = 0 && python3 scripts/handoff/standalone_sdc.py $(HANDOFF_SDC_FILES) && touch $@
	cat $(@D)/*/*.reference | sort | uniq -c

# the standalone check caught on the committed constraints, which call the helper
handoff-sdc-test:
	bash tests/standalone_sdc/run.sh

# one folder with every view of both levels and its manifest
# The layouts are the GDS files that sign-off read, and each view that a
# sign-off report lists must match its recorded checksum.
HANDOFF_VIEWS = \
  lpm_tile:gds:$(TILE_BUILD)/final.gds=lpm_tile.gds lpm_tile:lef:$(TILE_VIEWS)/lpm_tile.lef \
  $(foreach corner,$(TILE_CORNERS),lpm_tile:liberty:$(TILE_VIEWS)/lpm_tile_$(corner).lib) \
  lpm_tile:netlist:$(TILE_VIEWS)/lpm_tile.v \
  $(foreach corner,$(TILE_CORNERS),lpm_tile:spef:$(TILE_VIEWS)/lpm_tile_$(corner).spef) \
  $(foreach mode,func shift,$(foreach corner,slow typical fast,lpm_tile:sdc:$(HANDOFF_SDC)/lpm_tile/lpm_tile_$(mode)_$(corner).sdc)) \
  castlebar_lpm:gds:$(TOP_BUILD)/final.gds=castlebar_lpm.gds castlebar_lpm:lef:$(SLICE_VIEWS)/castlebar_lpm.lef \
  $(foreach corner,$(TOP_CORNERS),castlebar_lpm:liberty:$(SLICE_VIEWS)/castlebar_lpm_$(corner).lib) \
  castlebar_lpm:netlist:$(TOP_VIEWS)/castlebar_lpm.v \
  $(foreach corner,$(TOP_CORNERS),castlebar_lpm:spef:$(TOP_VIEWS)/castlebar_lpm_$(corner).spef) \
  $(foreach mode,func shift,$(foreach corner,slow typical fast,castlebar_lpm:sdc:$(HANDOFF_SDC)/castlebar_lpm/castlebar_lpm_$(mode)_$(corner).sdc))

$(HANDOFF)/manifest.tsv: slice-views handoff-sdc FORCE
	python3 scripts/handoff/collect.py --out $(HANDOFF) --run "$(HANDOFF_RUN)" --commit "$(HANDOFF_COMMIT)" \
	  --signoff lpm_tile=$(HANDOFF_TILE_REPORT) --signoff castlebar_lpm=$(HANDOFF_TOP_REPORT) $(HANDOFF_VIEWS)
	python3 scripts/handoff/integration_figures.py --views $(HANDOFF) --top-def $(TOP_BUILD)/final.def \
	  > $(HANDOFF)/integration_figures.rpt || { tail -3 $(HANDOFF)/integration_figures.rpt; exit 1; }

# the integrator's timing check
# Each level's hand-off netlist, its parasitics and each mode's and corner's
# hand-off constraints, with every tile of the top timed by its Liberty view,
# in a fresh session for each level, corner and mode. It reads the hand-off
# folder and the kit's libraries (the sequential ones as the copies above),
# and no file of the sign-off tool. Its worst slacks must equal the level's
# sign-off report's within 1 ps. HANDOFF_CHECK_VIEWS names another hand-off
# folder, for the check's own test.
HANDOFF_CHECK ?= $(HANDOFF_ROOT)/handoff_check
HANDOFF_CHECK_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK_TOLERANCE_NS := 0.001
HANDOFF_CHECK_LEVELS ?= lpm_tile castlebar_lpm
HANDOFF_REPORT_lpm_tile = $(HANDOFF_TILE_REPORT)
HANDOFF_REPORT_castlebar_lpm = $(HANDOFF_TOP_REPORT)

handoff-check: $(HANDOFF_LIBERTY)/stamp
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)
	@fail=0; \
	python3 scripts/handoff/standalone_sdc.py $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach corner,slow fast,$(foreach mode,func shift,\
	  $(HANDOFF_CHECK_VIEWS)/$(level)/$(level)_$(mode)_$(corner).sdc))) > $(HANDOFF_CHECK)/standalone.txt \
	  || { fail=1; tail -5 $(HANDOFF_CHECK)/standalone.txt; }; \
	$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach corner,slow fast,$(foreach mode,func shift, \
	  CHECK_LEVEL=$(level) CHECK_CORNER=$(CORNER_TAG_$(corner)) CHECK_VIEW_CORNER=$(corner) CHECK_MODE=$(mode) \
	  CHECK_VIEWS=$(abspath $(HANDOFF_CHECK_VIEWS)) CHECK_REPORT_DIR=$(abspath $(HANDOFF_CHECK)) \
	  CHECK_FIGURES=$(abspath $(HANDOFF_CHECK))/$(level)_$(mode)_$(CORNER_TAG_$(corner)).txt \
	  CHECK_CELL_LIBS="$(call handoff_libs,$(CORNER_TAG_$(corner))) $(if $(filter castlebar_lpm,$(level)),$(HANDOFF_SRAM_LIBS))" \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/integrator_timing.tcl \
	  > $(HANDOFF_CHECK)/$(level)_$(mode)_$(CORNER_TAG_$(corner)).log 2>&1 \
	  || { fail=1; tail -5 $(HANDOFF_CHECK)/$(level)_$(mode)_$(CORNER_TAG_$(corner)).log; };))) \
	$(foreach level,$(HANDOFF_CHECK_LEVELS),echo "$(level)"; \
	python3 scripts/handoff/compare_slack.py --tolerance-ns $(HANDOFF_CHECK_TOLERANCE_NS) \
	  --report $(HANDOFF_REPORT_$(level)) \
	  $(foreach corner,SS FF,$(foreach mode,func shift,$(HANDOFF_CHECK)/$(level)_$(mode)_$(corner).txt)) \
	  > $(HANDOFF_CHECK)/$(level)_comparison.txt || fail=1; cat $(HANDOFF_CHECK)/$(level)_comparison.txt;) \
	exit $$fail

# the integrator's check caught on hand-off constraints that still call the
# helper: a copy of the hand-off folder whose top constraints are the
# committed ones, under the hand-off names
HANDOFF_CHECK_TEST := $(HANDOFF_ROOT)/handoff_check_test
handoff-check-test:
	@test -s $(HANDOFF)/manifest.tsv || { echo "FAIL no hand-off folder $(HANDOFF)"; exit 1; }
	rm -rf $(HANDOFF_CHECK_TEST)
	mkdir -p $(HANDOFF_CHECK_TEST)/views/castlebar_lpm
	ln -s $(abspath $(HANDOFF))/lpm_tile $(HANDOFF_CHECK_TEST)/views/lpm_tile
	for file in $(abspath $(HANDOFF))/castlebar_lpm/*; do ln -s $$file $(HANDOFF_CHECK_TEST)/views/castlebar_lpm/; done
	rm $(HANDOFF_CHECK_TEST)/views/castlebar_lpm/*.sdc
	cp constraints/castlebar_lpm_common.sdc $(HANDOFF_CHECK_TEST)/views/castlebar_lpm/
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  cp $(TOP_CONSTRAINTS)_$(mode).sdc $(HANDOFF_CHECK_TEST)/views/castlebar_lpm/castlebar_lpm_$(mode)_$(corner).sdc;))
	if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_LEVELS=castlebar_lpm HANDOFF_CHECK_VIEWS=$(HANDOFF_CHECK_TEST)/views \
	  HANDOFF_CHECK=$(HANDOFF_CHECK_TEST)/check > $(HANDOFF_CHECK_TEST)/check.log 2>&1; then \
	  echo "handoff-check test FAIL: the check passed on constraints that call the helper"; exit 1; fi
	grep -q "sources another file" $(HANDOFF_CHECK_TEST)/check/standalone.txt \
	  || { echo "handoff-check test FAIL: the file check did not refuse the sourced helper"; exit 1; }
	grep -h "brought in the sign-off tool's mean-arrival helper" $(HANDOFF_CHECK_TEST)/check/*.log | head -2
	@test $$(grep -l "brought in the sign-off tool's mean-arrival helper" $(HANDOFF_CHECK_TEST)/check/*.log | wc -l) = 4 \
	  || { echo "handoff-check test FAIL: not every session refused the helper"; exit 1; }
	@echo "handoff-check test PASS: the check fails on constraints that call the helper, in the file check and in all 4 sessions"

# picture of the routed tile's M6 for the integration notes, under 150 kB
# An ECO leaves the tile as it is, and its copy of the picture stays in its
# build folder. The grade's tile is laid out anew, and its picture takes the
# level's name.
HANDOFF_PICTURE := $(HANDOFF_ROOT)/handoff_picture
TILE_PICTURE := $(if $(ECO),$(HANDOFF_PICTURE)/lpm_tile.png,doc/images/$(TILE_LEVEL).png)
handoff-picture: $(TILE_PICTURE)
$(TILE_PICTURE): scripts/handoff/tile_picture.tcl FORCE
	@test -s $(TILE_BUILD)/final.def || { echo "FAIL missing input $(TILE_BUILD)/final.def"; exit 1; }
	mkdir -p $(HANDOFF_PICTURE)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/final.def PICTURE=$(abspath $(HANDOFF_PICTURE))/lpm_tile_m6.png \
	  PICTURE_WIDTH=900 LEF_FILES="$(EXTRACT_LEFS)" \
	  openroad -no_init -no_splash -gui scripts/handoff/tile_picture.tcl > $(HANDOFF_PICTURE)/picture.log 2>&1 \
	  || { tail -5 $(HANDOFF_PICTURE)/picture.log; exit 1; }
	convert $(HANDOFF_PICTURE)/lpm_tile_m6.png -strip -resize 720x -colors 16 PNG8:$@
	@test $$(stat -c %s $@) -lt 153600 || { echo "FAIL $@ is 150 kB or more"; exit 1; }

# small picture of the grade's routed top for the README, under the level's name
ifneq ($(GRADE),)
doc/images/$(TOP_LEVEL).png: $(TOP_BUILD)/castlebar_lpm.png
	convert $< -strip -resize 800x400 $@
endif

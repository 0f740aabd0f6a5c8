# hand-off views of both levels, the integrator's timing check and the tile picture

HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= unrecorded
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain --untracked-files=no),+modified)
HANDOFF_TILE_REPORT ?= $(TILE_BUILD)/signoff_full/report.json
HANDOFF_TOP_REPORT ?= $(TOP_BUILD)/signoff_full/report.json
HANDOFF_THREADS := 4
HANDOFF_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
SLICE_VIEWS := $(TOP_BUILD)/slice_views
LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
TILE_MODE_SDC := constraints/lpm_tile_func.sdc constraints/lpm_tile_shift.sdc constraints/lpm_tile_common.sdc

# The rules below read other stages' results without naming them as
# prerequisites, so that no hand-off step starts a layout run. A missing
# input fails the step.
.PHONY: handoff handoff-check slice-views handoff-picture abstract-test
handoff: $(HANDOFF)/manifest.tsv
slice-views: $(SLICE_VIEWS)/castlebar_lpm.lef
handoff-picture: doc/images/lpm_tile.png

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
	  VIEW_SPEF=$(TOP_VIEWS)/castlebar_lpm_$(corner).spef VIEW_SDC=$(SLICE_VIEWS)/constraints/castlebar_lpm_func.sdc \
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

# one folder with every view of both levels and its manifest
# The layouts are the GDS files that sign-off read, and each view that a
# sign-off report lists must match its recorded checksum.
HANDOFF_VIEWS = \
  lpm_tile:gds:$(TILE_BUILD)/final.gds=lpm_tile.gds lpm_tile:lef:$(TILE_VIEWS)/lpm_tile.lef \
  $(foreach corner,$(TILE_CORNERS),lpm_tile:liberty:$(TILE_VIEWS)/lpm_tile_$(corner).lib) \
  lpm_tile:netlist:$(TILE_VIEWS)/lpm_tile.v \
  $(foreach corner,$(TILE_CORNERS),lpm_tile:spef:$(TILE_VIEWS)/lpm_tile_$(corner).spef) \
  $(foreach sdc,$(TILE_MODE_SDC),lpm_tile:sdc:$(sdc)) \
  castlebar_lpm:gds:$(TOP_BUILD)/final.gds=castlebar_lpm.gds castlebar_lpm:lef:$(SLICE_VIEWS)/castlebar_lpm.lef \
  $(foreach corner,$(TOP_CORNERS),castlebar_lpm:liberty:$(SLICE_VIEWS)/castlebar_lpm_$(corner).lib) \
  castlebar_lpm:netlist:$(TOP_VIEWS)/castlebar_lpm.v \
  $(foreach corner,$(TOP_CORNERS),castlebar_lpm:spef:$(TOP_VIEWS)/castlebar_lpm_$(corner).spef) \
  $(foreach sdc,$(TOP_MODE_SDC),castlebar_lpm:sdc:$(sdc))

$(HANDOFF)/manifest.tsv: slice-views FORCE
	python3 scripts/handoff/collect.py --out $(HANDOFF) --run "$(HANDOFF_RUN)" --commit "$(HANDOFF_COMMIT)" \
	  --signoff lpm_tile=$(HANDOFF_TILE_REPORT) --signoff castlebar_lpm=$(HANDOFF_TOP_REPORT) $(HANDOFF_VIEWS)
	python3 scripts/handoff/integration_figures.py --views $(HANDOFF) --top-def $(TOP_BUILD)/final.def \
	  > $(HANDOFF)/integration_figures.rpt || { tail -3 $(HANDOFF)/integration_figures.rpt; exit 1; }

# the integrator's timing check
# The top's hand-off netlist, its parasitics and each mode's constraints, with
# every tile timed by its Liberty view, in a fresh session for each corner and
# mode. Its worst slacks must equal the sign-off report's within 1 ps.
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_CHECK_TOLERANCE_NS := 0.001

# The kit's clock gates pass the clock only under a condition on their enables,
# so in shift, with scan_en held at 1, the timer would leave every gated flop
# untimed. The check reads run-time copies of the sequential libraries without
# that condition.
HANDOFF_GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";
handoff_check_libs = $(foreach lib,$(call CORNER_LIBS,$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_CHECK)/liberty/$(notdir $(lib)),$(lib)))

handoff-check:
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)/liberty
	@$(foreach lib,$(SLOW_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(lib)),\
	  sed '/$(HANDOFF_GATE_CONDITION)/d' $(lib) > $(HANDOFF_CHECK)/liberty/$(notdir $(lib));))
	@fail=0; \
	$(foreach corner,slow fast,$(foreach mode,func shift, \
	  CHECK_CORNER=$(CORNER_TAG_$(corner)) CHECK_VIEW_CORNER=$(corner) CHECK_MODE=$(mode) \
	  CHECK_VIEWS=$(abspath $(HANDOFF)) CHECK_REPORT_DIR=$(abspath $(HANDOFF_CHECK)) \
	  CHECK_FIGURES=$(abspath $(HANDOFF_CHECK))/$(mode)_$(CORNER_TAG_$(corner)).txt \
	  CHECK_CELL_LIBS="$(call handoff_check_libs,$(CORNER_TAG_$(corner))) $(HANDOFF_SRAM_LIBS)" \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/integrator_timing.tcl \
	  > $(HANDOFF_CHECK)/$(mode)_$(CORNER_TAG_$(corner)).log 2>&1 \
	  || { fail=1; tail -5 $(HANDOFF_CHECK)/$(mode)_$(CORNER_TAG_$(corner)).log; };)) \
	python3 scripts/handoff/compare_slack.py --tolerance-ns $(HANDOFF_CHECK_TOLERANCE_NS) \
	  --report $(HANDOFF_TOP_REPORT) \
	  $(foreach corner,SS FF,$(foreach mode,func shift,$(HANDOFF_CHECK)/$(mode)_$(corner).txt)) | tee $(HANDOFF_CHECK)/comparison.txt || fail=1; \
	exit $$fail

# picture of the routed tile's M6 for the integration notes, under 150 kB
HANDOFF_PICTURE := $(BUILD)/handoff_picture
doc/images/lpm_tile.png: scripts/handoff/tile_picture.tcl FORCE
	@test -s $(TILE_BUILD)/final.def || { echo "FAIL missing input $(TILE_BUILD)/final.def"; exit 1; }
	mkdir -p $(HANDOFF_PICTURE)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/final.def PICTURE=$(abspath $(HANDOFF_PICTURE))/lpm_tile_m6.png \
	  PICTURE_WIDTH=900 LEF_FILES="$(EXTRACT_LEFS)" \
	  openroad -no_init -no_splash -gui scripts/handoff/tile_picture.tcl > $(HANDOFF_PICTURE)/picture.log 2>&1 \
	  || { tail -5 $(HANDOFF_PICTURE)/picture.log; exit 1; }
	convert $(HANDOFF_PICTURE)/lpm_tile_m6.png -strip -resize 720x -colors 16 PNG8:$@
	@test $$(stat -c %s $@) -lt 153600 || { echo "FAIL $@ is 150 kB or more"; exit 1; }

# diagnosis of the 1.25 GHz grade on release 1.1's routed levels
# Sign-off times release 1.1's routed tile and top under the grade's
# configurations, pointed at 1.1's files, and extracts their parasitics. Each
# level, mode and corner is then timed at 800 ps in a session of its own on
# those parasitics, and every endpoint within 30 ps is grouped by the blocks
# that its worst path runs between.
GRADE_DIAGNOSIS := $(BUILD)/grade_diagnosis
GRADE_DIAGNOSIS_SIGNOFF := $(GRADE_DIAGNOSIS)/signoff
GRADE_DIAGNOSIS_THREADS := 2
GRADE_WINDOW := 30
GRADE_SRAM_LEFS := $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeregfile_128x64.lef
GRADE_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
diagnosis_libs_tile = $(call gate_free_libs,$(GRADE_DIAGNOSIS)/liberty,$(call CORNER_LIBS,$(1)))
diagnosis_libs_top = $(call diagnosis_libs_tile,$(1)) $(GRADE_SRAM_LIBS) \
  $(BUILD)/$(diagnosis_tile)/views/lpm_tile_$(if $(filter SS,$(1)),slow,fast).lib
diagnosis_lefs_tile = $(EXTRACT_LEFS)
diagnosis_lefs_top = $(EXTRACT_LEFS) $(GRADE_SRAM_LEFS) $(BUILD)/$(diagnosis_tile)/views/lpm_tile.lef
diagnosis_def_tile = $(BUILD)/$(diagnosis_tile)/final.def
diagnosis_def_top = $(BUILD)/$(diagnosis_top)/final.def
diagnosis_tile = lpm_tile
diagnosis_top = castlebar_lpm_eco1
diagnosis_sdc_tile = constraints/lpm_tile_1250_$(1).sdc
diagnosis_sdc_top = constraints/castlebar_lpm_1250_$(1).sdc

define grade_sessions
	$(call gate_free_copies,$(GRADE_DIAGNOSIS)/liberty,$(SLOW_LIBS) $(FAST_LIBS))
	fail=0; $(foreach level,tile top,$(foreach mode,func shift,$(foreach corner,SS FF,\
	  PATHS_LIBS="$(call diagnosis_libs_$(level),$(corner))" PATHS_LEFS="$(diagnosis_lefs_$(level))" \
	  PATHS_DEF=$(diagnosis_def_$(level)) PATHS_SPEF=$(GRADE_DIAGNOSIS_SIGNOFF)/$(level)/parasitics/$(corner).spef \
	  PATHS_MODE=$(mode) PATHS_SDC=$(call diagnosis_sdc_$(level),$(mode)) PATHS_WINDOW=$(GRADE_WINDOW) \
	  PATHS_OUT=$(GRADE_DIAGNOSIS)/$(level)_$(mode)_$(corner).setup \
	  openroad -exit -no_init -no_splash -threads $(GRADE_DIAGNOSIS_THREADS) scripts/grade/path_report.tcl \
	  > $(GRADE_DIAGNOSIS)/$(level)_$(mode)_$(corner).log 2>&1 & ))) \
	for job in $$(jobs -p); do wait $$job || fail=1; done; \
	test $$fail = 0 || { tail -5 $(GRADE_DIAGNOSIS)/*.log; exit 1; }
	python3 scripts/grade/path_classes.py $(GRADE_DIAGNOSIS)/*.setup > $(GRADE_DIAGNOSIS)/classes.rpt
	cat $(GRADE_DIAGNOSIS)/classes.rpt
endef

.PHONY: grade-diagnosis grade-classes
grade-diagnosis: scripts/grade/path_report.tcl scripts/grade/path_classes.py signoff/lpm_tile_1250.toml \
  signoff/castlebar_lpm_1250.toml
	rm -rf $(GRADE_DIAGNOSIS)
	mkdir -p $(GRADE_DIAGNOSIS_SIGNOFF)
	sed 's|build/lpm_tile_1250/|build/lpm_tile/|' signoff/lpm_tile_1250.toml > $(GRADE_DIAGNOSIS_SIGNOFF)/tile.toml
	sed -e '/^\[frozen\]/,/^keep/d' -e 's|build/castlebar_lpm_1250/|build/castlebar_lpm_eco1/|' \
	  -e 's|build/lpm_tile_1250/|build/lpm_tile/|' signoff/castlebar_lpm_1250.toml > $(GRADE_DIAGNOSIS_SIGNOFF)/top.toml
	$(foreach level,tile top,signoff run $(GRADE_DIAGNOSIS_SIGNOFF)/$(level).toml -j 4 --only slack,clocks \
	  --out $(GRADE_DIAGNOSIS_SIGNOFF)/$(level) > $(GRADE_DIAGNOSIS_SIGNOFF)/$(level).log 2>&1 & ) wait
	tail -n 12 $(GRADE_DIAGNOSIS_SIGNOFF)/tile.log $(GRADE_DIAGNOSIS_SIGNOFF)/top.log
	$(grade_sessions)

# the same grouping on the grade's own routed levels, on the parasitics of
# their sign-off runs (GRADE_CLASSES_RUN names the run's folder), within 160 ps
grade-classes: GRADE_DIAGNOSIS := $(BUILD)/grade_classes
grade-classes: GRADE_DIAGNOSIS_SIGNOFF := $(BUILD)/grade_classes/signoff
grade-classes: diagnosis_tile = lpm_tile_1250
grade-classes: diagnosis_top = castlebar_lpm_1250
grade-classes: GRADE_WINDOW := 160
GRADE_CLASSES_RUN ?= signoff_full
grade-classes: scripts/grade/path_report.tcl scripts/grade/path_classes.py
	rm -rf $(GRADE_DIAGNOSIS)
	mkdir -p $(GRADE_DIAGNOSIS_SIGNOFF)
	ln -s $(abspath $(BUILD))/lpm_tile_1250/$(GRADE_CLASSES_RUN) $(GRADE_DIAGNOSIS_SIGNOFF)/tile
	ln -s $(abspath $(BUILD))/castlebar_lpm_1250/$(GRADE_CLASSES_RUN) $(GRADE_DIAGNOSIS_SIGNOFF)/top
	$(grade_sessions)

# power of the tile and the top by group, from sign-off's tables and from the project's estimate
# The default top is release 1.1's, and GRADE or ECO name another level. The
# estimate simulates the bench of the level that ECO or GRADE names, so release
# 1.1's is run with ECO=castlebar_lpm_eco1. Sign-off's runs are read, never
# started from here.
POWER_ACCOUNT_TOP := $(if $(GRADE)$(ECO),$(TOP_BUILD),$(BUILD)/castlebar_lpm_eco1)
POWER_ACCOUNT_TILE := $(TILE_BUILD)
POWER_ACCOUNT := $(POWER_ACCOUNT_TOP)/analysis/power_account
POWER_ACCOUNT_THREADS := 4
POWER_ACCOUNT_LIMITS := signoff/castlebar_lpm$(GRADE_SUFFIX).limits.toml
POWER_ACCOUNT_FILES := scripts/power_account/account.py scripts/power_account/account.tcl
POWER_ACCOUNT_TILE_LEFS = $(CHECKS_LEFS)
POWER_ACCOUNT_TOP_LEFS = $(CHECKS_LEFS) $(CHECKS_SRAM_LEFS) $(TILE_VIEWS)/lpm_tile.lef

.PHONY: power-account power-account-tile power-account-top power-account-estimate
power-account: power-account-tile power-account-top
power-account-tile: $(POWER_ACCOUNT)/tile/pass
power-account-top: $(POWER_ACCOUNT)/top/pass

# a session on sign-off's own inputs: layout as DEF, libraries, parasitics, loads, activity
# $(1) output folder, $(2) sign-off run, $(3) DEF, $(4) LEF files
define power_account_session
	@mkdir -p $(1)/session
	ACCOUNT_LEFS="$(4)" ACCOUNT_DEF=$(3) ACCOUNT_SDC=$(2)/power/ports.sdc \
	  ACCOUNT_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(2)/power/power.tcl | tr -d '"')" \
	  ACCOUNT_SPEF=$(2)/parasitics/TT.spef ACCOUNT_ACTIVITY=$(2)/activity/activity.tcl \
	  ACCOUNT_OUT=$(1)/session FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads $(POWER_ACCOUNT_THREADS) scripts/power_account/account.tcl \
	  > $(1)/session.log 2>&1 || { tail -20 $(1)/session.log; exit 1; }
	@grep -q '^ACCOUNT DONE' $(1)/session.log || { echo "the session of $(1) did not finish"; exit 1; }
endef

$(POWER_ACCOUNT)/tile/pass: $(POWER_ACCOUNT_FILES) $(POWER_ACCOUNT_TILE)/signoff_full/power/instances.tsv
	rm -f $@
	$(call power_account_session,$(@D),$(POWER_ACCOUNT_TILE)/signoff_full,$(POWER_ACCOUNT_TILE)/final.def,$(POWER_ACCOUNT_TILE_LEFS))
	python3 scripts/power_account/account.py tile $(POWER_ACCOUNT_TILE)/signoff_full/power/instances.tsv \
	  $(@D)/session $(@D) --sdc $(POWER_ACCOUNT_TILE)/signoff_full/power/ports.sdc \
	  --title "$(notdir $(POWER_ACCOUNT_TILE)), sign-off run $(POWER_ACCOUNT_TILE)/signoff_full" | tee $(@D)/account.log
	touch $@

$(POWER_ACCOUNT)/top/pass: $(POWER_ACCOUNT_FILES) $(POWER_ACCOUNT_TOP)/signoff_full/power/instances.tsv \
  $(POWER_ACCOUNT_TILE)/signoff_full/report.json
	rm -f $@
	$(call power_account_session,$(@D),$(POWER_ACCOUNT_TOP)/signoff_full,$(POWER_ACCOUNT_TOP)/final.def,$(POWER_ACCOUNT_TOP_LEFS))
	python3 scripts/power_account/account.py top $(POWER_ACCOUNT_TOP)/signoff_full/power/instances.tsv \
	  $(@D)/session $(@D) --sdc $(POWER_ACCOUNT_TOP)/signoff_full/power/ports.sdc \
	  --report $(POWER_ACCOUNT_TOP)/signoff_full/report.json --tile-report $(POWER_ACCOUNT_TILE)/signoff_full/report.json \
	  --limits $(POWER_ACCOUNT_LIMITS) \
	  --title "$(notdir $(POWER_ACCOUNT_TOP)), sign-off run $(POWER_ACCOUNT_TOP)/signoff_full" | tee $(@D)/account.log
	touch $@

# the project's estimate of the virus run by group, for a tile DEF of any stage
# Only the virus run is simulated. The wires are estimated from the placement
# as in power-runs, and the routed tile's groups are set against sign-off's.
ESTIMATE_DEF ?= $(POWER_ACCOUNT_TILE)/final.def
ESTIMATE_OUT ?= $(POWER_ACCOUNT)/estimate_$(basename $(notdir $(ESTIMATE_DEF)))
ESTIMATE_REFERENCE ?= $(if $(filter final.def,$(notdir $(ESTIMATE_DEF))),$(POWER_ACCOUNT)/tile/groups.json)
power-account-estimate: $(POWER_ACCOUNT_FILES) $(POWER_RUNS_FILES) $(if $(ESTIMATE_REFERENCE),$(POWER_ACCOUNT)/tile/pass) \
  | $(CHECKS_CELLS)
	rm -rf $(ESTIMATE_OUT)
	mkdir -p $(ESTIMATE_OUT)/session
	cp $(ESTIMATE_DEF) $(ESTIMATE_OUT)/lpm_tile.def
	NETLIST_LEFS="$(CHECKS_LEFS)" NETLIST_LIBS="$(TYPICAL_LIBS)" NETLIST_DEF=$(ESTIMATE_OUT)/lpm_tile.def \
	  NETLIST_OUTPUT=$(ESTIMATE_OUT)/lpm_tile.v openroad -no_init -exit scripts/scan_shift/write_netlist.tcl \
	  > $(ESTIMATE_OUT)/netlist.log 2>&1 || { tail $(ESTIMATE_OUT)/netlist.log; exit 1; }
	POWER_LEFS="$(abspath $(CHECKS_LEFS))" POWER_LIBS="$(TYPICAL_LIBS)" POWER_SDC=$(abspath $(TILE_SDC)) \
	  POWER_THREADS=$(POWER_ACCOUNT_THREADS) FLOW_HOME=$(FLOW_HOME)$(CHECKS_BENCH_ENV) \
	  POWER_ONLY=test=virus POWER_INSTANCES=$(abspath $(ESTIMATE_OUT))/instances.tsv \
	  python3 scripts/power_runs/power_runs.py $(ESTIMATE_OUT)/power $(ESTIMATE_OUT)/lpm_tile.v \
	  $(ESTIMATE_OUT)/lpm_tile.def $(CHECKS_CELLS) > $(ESTIMATE_OUT)/power.log 2>&1 \
	  || { tail -20 $(ESTIMATE_OUT)/power.log; exit 1; }
	ACCOUNT_LEFS="$(CHECKS_LEFS)" ACCOUNT_LIBS="$(TYPICAL_LIBS)" ACCOUNT_DEF=$(ESTIMATE_OUT)/lpm_tile.def \
	  ACCOUNT_SDC=$(TILE_SDC) ACCOUNT_SPEF= ACCOUNT_ACTIVITY=$(ESTIMATE_OUT)/power/runs/virus.saif \
	  ACCOUNT_SCOPE=lpm_tb/lpm_tb/dut/u_tile0 ACCOUNT_OUT=$(ESTIMATE_OUT)/session FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads $(POWER_ACCOUNT_THREADS) scripts/power_account/account.tcl \
	  > $(ESTIMATE_OUT)/session.log 2>&1 || { tail -20 $(ESTIMATE_OUT)/session.log; exit 1; }
	grep -q '^ACCOUNT DONE' $(ESTIMATE_OUT)/session.log
	python3 scripts/power_account/account.py tile $(ESTIMATE_OUT)/instances.tsv $(ESTIMATE_OUT)/session $(ESTIMATE_OUT) \
	  $(if $(ESTIMATE_REFERENCE),--reference $(ESTIMATE_REFERENCE)) \
	  --title "estimate of the virus run on $(ESTIMATE_DEF), wires from the placement" | tee $(ESTIMATE_OUT)/account.log

# testbench runs: Verilator for the two-state runs, poppy for the four-state run

SIM_THREADS := 4
SIM_PERIOD_NS := 0.889
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

# ECO=name runs the bench on that ECO's patched copy, which the copy's stamp
# brings up to date. GRADE=1250 runs release 1.1's patched copy at the speed
# grade's clock period, and GRADE=lp its own copy (make lp-source).
ifneq ($(GRADE),)
SIM_PERIOD_NS := $(if $(filter 1250,$(GRADE)),0.8,0.889)
SIM_SOURCE := $(BUILD)/$(GRADE_SOURCE)/src
SIM_SOURCE_STAMP := $(BUILD)/$(GRADE_SOURCE)/source.stamp
SIM_BUILD := $(BUILD)/$(TOP_LEVEL)/sim
SIM_DESIGN := designs/$(TOP_LEVEL).json
SIM_MODELS := $(SIM_SOURCE)/tb/macros/fakeram_256x64.sv $(SIM_SOURCE)/tb/macros/fakeregfile_128x64.sv
SIM_BENCH := $(SIM_SOURCE)/tb/lpm_tb.sv
else ifeq ($(ECO),)
SIM_BUILD := $(BUILD)/sim
SIM_DESIGN := designs/castlebar_lpm.json
SIM_MODELS := tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv
SIM_BENCH := tb/lpm_tb.sv
else
SIM_SOURCE := $(BUILD)/$(ECO)/src
SIM_SOURCE_STAMP := $(BUILD)/$(ECO)/source.stamp
SIM_BUILD := $(BUILD)/$(ECO)/sim
SIM_DESIGN := designs/$(ECO).json
SIM_MODELS := $(SIM_SOURCE)/tb/macros/fakeram_256x64.sv $(SIM_SOURCE)/tb/macros/fakeregfile_128x64.sv
SIM_BENCH := $(SIM_SOURCE)/tb/lpm_tb.sv
endif
SIM_RTL = $(call design_files,$(SIM_DESIGN))
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_TESTS := lookups counters idle_bank core_reset reg_reset both_resets rewrite ecc counter_race regmap entries virus
SIM_RUNS := $(addprefix sim-,$(SIM_TESTS))

.PHONY: sim sim-build sim-xcheck sim-tile-ports eco1-bench-test $(SIM_RUNS)

sim: $(SIM_RUNS) sim-tile-ports

ifneq ($(SIM_SOURCE_STAMP),)
$(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH): $(SIM_SOURCE_STAMP) ;
endif

sim-build: $(SIM_BUILD)/obj/lpm_tb

# the kit's cell models serve only the clock gate; they are read as a library
$(SIM_BUILD)/obj/lpm_tb: $(SIM_DESIGN) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_BUILD)
	verilator --binary --timing -j $(SIM_THREADS) --top-module lpm_tb --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(SIM_BUILD)/obj -o lpm_tb $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) -v $(SIM_CELLS) \
	  > $(SIM_BUILD)/build.log 2>&1 || { grep -m 20 '%Error' $(SIM_BUILD)/build.log; exit 1; }

# a run passes on exit 0 with BENCH PASS as its last line of its own
$(SIM_RUNS): sim-%: $(SIM_BUILD)/obj/lpm_tb
	@start=$$(date +%s.%N); \
	$< +verilator+seed+1 +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' $(SIM_BUILD)/$*.log | grep -v '^\s*$$' | tail -n 1); \
	grep '^FIGURE ' $(SIM_BUILD)/$*.log || true; \
	if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  printf 'sim %-13s pass %6.1f s\n' $* $$seconds; \
	else \
	  grep -m 3 -e mismatch -e '%Error' $(SIM_BUILD)/$*.log; printf 'sim %-13s FAIL %6.1f s\n' $* $$seconds; exit 1; \
	fi

# the tile's own bench, on its ports alone
SIM_TILE_DESIGN := designs/$(TILE_LEVEL).json
SIM_TILE_RTL = $(call design_files,$(SIM_TILE_DESIGN))
SIM_TILE_BENCH := tb/lpm_tile_monitor.sv tb/lpm_tile_tb.sv

$(SIM_BUILD)/tile_obj/lpm_tile_tb: $(SIM_TILE_DESIGN) $(SIM_TILE_RTL) $(SIM_TILE_BENCH)
	mkdir -p $(SIM_BUILD)
	verilator --binary --timing -j $(SIM_THREADS) --top-module lpm_tile_tb --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --Mdir $(SIM_BUILD)/tile_obj -o lpm_tile_tb $(SIM_TILE_RTL) $(SIM_TILE_BENCH) -v $(SIM_CELLS) \
	  > $(SIM_BUILD)/tile_build.log 2>&1 || { grep -m 20 '%Error' $(SIM_BUILD)/tile_build.log; exit 1; }

sim-tile-ports: $(SIM_BUILD)/tile_obj/lpm_tile_tb
	@$< +verilator+seed+1 +test=ports +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/tile_ports.log 2>&1; status=$$?; \
	last=$$(grep -v -e '^- ' $(SIM_BUILD)/tile_ports.log | grep -v '^\s*$$' | tail -n 1); \
	if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  printf 'sim %-13s pass\n' tile_ports; \
	else \
	  grep -m 3 -e mismatch -e '%Error' $(SIM_BUILD)/tile_ports.log; printf 'sim %-13s FAIL\n' tile_ports; exit 1; \
	fi

# four-state run: no control output may be unknown once reset has acted
sim-xcheck: $(SIM_DESIGN) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_BUILD)
	@start=$$(date +%s.%N); \
	poppy sim --top lpm_tb --timescale 1ns/1ps -nospecify --seed 1 --threads $(SIM_THREADS) \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) -v $(SIM_CELLS) +test=lookups +xcheck +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_BUILD)/xcheck.log 2>&1; status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' $(SIM_BUILD)/xcheck.log | grep -v '^\s*$$' | tail -n 1); \
	if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  printf 'sim %-13s pass %6.1f s\n' xcheck $$seconds; \
	else \
	  grep -m 3 -e mismatch -e rror $(SIM_BUILD)/xcheck.log; printf 'sim %-13s FAIL %6.1f s\n' xcheck $$seconds; exit 1; \
	fi

# The saturating counters' bench on the frozen RTL, which wraps: test=counters
# must fail, and first at a saturation check, for the new case to tell the two
# designs apart.
ECO1_BENCH_TEST := $(BUILD)/castlebar_lpm_eco1/bench_test
ECO1_BENCH := $(BUILD)/castlebar_lpm_eco1/src/tb/lpm_tb.sv
ECO1_FROZEN_RTL = $(call design_files,designs/castlebar_lpm.json)
ECO1_FROZEN_MODELS := tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv

$(ECO1_BENCH_TEST)/obj/lpm_tb: $(BUILD)/castlebar_lpm_eco1/source.stamp designs/castlebar_lpm.json $(ECO1_FROZEN_RTL) \
  $(ECO1_FROZEN_MODELS)
	mkdir -p $(ECO1_BENCH_TEST)
	verilator --binary --timing -j $(SIM_THREADS) --top-module lpm_tb --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(ECO1_BENCH_TEST)/obj -o lpm_tb $(ECO1_FROZEN_RTL) $(ECO1_FROZEN_MODELS) $(ECO1_BENCH) -v $(SIM_CELLS) \
	  > $(ECO1_BENCH_TEST)/build.log 2>&1 || { grep -m 20 '%Error' $(ECO1_BENCH_TEST)/build.log; exit 1; }

eco1-bench-test: $(ECO1_BENCH_TEST)/obj/lpm_tb
	@log=$(ECO1_BENCH_TEST)/counters.log; \
	$< +verilator+seed+1 +test=counters +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	first=$$(grep -m 1 '^mismatch' $$log); \
	echo "frozen RTL, test=counters: $${first:-no mismatch}"; \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	  echo "eco1-bench-test FAIL: the run did not fail"; exit 1; \
	elif ! echo "$$first" | grep -Eq '\): saturation: counter [0-9]+ read 0x[0-9a-f]{8}, expected 0xffffffff$$'; then \
	  echo "eco1-bench-test FAIL: the first mismatch is not a saturation check"; exit 1; \
	fi; \
	echo "eco1-bench-test pass"

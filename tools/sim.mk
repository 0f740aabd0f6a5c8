# testbench runs: Verilator for the two-state runs, poppy for the four-state run

SIM_BUILD := $(BUILD)/sim
SIM_THREADS := 4
SIM_PERIOD_NS := 0.889
SIM_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/castlebar_lpm.json'))['files']))")
SIM_MODELS := tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv
SIM_BENCH := tb/lpm_tb.sv
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_TESTS := lookups counters idle_bank core_reset reg_reset both_resets rewrite ecc counter_race regmap entries virus
SIM_RUNS := $(addprefix sim-,$(SIM_TESTS))

.PHONY: sim sim-build sim-xcheck sim-tile-ports $(SIM_RUNS)

sim: $(SIM_RUNS) sim-tile-ports

sim-build: $(SIM_BUILD)/obj/lpm_tb

# the kit's cell models serve only the clock gate; they are read as a library
$(SIM_BUILD)/obj/lpm_tb: designs/castlebar_lpm.json $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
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
SIM_TILE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/lpm_tile.json'))['files']))")
SIM_TILE_BENCH := tb/lpm_tile_monitor.sv tb/lpm_tile_tb.sv

$(SIM_BUILD)/tile_obj/lpm_tile_tb: designs/lpm_tile.json $(SIM_TILE_RTL) $(SIM_TILE_BENCH)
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
sim-xcheck: designs/castlebar_lpm.json $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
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

# the virus run's trace of the tile's ports over the power window, at RTL
TILE_PORT_VCD := $(TILE_BUILD)/power_test/ports.vcd
TILE_PORT_SCOPE := lpm_tb/lpm_tb/dut/u_tile0
TILE_PORT_VCD_FILES := scripts/power_runs/tile_port_vcd.py scripts/power_runs/vcd_main.cpp

.PHONY: tile-port-vcd
tile-port-vcd: $(TILE_PORT_VCD)

$(TILE_PORT_VCD): $(TILE_PORT_VCD_FILES) $(SIM_DESIGN) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
  signoff/$(TILE_LEVEL).toml
	mkdir -p $(@D)
	PORT_VCD_THREADS=$(SIM_THREADS) python3 scripts/power_runs/tile_port_vcd.py $(@D) $(SIM_DESIGN) \
	  signoff/$(TILE_LEVEL).toml $(SIM_CELLS) > $(@D)/ports.log 2>&1 || { tail -5 $(@D)/ports.log; exit 1; }
	tail -3 $(@D)/ports.log

# lpm_tile_1250: the search tile of the 1.25 GHz speed grade, hardened once and placed
# eight times in castlebar_lpm_1250; the same tile and function as lpm_tile, with the
# core clock at 800 ps
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 26,000 placed cells a tile
cells = 52000

[limits]
# 3% of supply at 1.2 times the power-virus power is 2.5% at 1.0 times; the tile's
# share is 1.0% and the top's 1.5%, as at 1.125 GHz
ir_drop_pct = 1.0

[power]
workload = "test=virus"

[routing]
# tiles route on M1 to M6 only
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional, 1.25 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the outline of lpm_tile: 1.25 to 1, sized for 52% utilization after routing
[[goal]]
figure = "die_area_um2"
max = 6700

# power-virus run, set-up included
[[goal]]
figure = "bench_virus_total_cycles"
max = 49999

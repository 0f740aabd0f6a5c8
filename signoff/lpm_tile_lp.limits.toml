# lpm_tile_lp: the search tile of the 1.125 GHz grade with its power recovered, hardened
# once and placed eight times in castlebar_lpm_lp; the function, clock and outline of lpm_tile
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 26,000 placed cells a tile
cells = 52000

[limits]
# 3% of supply at 1.2 times the power-virus power is 2.5% at 1.0 times, since static drop
# is linear in current; fed at its own M6 supply pins, the tile's share of that total is 1.0%
# and the top's 1.5%
ir_drop_pct = 1.0

[power]
workload = "test=virus"
# the virus window that the bench prints, as for lpm_tile
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

[routing]
# tiles route on M1 to M6 only
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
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

# standard-cell power of the virus window at TT: lpm_tile reads 6.640 mW, and the
# recovery asks for at least 9.6% less
[[goal]]
figure = "power_mw"
max = 6.00

# lpm_tile_48: the search tile of the 384-entry derivative, with 48 entries, hardened once
# and placed eight times in castlebar_lpm_48; the function and clocks of lpm_tile_lp
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 13,000 placed cells for 48 entries, 77% of the 16,700
# that a 64-entry tile places, since its key and port logic is fixed
cells = 26000

[limits]
# 3% of supply at 1.2 times the power-virus power is 2.5% at 1.0 times, since static drop
# is linear in current; fed at its own M6 supply pins, the tile's share of that total is 1.0%
# and the top's 1.5%
ir_drop_pct = 1.0

[power]
workload = "test=virus"
# the virus window that the bench prints, as for lpm_tile_lp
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

# the outline: 1.25 to 1, sized for 52% utilization after routing from the tile's own
# synthesis; 77% of lpm_tile's 6,643 um2 is about 5,150 um2, and utilization itself is
# held by the project's layout check
[[goal]]
figure = "die_area_um2"
max = 5500

# power-virus run, set-up included
[[goal]]
figure = "bench_virus_total_cycles"
max = 49999

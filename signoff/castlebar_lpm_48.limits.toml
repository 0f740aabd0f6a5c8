# castlebar_lpm_48: the top of the 384-entry derivative, with eight lpm_tile_48 instances,
# the four SRAMs of castlebar_lpm and the spine logic; the function and clocks of
# castlebar_lpm_lp on its own outline
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 10,000 cells
cells = 20000

[limits]
# 3% of supply at 1.2 times the power-virus power is 2.5% at 1.0 times, since static drop
# is linear in current; fed at the bumps with the tiles as macros, the top's share of that
# total is 1.5%, each tile's 1.0%
ir_drop_pct = 1.5

[power]
workload = "test=virus"
# SRAM power in the virus run: 4 mW for one read a cycle of a 256x64, and 3 mW an access
# for a 128x64 that is read and written every cycle
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 6.0
# the virus window that the bench prints, as for castlebar_lpm_lp
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

[routing]
# signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# register port clock, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# keys from the adjacent parser
[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"

# results to the next stage across the pipeline
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 10.0

# register port, against reg_clk
[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# one lookup a cycle, back to back, from the power-virus run
[[goal]]
figure = "bench_lookups_per_cycle_pct"
min = 100

# key accepted to result valid
[[goal]]
figure = "bench_latency_cycles"
max = 22

# the outline: 350 x 200 um, 7 x 4 whole bump sites at 50 um, the smallest whole-pitch die
# that holds two rows of four lpm_tile_48 and the spine
[[goal]]
figure = "die_area_um2"
min = 70000
max = 70000

# power-virus run, set-up included
[[goal]]
figure = "bench_virus_total_cycles"
max = 49999

include = "signoff/lpm_tile_48.limits.toml"
design = "designs/lpm_tile_48.json"

[files]
synth = "build/lpm_tile_48/synth.v"
def = "build/lpm_tile_48/final.def"
gds = "build/lpm_tile_48/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/lpm_tile_48_func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/lpm_tile_48_shift.sdc"]

# spine ports
# Inputs come from the spine's distribution registers over about 100 um of wire. Outputs feed
# the spine's eight-way select over about 200 um, which loads each of them with 35 fF.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 35.0

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 35.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after placement"

# the tile's own ports, which the top's bench may not reach: hit_valid alone changes no output of the top
[[extra_bench]]
top = "lpm_tile_tb"
files = ["build/castlebar_lpm_48/src/tb/lpm_tile_monitor.sv", "build/castlebar_lpm_48/src/tb/lpm_tile_tb.sv"]
plusargs = ["+test=ports"]
timescale = "1ns/1ps"

# SRAM models for the top's bench, which runs the tile in place
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

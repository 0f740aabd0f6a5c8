include = "signoff/castlebar_lpm_lp.limits.toml"
design = "designs/castlebar_lpm_lp.json"

# release 1.3: release 1.1's function and clocks with its power recovered, re-implemented;
# a drop-in for 1.1, whose routed top holds its ports, pins, pin order and outline
[files]
synth = "build/castlebar_lpm_lp/synth.v"
def = "build/castlebar_lpm_lp/final.def"
gds = "build/castlebar_lpm_lp/final.gds"

[frozen]
start = "build/castlebar_lpm_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/castlebar_lpm_lp_func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/castlebar_lpm_lp_shift.sdc"]

# ports in shift, with the functional budgets
[[timing.port]]
name = "key_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
load_ff = 10.0

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan ports in func, with the key and result budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# clocks and resets
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# hardened search tile
[[macro]]
name = "lpm_tile"
lef = "build/lpm_tile_lp/views/lpm_tile.lef"
gds = "build/lpm_tile_lp/final.gds"
report = "build/lpm_tile_lp/signoff_full/report.json"
lib = { slow = "build/lpm_tile_lp/views/lpm_tile_slow.lib", typical = "build/lpm_tile_lp/views/lpm_tile_typical.lib", fast = "build/lpm_tile_lp/views/lpm_tile_fast.lib" }
model = ["build/castlebar_lpm_lp/src/rtl/lpm_tile.sv", "build/castlebar_lpm_lp/src/rtl/lpm_tile_key_pipe.sv", "build/castlebar_lpm_lp/src/rtl/lpm_tile_stage.sv", "build/castlebar_lpm_lp/src/rtl/lpm_tile_entries.sv", "build/castlebar_lpm_lp/src/rtl/lpm_tile_prio_enc.sv", "build/castlebar_lpm_lp/src/rtl/lpm_clock_gate.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after placement"

# synchronizers into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level", "u_regport.reg_hold", "u_reg_reset_sync.release_second"]
reason = "request level, register side hold and register port reset, each through a two-flop lpm_sync in clk"

# synchronizers into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.ack_level", "u_regport.core_run"]
reason = "acknowledge level and core run flag, each through a two-flop lpm_sync in reg_clk"

# held request fields
[[crossing]]
scheme = "qualified"
from = ["u_regport.held_we", "u_regport.held_addr", "u_regport.held_wdata"]
gated_by = ["u_regport.u_req_sync.q"]
reason = "the fields are held still while the request level is high, and the core loads them only after the synchronized request"

# return data
[[crossing]]
scheme = "qualified"
from = ["u_regport.return_data"]
gated_by = ["u_regport.u_ack_sync.q"]
reason = "the return register is loaded before the acknowledge level rises, and rp_rdata loads it only after the synchronized acknowledge"

# raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each raw reset clears only the catch flops of its own domain's lpm_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay outside the scan chains, so shift leaves them as they are in func"

# power
# The virus window is the limits' own, so it is not set here.
[power]

# bumps
# Bumps sit at (25 + 50 i, 25 + 50 j) um on the 400 x 200 um die, VDD where i + j is even.
# Each holds its own net's M9 straps at the bump's voltage within the 20 um square about its
# center. The straps are 2 um wide at an 8 um pitch, so every strap in a square is listed as
# ten 2 um squares along it, the same shapes as the layout's bump pins.
sources.VDD = [
  ["M9", 18, 16], ["M9", 18, 18], ["M9", 18, 20], ["M9", 18, 22], ["M9", 18, 24], ["M9", 18, 26],
  ["M9", 18, 28], ["M9", 18, 30], ["M9", 18, 32], ["M9", 18, 34], ["M9", 18, 116], ["M9", 18, 118],
  ["M9", 18, 120], ["M9", 18, 122], ["M9", 18, 124], ["M9", 18, 126], ["M9", 18, 128], ["M9", 18, 130],
  ["M9", 18, 132], ["M9", 18, 134], ["M9", 26, 16], ["M9", 26, 18], ["M9", 26, 20], ["M9", 26, 22],
  ["M9", 26, 24], ["M9", 26, 26], ["M9", 26, 28], ["M9", 26, 30], ["M9", 26, 32], ["M9", 26, 34],
  ["M9", 26, 116], ["M9", 26, 118], ["M9", 26, 120], ["M9", 26, 122], ["M9", 26, 124], ["M9", 26, 126],
  ["M9", 26, 128], ["M9", 26, 130], ["M9", 26, 132], ["M9", 26, 134], ["M9", 34, 16], ["M9", 34, 18],
  ["M9", 34, 20], ["M9", 34, 22], ["M9", 34, 24], ["M9", 34, 26], ["M9", 34, 28], ["M9", 34, 30],
  ["M9", 34, 32], ["M9", 34, 34], ["M9", 34, 116], ["M9", 34, 118], ["M9", 34, 120], ["M9", 34, 122],
  ["M9", 34, 124], ["M9", 34, 126], ["M9", 34, 128], ["M9", 34, 130], ["M9", 34, 132], ["M9", 34, 134],
  ["M9", 66, 66], ["M9", 66, 68], ["M9", 66, 70], ["M9", 66, 72], ["M9", 66, 74], ["M9", 66, 76],
  ["M9", 66, 78], ["M9", 66, 80], ["M9", 66, 82], ["M9", 66, 84], ["M9", 66, 166], ["M9", 66, 168],
  ["M9", 66, 170], ["M9", 66, 172], ["M9", 66, 174], ["M9", 66, 176], ["M9", 66, 178], ["M9", 66, 180],
  ["M9", 66, 182], ["M9", 66, 184], ["M9", 74, 66], ["M9", 74, 68], ["M9", 74, 70], ["M9", 74, 72],
  ["M9", 74, 74], ["M9", 74, 76], ["M9", 74, 78], ["M9", 74, 80], ["M9", 74, 82], ["M9", 74, 84],
  ["M9", 74, 166], ["M9", 74, 168], ["M9", 74, 170], ["M9", 74, 172], ["M9", 74, 174], ["M9", 74, 176],
  ["M9", 74, 178], ["M9", 74, 180], ["M9", 74, 182], ["M9", 74, 184], ["M9", 82, 66], ["M9", 82, 68],
  ["M9", 82, 70], ["M9", 82, 72], ["M9", 82, 74], ["M9", 82, 76], ["M9", 82, 78], ["M9", 82, 80],
  ["M9", 82, 82], ["M9", 82, 84], ["M9", 82, 166], ["M9", 82, 168], ["M9", 82, 170], ["M9", 82, 172],
  ["M9", 82, 174], ["M9", 82, 176], ["M9", 82, 178], ["M9", 82, 180], ["M9", 82, 182], ["M9", 82, 184],
  ["M9", 122, 16], ["M9", 122, 18], ["M9", 122, 20], ["M9", 122, 22], ["M9", 122, 24], ["M9", 122, 26],
  ["M9", 122, 28], ["M9", 122, 30], ["M9", 122, 32], ["M9", 122, 34], ["M9", 122, 116], ["M9", 122, 118],
  ["M9", 122, 120], ["M9", 122, 122], ["M9", 122, 124], ["M9", 122, 126], ["M9", 122, 128], ["M9", 122, 130],
  ["M9", 122, 132], ["M9", 122, 134], ["M9", 130, 16], ["M9", 130, 18], ["M9", 130, 20], ["M9", 130, 22],
  ["M9", 130, 24], ["M9", 130, 26], ["M9", 130, 28], ["M9", 130, 30], ["M9", 130, 32], ["M9", 130, 34],
  ["M9", 130, 116], ["M9", 130, 118], ["M9", 130, 120], ["M9", 130, 122], ["M9", 130, 124], ["M9", 130, 126],
  ["M9", 130, 128], ["M9", 130, 130], ["M9", 130, 132], ["M9", 130, 134], ["M9", 170, 66], ["M9", 170, 68],
  ["M9", 170, 70], ["M9", 170, 72], ["M9", 170, 74], ["M9", 170, 76], ["M9", 170, 78], ["M9", 170, 80],
  ["M9", 170, 82], ["M9", 170, 84], ["M9", 170, 166], ["M9", 170, 168], ["M9", 170, 170], ["M9", 170, 172],
  ["M9", 170, 174], ["M9", 170, 176], ["M9", 170, 178], ["M9", 170, 180], ["M9", 170, 182], ["M9", 170, 184],
  ["M9", 178, 66], ["M9", 178, 68], ["M9", 178, 70], ["M9", 178, 72], ["M9", 178, 74], ["M9", 178, 76],
  ["M9", 178, 78], ["M9", 178, 80], ["M9", 178, 82], ["M9", 178, 84], ["M9", 178, 166], ["M9", 178, 168],
  ["M9", 178, 170], ["M9", 178, 172], ["M9", 178, 174], ["M9", 178, 176], ["M9", 178, 178], ["M9", 178, 180],
  ["M9", 178, 182], ["M9", 178, 184], ["M9", 218, 16], ["M9", 218, 18], ["M9", 218, 20], ["M9", 218, 22],
  ["M9", 218, 24], ["M9", 218, 26], ["M9", 218, 28], ["M9", 218, 30], ["M9", 218, 32], ["M9", 218, 34],
  ["M9", 218, 116], ["M9", 218, 118], ["M9", 218, 120], ["M9", 218, 122], ["M9", 218, 124], ["M9", 218, 126],
  ["M9", 218, 128], ["M9", 218, 130], ["M9", 218, 132], ["M9", 218, 134], ["M9", 226, 16], ["M9", 226, 18],
  ["M9", 226, 20], ["M9", 226, 22], ["M9", 226, 24], ["M9", 226, 26], ["M9", 226, 28], ["M9", 226, 30],
  ["M9", 226, 32], ["M9", 226, 34], ["M9", 226, 116], ["M9", 226, 118], ["M9", 226, 120], ["M9", 226, 122],
  ["M9", 226, 124], ["M9", 226, 126], ["M9", 226, 128], ["M9", 226, 130], ["M9", 226, 132], ["M9", 226, 134],
  ["M9", 234, 16], ["M9", 234, 18], ["M9", 234, 20], ["M9", 234, 22], ["M9", 234, 24], ["M9", 234, 26],
  ["M9", 234, 28], ["M9", 234, 30], ["M9", 234, 32], ["M9", 234, 34], ["M9", 234, 116], ["M9", 234, 118],
  ["M9", 234, 120], ["M9", 234, 122], ["M9", 234, 124], ["M9", 234, 126], ["M9", 234, 128], ["M9", 234, 130],
  ["M9", 234, 132], ["M9", 234, 134], ["M9", 266, 66], ["M9", 266, 68], ["M9", 266, 70], ["M9", 266, 72],
  ["M9", 266, 74], ["M9", 266, 76], ["M9", 266, 78], ["M9", 266, 80], ["M9", 266, 82], ["M9", 266, 84],
  ["M9", 266, 166], ["M9", 266, 168], ["M9", 266, 170], ["M9", 266, 172], ["M9", 266, 174], ["M9", 266, 176],
  ["M9", 266, 178], ["M9", 266, 180], ["M9", 266, 182], ["M9", 266, 184], ["M9", 274, 66], ["M9", 274, 68],
  ["M9", 274, 70], ["M9", 274, 72], ["M9", 274, 74], ["M9", 274, 76], ["M9", 274, 78], ["M9", 274, 80],
  ["M9", 274, 82], ["M9", 274, 84], ["M9", 274, 166], ["M9", 274, 168], ["M9", 274, 170], ["M9", 274, 172],
  ["M9", 274, 174], ["M9", 274, 176], ["M9", 274, 178], ["M9", 274, 180], ["M9", 274, 182], ["M9", 274, 184],
  ["M9", 282, 66], ["M9", 282, 68], ["M9", 282, 70], ["M9", 282, 72], ["M9", 282, 74], ["M9", 282, 76],
  ["M9", 282, 78], ["M9", 282, 80], ["M9", 282, 82], ["M9", 282, 84], ["M9", 282, 166], ["M9", 282, 168],
  ["M9", 282, 170], ["M9", 282, 172], ["M9", 282, 174], ["M9", 282, 176], ["M9", 282, 178], ["M9", 282, 180],
  ["M9", 282, 182], ["M9", 282, 184], ["M9", 322, 16], ["M9", 322, 18], ["M9", 322, 20], ["M9", 322, 22],
  ["M9", 322, 24], ["M9", 322, 26], ["M9", 322, 28], ["M9", 322, 30], ["M9", 322, 32], ["M9", 322, 34],
  ["M9", 322, 116], ["M9", 322, 118], ["M9", 322, 120], ["M9", 322, 122], ["M9", 322, 124], ["M9", 322, 126],
  ["M9", 322, 128], ["M9", 322, 130], ["M9", 322, 132], ["M9", 322, 134], ["M9", 330, 16], ["M9", 330, 18],
  ["M9", 330, 20], ["M9", 330, 22], ["M9", 330, 24], ["M9", 330, 26], ["M9", 330, 28], ["M9", 330, 30],
  ["M9", 330, 32], ["M9", 330, 34], ["M9", 330, 116], ["M9", 330, 118], ["M9", 330, 120], ["M9", 330, 122],
  ["M9", 330, 124], ["M9", 330, 126], ["M9", 330, 128], ["M9", 330, 130], ["M9", 330, 132], ["M9", 330, 134],
  ["M9", 370, 66], ["M9", 370, 68], ["M9", 370, 70], ["M9", 370, 72], ["M9", 370, 74], ["M9", 370, 76],
  ["M9", 370, 78], ["M9", 370, 80], ["M9", 370, 82], ["M9", 370, 84], ["M9", 370, 166], ["M9", 370, 168],
  ["M9", 370, 170], ["M9", 370, 172], ["M9", 370, 174], ["M9", 370, 176], ["M9", 370, 178], ["M9", 370, 180],
  ["M9", 370, 182], ["M9", 370, 184], ["M9", 378, 66], ["M9", 378, 68], ["M9", 378, 70], ["M9", 378, 72],
  ["M9", 378, 74], ["M9", 378, 76], ["M9", 378, 78], ["M9", 378, 80], ["M9", 378, 82], ["M9", 378, 84],
  ["M9", 378, 166], ["M9", 378, 168], ["M9", 378, 170], ["M9", 378, 172], ["M9", 378, 174], ["M9", 378, 176],
  ["M9", 378, 178], ["M9", 378, 180], ["M9", 378, 182], ["M9", 378, 184],
]
sources.VSS = [
  ["M9", 22, 66], ["M9", 22, 68], ["M9", 22, 70], ["M9", 22, 72], ["M9", 22, 74], ["M9", 22, 76],
  ["M9", 22, 78], ["M9", 22, 80], ["M9", 22, 82], ["M9", 22, 84], ["M9", 22, 166], ["M9", 22, 168],
  ["M9", 22, 170], ["M9", 22, 172], ["M9", 22, 174], ["M9", 22, 176], ["M9", 22, 178], ["M9", 22, 180],
  ["M9", 22, 182], ["M9", 22, 184], ["M9", 30, 66], ["M9", 30, 68], ["M9", 30, 70], ["M9", 30, 72],
  ["M9", 30, 74], ["M9", 30, 76], ["M9", 30, 78], ["M9", 30, 80], ["M9", 30, 82], ["M9", 30, 84],
  ["M9", 30, 166], ["M9", 30, 168], ["M9", 30, 170], ["M9", 30, 172], ["M9", 30, 174], ["M9", 30, 176],
  ["M9", 30, 178], ["M9", 30, 180], ["M9", 30, 182], ["M9", 30, 184], ["M9", 70, 16], ["M9", 70, 18],
  ["M9", 70, 20], ["M9", 70, 22], ["M9", 70, 24], ["M9", 70, 26], ["M9", 70, 28], ["M9", 70, 30],
  ["M9", 70, 32], ["M9", 70, 34], ["M9", 70, 116], ["M9", 70, 118], ["M9", 70, 120], ["M9", 70, 122],
  ["M9", 70, 124], ["M9", 70, 126], ["M9", 70, 128], ["M9", 70, 130], ["M9", 70, 132], ["M9", 70, 134],
  ["M9", 78, 16], ["M9", 78, 18], ["M9", 78, 20], ["M9", 78, 22], ["M9", 78, 24], ["M9", 78, 26],
  ["M9", 78, 28], ["M9", 78, 30], ["M9", 78, 32], ["M9", 78, 34], ["M9", 78, 116], ["M9", 78, 118],
  ["M9", 78, 120], ["M9", 78, 122], ["M9", 78, 124], ["M9", 78, 126], ["M9", 78, 128], ["M9", 78, 130],
  ["M9", 78, 132], ["M9", 78, 134], ["M9", 118, 66], ["M9", 118, 68], ["M9", 118, 70], ["M9", 118, 72],
  ["M9", 118, 74], ["M9", 118, 76], ["M9", 118, 78], ["M9", 118, 80], ["M9", 118, 82], ["M9", 118, 84],
  ["M9", 118, 166], ["M9", 118, 168], ["M9", 118, 170], ["M9", 118, 172], ["M9", 118, 174], ["M9", 118, 176],
  ["M9", 118, 178], ["M9", 118, 180], ["M9", 118, 182], ["M9", 118, 184], ["M9", 126, 66], ["M9", 126, 68],
  ["M9", 126, 70], ["M9", 126, 72], ["M9", 126, 74], ["M9", 126, 76], ["M9", 126, 78], ["M9", 126, 80],
  ["M9", 126, 82], ["M9", 126, 84], ["M9", 126, 166], ["M9", 126, 168], ["M9", 126, 170], ["M9", 126, 172],
  ["M9", 126, 174], ["M9", 126, 176], ["M9", 126, 178], ["M9", 126, 180], ["M9", 126, 182], ["M9", 126, 184],
  ["M9", 134, 66], ["M9", 134, 68], ["M9", 134, 70], ["M9", 134, 72], ["M9", 134, 74], ["M9", 134, 76],
  ["M9", 134, 78], ["M9", 134, 80], ["M9", 134, 82], ["M9", 134, 84], ["M9", 134, 166], ["M9", 134, 168],
  ["M9", 134, 170], ["M9", 134, 172], ["M9", 134, 174], ["M9", 134, 176], ["M9", 134, 178], ["M9", 134, 180],
  ["M9", 134, 182], ["M9", 134, 184], ["M9", 166, 16], ["M9", 166, 18], ["M9", 166, 20], ["M9", 166, 22],
  ["M9", 166, 24], ["M9", 166, 26], ["M9", 166, 28], ["M9", 166, 30], ["M9", 166, 32], ["M9", 166, 34],
  ["M9", 166, 116], ["M9", 166, 118], ["M9", 166, 120], ["M9", 166, 122], ["M9", 166, 124], ["M9", 166, 126],
  ["M9", 166, 128], ["M9", 166, 130], ["M9", 166, 132], ["M9", 166, 134], ["M9", 174, 16], ["M9", 174, 18],
  ["M9", 174, 20], ["M9", 174, 22], ["M9", 174, 24], ["M9", 174, 26], ["M9", 174, 28], ["M9", 174, 30],
  ["M9", 174, 32], ["M9", 174, 34], ["M9", 174, 116], ["M9", 174, 118], ["M9", 174, 120], ["M9", 174, 122],
  ["M9", 174, 124], ["M9", 174, 126], ["M9", 174, 128], ["M9", 174, 130], ["M9", 174, 132], ["M9", 174, 134],
  ["M9", 182, 16], ["M9", 182, 18], ["M9", 182, 20], ["M9", 182, 22], ["M9", 182, 24], ["M9", 182, 26],
  ["M9", 182, 28], ["M9", 182, 30], ["M9", 182, 32], ["M9", 182, 34], ["M9", 182, 116], ["M9", 182, 118],
  ["M9", 182, 120], ["M9", 182, 122], ["M9", 182, 124], ["M9", 182, 126], ["M9", 182, 128], ["M9", 182, 130],
  ["M9", 182, 132], ["M9", 182, 134], ["M9", 222, 66], ["M9", 222, 68], ["M9", 222, 70], ["M9", 222, 72],
  ["M9", 222, 74], ["M9", 222, 76], ["M9", 222, 78], ["M9", 222, 80], ["M9", 222, 82], ["M9", 222, 84],
  ["M9", 222, 166], ["M9", 222, 168], ["M9", 222, 170], ["M9", 222, 172], ["M9", 222, 174], ["M9", 222, 176],
  ["M9", 222, 178], ["M9", 222, 180], ["M9", 222, 182], ["M9", 222, 184], ["M9", 230, 66], ["M9", 230, 68],
  ["M9", 230, 70], ["M9", 230, 72], ["M9", 230, 74], ["M9", 230, 76], ["M9", 230, 78], ["M9", 230, 80],
  ["M9", 230, 82], ["M9", 230, 84], ["M9", 230, 166], ["M9", 230, 168], ["M9", 230, 170], ["M9", 230, 172],
  ["M9", 230, 174], ["M9", 230, 176], ["M9", 230, 178], ["M9", 230, 180], ["M9", 230, 182], ["M9", 230, 184],
  ["M9", 270, 16], ["M9", 270, 18], ["M9", 270, 20], ["M9", 270, 22], ["M9", 270, 24], ["M9", 270, 26],
  ["M9", 270, 28], ["M9", 270, 30], ["M9", 270, 32], ["M9", 270, 34], ["M9", 270, 116], ["M9", 270, 118],
  ["M9", 270, 120], ["M9", 270, 122], ["M9", 270, 124], ["M9", 270, 126], ["M9", 270, 128], ["M9", 270, 130],
  ["M9", 270, 132], ["M9", 270, 134], ["M9", 278, 16], ["M9", 278, 18], ["M9", 278, 20], ["M9", 278, 22],
  ["M9", 278, 24], ["M9", 278, 26], ["M9", 278, 28], ["M9", 278, 30], ["M9", 278, 32], ["M9", 278, 34],
  ["M9", 278, 116], ["M9", 278, 118], ["M9", 278, 120], ["M9", 278, 122], ["M9", 278, 124], ["M9", 278, 126],
  ["M9", 278, 128], ["M9", 278, 130], ["M9", 278, 132], ["M9", 278, 134], ["M9", 318, 66], ["M9", 318, 68],
  ["M9", 318, 70], ["M9", 318, 72], ["M9", 318, 74], ["M9", 318, 76], ["M9", 318, 78], ["M9", 318, 80],
  ["M9", 318, 82], ["M9", 318, 84], ["M9", 318, 166], ["M9", 318, 168], ["M9", 318, 170], ["M9", 318, 172],
  ["M9", 318, 174], ["M9", 318, 176], ["M9", 318, 178], ["M9", 318, 180], ["M9", 318, 182], ["M9", 318, 184],
  ["M9", 326, 66], ["M9", 326, 68], ["M9", 326, 70], ["M9", 326, 72], ["M9", 326, 74], ["M9", 326, 76],
  ["M9", 326, 78], ["M9", 326, 80], ["M9", 326, 82], ["M9", 326, 84], ["M9", 326, 166], ["M9", 326, 168],
  ["M9", 326, 170], ["M9", 326, 172], ["M9", 326, 174], ["M9", 326, 176], ["M9", 326, 178], ["M9", 326, 180],
  ["M9", 326, 182], ["M9", 326, 184], ["M9", 334, 66], ["M9", 334, 68], ["M9", 334, 70], ["M9", 334, 72],
  ["M9", 334, 74], ["M9", 334, 76], ["M9", 334, 78], ["M9", 334, 80], ["M9", 334, 82], ["M9", 334, 84],
  ["M9", 334, 166], ["M9", 334, 168], ["M9", 334, 170], ["M9", 334, 172], ["M9", 334, 174], ["M9", 334, 176],
  ["M9", 334, 178], ["M9", 334, 180], ["M9", 334, 182], ["M9", 334, 184], ["M9", 366, 16], ["M9", 366, 18],
  ["M9", 366, 20], ["M9", 366, 22], ["M9", 366, 24], ["M9", 366, 26], ["M9", 366, 28], ["M9", 366, 30],
  ["M9", 366, 32], ["M9", 366, 34], ["M9", 366, 116], ["M9", 366, 118], ["M9", 366, 120], ["M9", 366, 122],
  ["M9", 366, 124], ["M9", 366, 126], ["M9", 366, 128], ["M9", 366, 130], ["M9", 366, 132], ["M9", 366, 134],
  ["M9", 374, 16], ["M9", 374, 18], ["M9", 374, 20], ["M9", 374, 22], ["M9", 374, 24], ["M9", 374, 26],
  ["M9", 374, 28], ["M9", 374, 30], ["M9", 374, 32], ["M9", 374, 34], ["M9", 374, 116], ["M9", 374, 118],
  ["M9", 374, 120], ["M9", 374, 122], ["M9", 374, 124], ["M9", 374, 126], ["M9", 374, 128], ["M9", 374, 130],
  ["M9", 374, 132], ["M9", 374, 134], ["M9", 382, 16], ["M9", 382, 18], ["M9", 382, 20], ["M9", 382, 22],
  ["M9", 382, 24], ["M9", 382, 26], ["M9", 382, 28], ["M9", 382, 30], ["M9", 382, 32], ["M9", 382, 34],
  ["M9", 382, 116], ["M9", 382, 118], ["M9", 382, 120], ["M9", 382, 122], ["M9", 382, 124], ["M9", 382, 126],
  ["M9", 382, 128], ["M9", 382, 130], ["M9", 382, 132], ["M9", 382, 134],
]

source [file join [file dirname [info script]] .. .. constraints castlebar_lpm_48_func.sdc]

# scan enable
# The layout flow leaves scan_en free, so that the shift paths get hold repair,
# but scan_en changes only in shift mode, whose clocks run at 10 ns with 2 ns
# budgets at the scan ports. Its setup is therefore checked over nine core
# periods (8 ns), and its hold stays at the launching edge. Sign-off holds
# scan_en by case analysis in both modes and never reads this file. The window
# left here (8.0 ns less the 355 ps input delay) is no wider than the one that
# sign-off times in shift mode (10 ns less the 2 ns scan budget), so the flow
# repairs these paths at least as hard as sign-off judges them.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period $reg_clock_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# scan enable
# Sign-off holds scan_en at the mode's value. The layout flow leaves it free, so that the
# scan shift paths also get hold repair there.
if {$scan_en_value ne ""} {
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells carry a wider derate.
foreach sram {fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports res_*]
set_load 4 [get_ports {rp_ack rp_rdata*}]
set_load 4 [get_ports scan_out*]

# lookup keys
set_input_delay {*}[at_mean_arrival clk] -max 355 [get_ports key_*]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports key_*]

# results
set_output_delay {*}[at_mean_arrival clk] -max 400 [get_ports res_*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports res_*]

# register port
set register_inputs [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
set register_outputs [get_ports {rp_ack rp_rdata*}]
set_input_delay {*}[at_mean_arrival reg_clk] -max 2000 $register_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 $register_inputs
set_output_delay {*}[at_mean_arrival reg_clk] -max 2000 $register_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0 $register_outputs

# scan ports
# Chain 17 holds the register port's flops, every other chain core flops.
set register_scan_input [get_ports {scan_in[17]}]
set register_scan_output [get_ports {scan_out[17]}]
set core_scan_inputs [delete_from_list [get_ports {scan_en scan_in*}] $register_scan_input]
set core_scan_outputs [delete_from_list [get_ports scan_out*] $register_scan_output]
set_input_delay {*}[at_mean_arrival clk] -max [lindex $scan_budget 0] $core_scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max [lindex $scan_budget 1] $core_scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_scan_outputs
set_input_delay {*}[at_mean_arrival reg_clk] -max [lindex $scan_budget 0] $register_scan_input
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 $register_scan_input
set_output_delay {*}[at_mean_arrival reg_clk] -max [lindex $scan_budget 1] $register_scan_output
set_output_delay {*}[at_mean_arrival reg_clk] -min 0 $register_scan_output

# free scan enable
# The layout flow times scan_en against clk alone. It changes only while both clocks are
# stopped, so its paths into the register port's flops need no check against reg_clk.
if {$scan_en_value eq ""} {
  set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# asynchronous resets
# The raw resets reach only the clearing flops of their own reset synchronizers. Assertion
# is asynchronous, so the path is bounded by one core period and has no hold check.
set crossing_bound [expr {min($clock_period, $reg_clock_period)}]
set core_reset_catch [get_cells u_core_reset_sync.catch_*]
set register_reset_catch [get_cells u_reg_reset_sync.catch_*]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n] -to $core_reset_catch
set_false_path -hold -from [get_ports rst_n] -to $core_reset_catch
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports reg_rst_n] -to $register_reset_catch
set_false_path -hold -from [get_ports reg_rst_n] -to $register_reset_catch

# synchronizers into clk
# The request level, the register side's hold and the register port's reset each enter the
# core through a two-flop synchronizer. The first stage's input is bounded by one core period
# and has no hold check, since the clocks are asynchronous.
foreach first {u_regport.u_req_sync.first_stage* u_regport.u_reg_hold_sync.first_stage* u_regport.u_reg_reset_level_sync.first_stage*} {
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_cells $first]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_cells $first]
}

# synchronizers into reg_clk
# The acknowledge level and the core's run flag enter the register side the same way.
foreach first {u_regport.u_ack_sync.first_stage* u_regport.u_core_run_sync.first_stage*} {
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_cells $first]
  set_false_path -hold -from [get_clocks clk] -to [get_cells $first]
}

# qualified request fields
# The held write flag, address and data stay still from before the request level rises until
# the acknowledge is seen, and the core samples them only after the synchronized request.
set held_fields [get_cells {u_regport.held_we* u_regport.held_addr* u_regport.held_wdata*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $held_fields -to [get_clocks clk]
set_false_path -hold -from $held_fields -to [get_clocks clk]

# qualified return data
# The return register is loaded before the acknowledge level rises and is sampled on the
# register side only after the synchronized acknowledge.
set return_data [get_cells u_regport.return_data*]
set_max_delay -ignore_clock_latency $crossing_bound -from $return_data -to [get_clocks reg_clk]
set_false_path -hold -from $return_data -to [get_clocks reg_clk]

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# port drivers and loads
# Each output drives about 200 um of wire to a register in the spine: 0.17 fF/um of wire
# and the register's input give 35 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 35 [all_outputs]

# spine ports
# Inputs come from the spine's distribution registers over about 100 um of wire, and outputs
# feed the spine's eight-way select and bank address mux over about 200 um.
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set data_inputs [delete_from_list [all_inputs -no_clocks] $scan_inputs]
set data_outputs [delete_from_list [all_outputs] $scan_outputs]
set_input_delay {*}[at_mean_arrival clk] -max 450 $data_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival clk] -max 620 $data_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $data_outputs

# scan ports
set_input_delay {*}[at_mean_arrival clk] -max [lindex $scan_budget 0] $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max [lindex $scan_budget 1] $scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $scan_outputs

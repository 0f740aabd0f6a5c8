# A small standalone constraint file: a clock and two port budgets, each from a named reference pin.
create_clock -name clk -period 889.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 355.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core.state[0]$_DFF_P_/CLK}] [get_ports {key_valid}]
set_output_delay 400.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core.state[0]$_DFF_P_/CLK}] [get_ports {res_hit}]

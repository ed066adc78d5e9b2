# calvia_ppu functional mode, in ps and fF

# CORE_PERIOD is the speed grade's core period: 952 for the 1,050 MHz
# grade, at which the layout is closed, and 1000 for the 1.0 GHz grade.
create_clock -name core_clk -period $::env(CORE_PERIOD) [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# Scan shift and the reset bypass of scan mode are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Loads
set_load 10 [all_outputs]
set_load 5 [get_ports {cost_* dec_*} -filter "direction == output"]

source [file join [file dirname [info script]] common.tcl]

# Sample input
set sample_in [get_ports smp_* -filter "direction == input"]
set_input_delay {*}$core_arrival -max 500 $sample_in
set_input_delay {*}$core_arrival -min 0 $sample_in
set_output_delay {*}$core_arrival -max 500 [get_ports smp_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports smp_ready]

# Cost return
set cost_in [get_ports cost_* -filter "direction == input"]
set_input_delay {*}$core_arrival -max 400 $cost_in
set_input_delay {*}$core_arrival -min 0 $cost_in
set_output_delay {*}$core_arrival -max 400 [get_ports cost_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports cost_ready]

# Decision output
set decision_out [get_ports dec_* -filter "direction == output"]
set_input_delay {*}$core_arrival -max 400 [get_ports dec_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports dec_ready]
set_output_delay {*}$core_arrival -max 400 $decision_out
set_output_delay {*}$core_arrival -min 0 $decision_out

# Register port
set register_in [get_ports reg_* -filter "direction == input"]
set register_out [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$cfg_arrival -max 2250 $register_in
set_input_delay {*}$cfg_arrival -min 0 $register_in
set_output_delay {*}$cfg_arrival -max 2250 $register_out
set_output_delay {*}$cfg_arrival -min 0 $register_out

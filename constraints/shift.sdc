# calvia_ppu scan shift mode, in ps and fF

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Scan enable is held high for shifting, and scan mode routes the reset
# pins past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

set_load 10 [all_outputs]

source [file join [file dirname [info script]] common.tcl]

# Functional ports, half a period each way
set core_in [get_ports {smp_* cost_* dec_*} -filter "direction == input"]
set core_out [get_ports {smp_* cost_* dec_*} -filter "direction == output"]
set register_in [get_ports reg_* -filter "direction == input"]
set register_out [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$core_arrival -max [expr {$core_period / 2}] $core_in
set_input_delay {*}$core_arrival -min 0 $core_in
set_output_delay {*}$core_arrival -max [expr {$core_period / 2}] $core_out
set_output_delay {*}$core_arrival -min 0 $core_out
set_input_delay {*}$cfg_arrival -max [expr {$cfg_period / 2}] $register_in
set_input_delay {*}$cfg_arrival -min 0 $register_in
set_output_delay {*}$cfg_arrival -max [expr {$cfg_period / 2}] $register_out
set_output_delay {*}$cfg_arrival -min 0 $register_out

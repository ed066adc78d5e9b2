# Constraints shared by the functional and shift modes, after their clocks,
# case analysis and loads

set core_period [get_property [get_clocks core_clk] period]
set cfg_period [get_property [get_clocks cfg_clk] period]

# Clocks
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 80 -clock_path [all_clocks]

# Design rules
# A buffered net of 32 loads has about 26 ps of wire and pin load at SS.
# Without a limit the decode nets of the register bank reached the router
# with 87 loads.
set_max_fanout 32 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Mean clock arrivals at the registers, for the port budgets
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# Scan chains, half a period each way; chain 15 holds the cfg_clk flops
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max [expr {$core_period / 2}] [get_ports $core_scan_in]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_arrival -max [expr {$core_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_arrival -max [expr {$cfg_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_arrival -max [expr {$cfg_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[15]}]

# The register port's request and done levels cross through two-flop
# synchronizers, and its address, data and read data are held by the
# handshake while they cross.  Each path between the clocks is bounded to
# one core period, without a hold check.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Both resets assert asynchronously and are released through synchronizers
# of their own domain.  Each pin is bounded to one period of its domain,
# without a hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $cfg_period
set_false_path -hold -from [get_ports cfg_rst_n]

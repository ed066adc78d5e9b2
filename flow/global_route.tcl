source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage cts
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/global_route_pre_repair.rpt
report_worst_slack -min -digits 1 >> $reports/global_route_pre_repair.rpt

# Repair on global-route parasitics, rerouting what the legalizer moves.
# Slew is repaired 20% short of the limit: the routed wires took three
# pins 5 to 20 ps past it at SS in F1, and two pins 5 and 11 ps past it in
# F2 with a 10% margin.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
# The margins cover the step to extracted parasitics, which took F1 from
# +0.6 to -0.1 ps of setup and from +5.0 to -3.9 ps of hold, and F2 from
# +7.8 to +5.3 ps and from +9.8 to -1.8 ps (sign-off's reading).  Hold is
# held to 10 ps: 16 ps took 3,005 hold buffers at global route in the run
# after F2, against 640 in F2.  The ECO stage repairs what the routed
# wires then take below its own margin.
repair_timing -setup -setup_margin 8 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
global_connect

estimate_parasitics -global_routing
report_slack $reports/global_route_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/global_route_paths_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 \
  > $reports/global_route_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/global_route_electrical.rpt
report_design_area
write_stage global_route

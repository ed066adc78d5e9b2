source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage stitched
read_constraints

set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Synthesis leaves one tie cell for each constant, here with some 200
# loads (SRAM data bits that are always zero among them); each load gets a
# tie cell of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Setup at both corners, then hold.  Setup is repaired to 20 ps beyond
# zero because the clock tree and the routed wires take some of it back.
# The SRAM inputs need about 50 ps of hold at every corner, however the
# tree is built, so their buffers go in here where the channels beside
# the pins have room.
set setup_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 0

# Detailed placement, then one more setup pass on the legal placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports at each corner
report_slack $reports/place_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/place_hold_fast.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_stage place

# The sibling-cost loop's own path at SS: from the walker's cost input
# register through the walker to its issue register (the decision output
# register and its skid entry).  Run inside OpenROAD with DATABASE naming a
# stage database under BUILD_DIR, and SPEF naming its extracted parasitics
# once the design is routed; fails on a negative slack.

source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage $::env(DATABASE)
if {[[ord::get_db_block] findInst clkbuf_0_core_clk] ne "NULL"} {
  set ::clock_tree_built 1
}
read_sdc $project/constraints/func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Synthesis names a register after the output that it drives, so the
# registers are found by their module instance.
proc registers {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} { lappend cells $cell }
  }
  if {[llength $cells] == 0} {
    error "no register matches $pattern"
  }
  return $cells
}

set cost_register [registers {u_walker.u_cost_input.*}]
set issue_register [registers {u_walker.u_decision_buffer.*beat*}]

set report $build/reports/loop_path_$::env(CORE_PERIOD).rpt
report_checks -path_delay max -corner slow -from $cost_register -to $issue_register \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
set paths [find_timing_paths -path_delay max -corner slow -from $cost_register -to $issue_register]
if {[llength $paths] == 0} {
  error "no path from the cost input register to the issue register"
}
set slack [get_property [lindex $paths 0] slack]
set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
set startpoint [get_full_name [get_property [lindex $paths 0] startpoint]]

# Stages along the worst path
# The flat netlist keeps no names inside the loop, so each cell output is
# labelled with the register groups that first join the path's fan-in there
# (threshold_q starts the compare, next_node_q and skip_node_q the issue
# select, phase_q and the skid entry the issue gating).
set seen {}
set stages {}
foreach point [get_property [lindex $paths 0] points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} continue
  set joined {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    regsub {/[A-Za-z0-9]+$} [get_full_name $start] {} group
    regsub {\$.*$} $group {} group
    regsub {\[[0-9]+\]$} $group {} group
    if {![dict exists $seen $group]} {
      dict set seen $group 1
      lappend joined $group
    }
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  lappend stages [format "%8.1f  %-44s %-22s %s" [get_property $point arrival] \
    [get_full_name $pin] $cell [lsort $joined]]
}
set stream [open $report a]
puts $stream "\nArrival (ps), output pin, cell, register groups that join the fan-in there"
puts $stream [join $stages "\n"]
close $stream

# The level budgets close the same loop inside the walker
set walker_slack [get_property [lindex [find_timing_paths -path_delay max -corner slow \
  -from $cost_register] 0] slack]

puts "loop path: $startpoint -> $endpoint"
puts [format "FIGURE loop_slack_ss_ps %.1f" $slack]
puts [format "FIGURE cost_register_worst_slack_ss_ps %.1f" $walker_slack]
puts "report: $report"
if {$slack < 0} {
  error [format "loop path misses timing at SS by %.1f ps" [expr {-$slack}]]
}

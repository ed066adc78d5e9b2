# Setup endpoints at SS in the functional mode, grouped by path class, at
# the core period in CORE_PERIOD (ps).  Run inside OpenROAD with DATABASE
# naming a stage database under BUILD_DIR.  SPEF names extracted
# parasitics for a routed database; GLOBAL_ROUTE=1 routes a global-route
# database again for its parasitics; otherwise wires are estimated from
# placement.  The loop's worst path is also reported with and without
# derates, with the clock path that its two registers do not share.

source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage $::env(DATABASE)
set block [ord::get_db_block]
set tree_built [expr {[$block findInst clkbuf_0_core_clk] ne "NULL"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $project/constraints/func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : $::env(DATABASE)}]
set report $build/reports/path_classes_${name}_$::env(CORE_PERIOD).rpt
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]

# Class of a path by its ends: crossings between the clocks, then ports,
# SRAMs, the loop inside the walker, reads of the register bank, the
# network, and the rest by the top-level unit of its endpoint
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {$start_clock ne "" && $end_clock ne "" \
      && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  foreach pin [list $start $end] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return sram
    }
  }
  if {[string match u_walker.* $start_name] && [string match u_walker.* $end_name]} {
    return loop
  }
  if {[string match u_regbank.* $start_name]} {
    return "register read"
  }
  if {[string match u_network.* $start_name] || [string match u_network.* $end_name]} {
    return network
  }
  regexp {^(u_[a-z_0-9]+)} $end_name unit
  return [expr {[info exists unit] ? $unit : "other"}]
}

# Every endpoint under the limit, one path each
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
  -endpoint_path_count 1 -slack_max $slack_limit]

# Register group of a path end: its name without bit index and cell suffix
proc group_name {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Za-z0-9_]+$} $name {} name
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

set classes {}
set worst {}
set pairs {}
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  dict lappend classes $class $slack
  set pair [list $class [group_name [get_property $path startpoint]] \
    [group_name [get_property $path endpoint]]]
  if {[dict exists $pairs $pair]} {
    lassign [dict get $pairs $pair] count pair_worst
    dict set pairs $pair [list [incr count] [expr {min($slack, $pair_worst)}]]
  } else {
    dict set pairs $pair [list 1 $slack]
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

set stream [open $report w]
puts $stream [format "%s at %s ps, SS, setup endpoints with slack under %.1f ps: %d" \
  $name $::env(CORE_PERIOD) $slack_limit [llength $paths]]
puts $stream [format "\n%-16s %9s %12s %11s  %s" class endpoints "worst (ps)" "TNS (ps)" "worst path"]
foreach class [lsort [dict keys $classes]] {
  set slacks [dict get $classes $class]
  lassign [dict get $worst $class] slack start end
  puts $stream [format "%-16s %9d %12.1f %11.1f  %s -> %s" $class [llength $slacks] $slack \
    [tcl::mathop::+ 0.0 {*}$slacks] $start $end]
  puts [format "CLASS %s %d %.1f" [string map {" " _} $class] [llength $slacks] $slack]
}
puts $stream [format "\n%-16s %9s %12s  %s" class endpoints "worst (ps)" "start group -> end group"]
foreach pair [lsort -real -index 1 [lmap {key value} $pairs {list $key [lindex $value 1] [lindex $value 0]}]] {
  lassign $pair key slack count
  lassign $key class start end
  puts $stream [format "%-16s %9d %12.1f  %s -> %s" $class $count $slack $start $end]
}
close $stream

# Clock path of a register, from its clock pin up to the clock port
proc clock_chain {register} {
  set chain {}
  set iterm [[sta::sta_to_db_inst $register] findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" \
          && [[$candidate getNet] getSigType] eq "CLOCK"} {
        set input $candidate
      }
    }
    if {$input eq ""} break
    set iterm $input
  }
  return $chain
}

# The loop's worst path, and the clock that its registers share
proc registers {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} { lappend cells $cell }
  }
  return $cells
}
set loop_paths [find_timing_paths -path_delay max -corner slow \
  -from [registers u_walker.u_cost_input.*] -to [registers u_walker.*]]
if {![llength $loop_paths]} {
  error "no loop path from the cost input register"
}
set loop [lindex $loop_paths 0]
# Path objects do not outlive the next report, so their figures are read now.
set loop_slack [get_property $loop slack]
set launch [get_cells -of_objects [get_property $loop startpoint]]
set capture [get_cells -of_objects [get_property $loop endpoint]]
set launch_chain [clock_chain $launch]
set capture_chain [clock_chain $capture]
set shared ""
foreach inst $launch_chain {
  if {$inst in $capture_chain} {
    set shared $inst
    break
  }
}
set stream [open $report a]
puts $stream "\nLoop path, derated"
close $stream
report_checks -path_delay max -corner slow -from $launch -to $capture \
  -format full_clock_expanded -digits 1 >> $report
# unset_timing_derate crashes this OpenSTA, so the derates are set to one.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram_256x128]
set stream [open $report a]
puts $stream "\nLoop path, without derates"
close $stream
report_checks -path_delay max -corner slow -from $launch -to $capture \
  -format full_clock_expanded -digits 1 >> $report
set stream [open $report a]
puts $stream "\nClock path of the launch register, from its pin up: $launch_chain"
puts $stream "Clock path of the capture register, from its pin up: $capture_chain"
puts $stream "Last shared cell: $shared"
close $stream
puts [format "FIGURE loop_slack_ss_ps %.1f" $loop_slack]
puts "report: $report"

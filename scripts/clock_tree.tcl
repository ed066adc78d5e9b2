# Clock tree latency, skew and slew in one mode at each corner of CORNERS.
# Run inside OpenROAD with DATABASE naming a stage database under BUILD_DIR,
# MODE, and SPEF naming extracted parasitics once the design is routed.

source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage $::env(DATABASE)

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Registers on port paths, with the mode's case analysis.  The reset pins
# are bounded without clock latency, and the scan controls are held in
# every mode, so they are left out.
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk cfg_clk core_rst_n cfg_rst_n scan_en scan_mode}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach cell [concat \
    [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled]] {
  dict set port_registers [get_full_name $cell] 1
}

# OpenSTA disables a clock gate's CLK to GCLK arc when the test enable is
# held high, so the gated registers would have no clock in shift mode.
# Scan enable is left free instead, which opens the gates just the same.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Parasitics: extracted, else estimated from the global route when the
# database holds one, else from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
  set parasitics "extracted ($::env(SPEF))"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      set routed 1
      break
    }
  }
  if {$routed} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimates"
  } else {
    # Clock wires as the tree stage estimates them, on M5
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimates, clock wires on M5"
  }
}

# Arrivals are read from the timing graph below, so a search is run first.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Clock-path slew limits by corner, in ps.  TT is held to the sign-off
# limit, which is tighter than the constraint's 80 ps.
set slew_limits {slow 80 typical 60 fast 80}

# Tree walk from each clock port: buffers and inverters are passed through,
# clock gates from CLK to GCLK, and the walk stops at register and SRAM
# clock pins and at the builder's dummy loads.  Anything else on a clock
# net is listed as an other load.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}

proc walk_tree {port} {
  set tree {}
  set net [[$::block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "clock port $port is not connected"
  }
  set pending [list [get_nets [$net getName]]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [$pin instance]
      set cell [get_lib_cells -of_objects $inst]
      set name [get_property $pin lib_pin_name]
      set outputs {}
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffer
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
      } elseif {$name eq "CLK" && [llength [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]]} {
        set kind gate
        set outputs [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]
      } elseif {[get_property $pin is_register_clock]} {
        set kind [expr {[dict exists $::macros [get_full_name $inst]] ? "sram" : "register"}]
      } else {
        set kind other
      }
      # The builder's dummy loads have no net on their output.
      set driven {}
      foreach output $outputs {
        set output_net [get_nets -of_objects $output]
        if {$output_net ne "NULL" && $output_net ne ""} { lappend driven $output $output_net }
      }
      if {$kind eq "buffer" && ![llength $driven]} { set kind load }
      lappend tree [list $pin $kind [get_name $cell]]
      foreach {output output_net} $driven {
        lappend tree [list $output $kind [get_name $cell]]
        lappend pending $output_net
      }
    }
  }
  return $tree
}

set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "$name has [llength $sources] sources, expected its port"
  }
  dict set clocks $name [walk_tree [get_full_name [lindex $sources 0]]]
}

# The edge that clocks a register or SRAM, from its clock-to-output arc
proc active_edge {vertex} {
  set edge rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set timing_edge [$edges next]
    if {[$timing_edge role] eq "Reg Clk to Q"} {
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge
}

# Latency of a pin's transition in one corner: {early late} in ps, measured
# from the clock edge that launched it, or empty when no path of the clock
# reaches the pin.
proc latency {vertex transition scene clock} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_scene path_clock mark]} continue
      if {$path_scene ne $scene || $path_clock ne $clock} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
      if {[dict exists $found $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $side]]
      }
      dict set found $side $time
    }
    $paths finish
  }
  if {[dict size $found] != 2} { return {} }
  return [list [dict get $found min] [dict get $found max]]
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} { return {} }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $sorted end]]
}

proc format_range {values} {
  if {![llength $values]} { return "-" }
  return [format "%.1f / %.1f / %.1f" {*}$values]
}

# Figures for each corner
set total_failures 0
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  set limit [dict get $slew_limits $corner]
  set slews {}
  set missing {}
  set others {}
  set unbuilt {}
  set rows {}
  set summary {}

  dict for {clock tree} $clocks {
    set register_latencies {}
    set sram_latencies {}
    set port_latencies {}
    set buffers 0
    set gates 0
    foreach entry $tree {
      lassign $entry pin kind cell
      set label [get_full_name $pin]
      set vertex [lindex [$pin vertices] 0]
      if {$kind eq "other"} {
        lappend others "$label ($cell)"
        continue
      }
      if {$kind eq "buffer" && [get_property $pin direction] eq "output"} { incr buffers }
      if {$kind eq "gate" && [get_property $pin direction] eq "output"} { incr gates }

      set slew 0.0
      foreach transition {rise fall} {
        set value [$vertex slew_scenes_string $transition $scene max 0 3]
        if {[string is double -strict $value]} { set slew [expr {max($slew, $value)}] }
      }
      if {$slew <= 0} {
        lappend missing "$label: no slew"
        continue
      }
      lappend slews [list $slew $label $kind $cell $clock]

      set transitions {rise fall}
      if {$kind in {register sram}} { set transitions [active_edge $vertex] }
      set times {}
      foreach transition $transitions {
        set times [latency $vertex $transition $corner $clock]
        if {[llength $times]} break
      }
      if {![llength $times]} {
        lappend missing "$label: no arrival of $clock"
        continue
      }
      set nominal [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
      if {$kind eq "register"} {
        lappend register_latencies $nominal
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
          lappend port_latencies $nominal
        }
      } elseif {$kind eq "sram"} {
        lappend sram_latencies $nominal
      }
    }

    if {$buffers == 0} {
      lappend unbuilt $clock
    }
    set registers [statistics $register_latencies]
    set srams [statistics $sram_latencies]
    set skew "-"
    set spread "-"
    if {[llength $registers]} {
      set skew [format "%.1f" [expr {[lindex $registers 2] - [lindex $registers 0]}]]
      set mean [lindex $registers 1]
      if {[llength $port_latencies]} {
        set ports [statistics $port_latencies]
        set spread [format "%+.1f / %+.1f" [expr {[lindex $ports 0] - $mean}] [expr {[lindex $ports 2] - $mean}]]
      }
    }
    lappend rows [format "%-9s %9d %5d %7d %5d  %-24s %7s  %-24s %5d  %s" $clock \
      [llength $register_latencies] [llength $sram_latencies] $buffers $gates \
      [format_range $registers] $skew [format_range $srams] [llength $port_latencies] $spread]
    lappend summary "$clock [format_range $registers] ps skew $skew ps"
  }

  # Slew ranking and limit
  set slews [lsort -real -decreasing -index 0 $slews]
  set over {}
  foreach entry $slews {
    if {[lindex $entry 0] > $limit} { lappend over $entry }
  }

  set report $build/reports/clock_tree_$::env(DATABASE)_${mode}_${corner}.rpt
  set file [open $report w]
  puts $file "clock tree of $::env(DATABASE), mode $mode, corner $corner, parasitics: $parasitics"
  puts $file "latency is midway between the early and late arrival at the active edge, in ps"
  puts $file ""
  puts $file [format "%-9s %9s %5s %7s %5s  %-24s %7s  %-24s %5s  %s" clock registers srams \
    buffers gates "registers min/mean/max" skew "srams min/mean/max" ports "ports from mean min/max"]
  foreach row $rows { puts $file $row }
  puts $file ""
  puts $file "worst clock-path slew (limit $limit ps)"
  foreach entry [lrange $slews 0 9] {
    lassign $entry slew label kind cell clock
    puts $file [format "  %7.1f  %-8s %-9s %-26s %s" $slew $kind $clock $cell $label]
  }
  puts $file ""
  puts $file "worst slew by kind of pin"
  foreach kind {buffer load gate register sram} {
    set entry [lsearch -inline -index 2 $slews $kind]
    if {[llength $entry]} {
      puts $file [format "  %7.1f  %-8s %s" [lindex $entry 0] $kind [lindex $entry 1]]
    }
  }
  puts $file ""
  puts $file "pins checked: [llength $slews], over the limit: [llength $over]"
  foreach entry $over {
    puts $file [format "  %7.1f  %s" [lindex $entry 0] [lindex $entry 1]]
  }
  puts $file "pins without slew or arrival: [llength $missing]"
  foreach line $missing { puts $file "  $line" }
  puts $file "clocks without a buffer or inverter: [llength $unbuilt] $unbuilt"
  puts $file "other loads on clock nets: [llength $others]"
  foreach line $others { puts $file "  $line" }
  close $file

  if {![llength $slews]} {
    error "no clock-path pin has a slew in $corner"
  }
  set worst [lindex $slews 0]
  set failures [expr {[llength $over] + [llength $missing] + [llength $unbuilt]}]
  incr total_failures $failures
  puts [format "clock_tree %s %s: %s, worst slew %.1f ps at %s (limit %d), %d over, %d missing, %d not built: %s" \
    $mode $corner [join $summary ", "] [lindex $worst 0] [lindex $worst 1] $limit \
    [llength $over] [llength $missing] [llength $unbuilt] [expr {$failures ? "FAIL" : "PASS"}]]
  puts "report: $report"
}

if {$total_failures} {
  error "clock tree in $mode: $total_failures findings (slew over the limit, no slew or arrival, or no tree)"
}

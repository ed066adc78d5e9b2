source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "place"}]
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated on M5, where the tree is routed, instead of
# the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clock pins are taken off the tree while it is built.  Left on, the
# builder puts the seven macros on a tree of their own, balanced to their
# insertion delay instead of the registers'.
set sram_clock_net [$block findNet core_clk]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $sram_clock_net} {
    error "SRAM [$inst getName] is not clocked by core_clk"
  }
  $pin disconnect
  lappend srams $inst
}

# Tree.  The builder is characterized to 60 ps so that the tree meets the
# SDC's 80 ps at SS.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
configure_cts_characterization -max_slew 60
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -distance_between_buffers 40 -repair_clock_nets

# Bottom branches.  The builder drives up to 15 leaf buffers from each
# branch point of its H-tree, over nets of 100 um and more whose wire
# resistance took the leaves' input slew to 117 ps at SS in F1.  The
# leaves of each such net are split into groups no wider than 40 um, and
# each group gets a copy of the branch buffer about a third of the way from the
# branch point to the group's centre (halfway left the copies' own input
# at 83 ps in F2's global route).  The number of levels stays the same, so
# the balance between branches does too.
proc split_groups {loads {depth 8}} {
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] < 2 || $width + $height <= 40 * $::dbu || $depth == 0} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$middle - 1}]] [expr {$depth - 1}]] \
            [split_groups [lrange $sorted $middle end] [expr {$depth - 1}]]]
}

set branches {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    dict set branches [[$inst findITerm A] getNet] 1
  }
}

# The builder can also drive 16 buffers of a gated tree straight from its
# root, over 70 um and more (94 ps at SS under the squarer's gate at global
# route). Every clock net with ten or more buffer loads is split the same
# way.
proc wide_clock_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffer_loads 0
    set other_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffer_loads
      } else {
        incr other_loads
      }
    }
    if {$buffer_loads >= 10 && $other_loads == 0} {
      lappend nets $net
    }
  }
  return $nets
}
foreach net [wide_clock_nets] {
  dict set branches $net 1
}

# A copy joins the net that feeds its original, so that net can itself
# reach ten buffer loads once the nets below it are split: in F5 the net of
# clkbuf_2_0_0_core_clk_regs drove ten level-3 buffers and copies over
# 27 x 40 um, and their inputs read 62 ps at TT.  The nets are therefore
# split in passes until no net of ten or more buffer loads is left that
# has not been split already.
set split {}
set split_nets 0
set copies 0
set pass 0
while {[dict size $branches]} {
  incr pass
  set pass_nets 0
  set pass_copies 0
  foreach net [dict keys $branches] {
    dict set split $net 1
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set feed [[$driver findITerm A] getNet]
    lassign [$driver getLocation] branch_x branch_y
    incr pass_nets

    # A clock gate's output takes one copy at most, beside the root buffer.
    # Three BUFx12 inputs spread out took an ICGx1's output to 81 ps at SS.
    set depth 8
    set reach 0.35
    set gate [$feed getFirstOutput]
    if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
      set depth 1
      set reach 0.0
    }
    set index 0
    foreach group [split_groups $loads $depth] {
      set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set x [expr {round($branch_x + $reach * ($centre_x - $branch_x))}]
      set y [expr {round($branch_y + $reach * ($centre_y - $branch_y))}]
      if {$index == 0} {
        $driver setLocation $x $y
      } else {
        set name [$driver getName]_copy_$index
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        dict set split $output 1
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $output
        }
        [$copy findITerm A] connect $feed
        [$copy findITerm Y] connect $output
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr pass_copies
      }
      incr index
    }
  }
  puts "bottom branches, pass $pass: $pass_nets nets, $pass_copies buffer copies"
  incr copies $pass_copies
  incr split_nets $pass_nets
  set branches {}
  foreach net [wide_clock_nets] {
    if {![dict exists $split $net]} {
      dict set branches $net 1
    }
  }
}
puts "bottom branches: $split_nets nets, $copies buffer copies in $pass passes"

# A BUFx12 at x, y (dbu) that takes over every load of a clock net
proc insert_repeater {net x y name} {
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Long clock wires get a repeater every 35 um or so, from the driver's
# end towards the loads.
proc buffer_wire {net from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / (35.0 * $::dbu))}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set net [insert_repeater $net [expr {$x0 + $share * ($x1 - $x0)}] \
      [expr {$y0 + $share * ($y1 - $y0)}] ${name}_$index]
  }
  return $count
}

# SRAM leaf buffers.  Each SRAM gets a buffer of its own beside the
# nearest core_clk leaf buffer, driven from the same net, so that it sits
# at the leaves' depth, and the wire from there to its pin is buffered.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_clk [$inst getName]]} { lappend leaves $inst }
}
if {![llength $leaves]} { error "no core_clk leaf buffers found after the tree" }

set sram_buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$nearest getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  # The last repeater stands in the channel in front of the pin.  Without
  # it, repeaters on the straight line landed on the neighbouring SRAM and
  # were legalized away from it, and u_s0a's pin read 106 ps at SS in F2.
  set side [expr {[$sram getOrient] eq "R0" ? -1 : 1}]
  set end_x [expr {$x + $side * 2 * $dbu}]
  set repeaters [buffer_wire $net [list $leaf_x $leaf_y] [list $end_x $y] clkbuf_sram_${name}_wire]
  insert_repeater [$pin getNet] $end_x $y clkbuf_sram_${name}_pin
  incr repeaters
  puts [format "SRAM %s clocked beside %s, %.1f um away, %d repeaters" [$sram getName] \
    [$nearest getName] [expr {$best / double($dbu)}] $repeaters]
}

# Trunks.  The builder puts the root buffer at the sinks' centroid, which
# left 125 um of core_clk wire on the port's driver.  Each port gets a
# buffer beside its pin, and the wire to the root is buffered.
foreach clock {core_clk cfg_clk} {
  set box [[$block findBTerm $clock] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {3 * $dbu}]
  set net [insert_repeater [$block findNet $clock] $x $y clkbuf_port_$clock]
  set loads 0
  set load_x 0
  set load_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x_one load_y_one
    incr load_x $load_x_one
    incr load_y $load_y_one
    incr loads
  }
  set repeaters [buffer_wire $net [list $x $y] \
    [list [expr {$load_x / $loads}] [expr {$load_y / $loads}]] clkbuf_trunk_$clock]
  puts "$clock trunk: $repeaters repeaters"
}
global_connect

# Early clock gates
# The builder balances the gated trees with whole delay buffers and leaves
# some gates' registers stages ahead of the rest (88 ps of skew at SS in
# F4). A gate whose registers arrive on average more than half a stage
# before the mean of all registers gets a BUFx12 in front of its clock pin
# for each stage it is early.
proc gated_registers {output} {
  set registers {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set inst [$pin instance]
    if {[get_property [get_lib_cells -of_objects $inst] is_buffer]} {
      # The builder's dummy loads have no net on their output.
      set next [get_pins -of_objects $inst -filter "direction == output"]
      set next_net [get_nets -quiet -of_objects $next]
      if {$next_net ne "" && $next_net ne "NULL"} {
        lappend registers {*}[gated_registers $next]
      }
    } elseif {[get_property $pin is_register_clock]} {
      lappend registers $pin
    }
  }
  return $registers
}

# Latest rising arrival at a clock pin over the corners, in ps
proc clock_arrival {pin} {
  set arrival 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [expr {max($arrival, [[$paths next] arrival])}]
  }
  $paths finish
  return [expr {1e12 * $arrival}]
}

# A search is run first so that the arrivals are in the timing graph.  Its
# slack is against the port budgets of the ideal clocks and means nothing.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
set arrivals [lmap pin [all_registers -edge_triggered -clock core_clk -clock_pins] {clock_arrival $pin}]
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Loop clock.  The cost input register, the decision buffer, the skip
# registers and the level registers of the walker each sit behind a clock
# gate of their own, and the builder hung the gates on different branches.
# In F7 the cost register and the decision buffer shared only the first
# 140 ps of their clock paths, so the 5% derates on the rest, about 270 ps
# each, took 39 ps from the loop, and the two arrived 23 ps apart as well.
# The walker's gates are therefore moved onto one BUFx12 of their own
# beside them.  It is fed from the core_clk tree net whose arrival puts the
# gated registers, on average, at the mean arrival of all registers, so
# that the port registers among them stay near the mean.  Reconvergence
# credit then covers the clock path down to that buffer.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[tree_nets $output]
    }
  }
  return $nets
}

set loop_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if {[string match u_walker.* [get_full_name $gate]]} { lappend loop_gates $gate }
}
if {![llength $loop_gates]} { error "no clock gate found in the walker" }
set gate_x 0
set gate_y 0
set subtree_delays {}
set loop_registers 0
foreach gate $loop_gates {
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set registers [gated_registers [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
  set gate_arrival [clock_arrival $clock_pin]
  foreach pin $registers {
    lappend subtree_delays [expr {[clock_arrival $pin] - $gate_arrival}]
  }
  incr loop_registers [llength $registers]
  lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
  incr gate_x $x
  incr gate_y $y
}
set gate_x [expr {$gate_x / [llength $loop_gates]}]
set gate_y [expr {$gate_y / [llength $loop_gates]}]
set subtree_delay [expr {[tcl::mathop::+ {*}$subtree_delays] / [llength $subtree_delays]}]

# The loop buffer and the wire to the gates take about 35 ps at SS.  Feeds
# more than 40 um away are left out, since their wire would set the slew.
set loop_stage 35
set feed_target [expr {$mean_arrival - $subtree_delay - $loop_stage}]
set loop_feed ""
set best 0
foreach net [tree_nets [$block findNet core_clk]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found x y
  set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
  if {$distance > 40} continue
  set arrival [clock_arrival [get_pins [[$driver getInst] getName]/Y]]
  set cost [expr {abs($arrival - $feed_target) + 0.2 * $distance}]
  if {$loop_feed eq "" || $cost < $best} {
    set loop_feed $net
    set best $cost
    set feed_arrival $arrival
  }
}
if {$loop_feed eq ""} { error "no core_clk tree net within 40 um of the walker's clock gates" }
set loop_buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clkbuf_loop_core_clk]
set loop_net [odb::dbNet_create $block clknet_loop_core_clk]
$loop_net setSigType CLOCK
[$loop_buffer findITerm A] connect $loop_feed
[$loop_buffer findITerm Y] connect $loop_net
set old_nets {}
foreach gate $loop_gates {
  set pin [sta::sta_to_db_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
  lappend old_nets [$pin getNet]
  $pin disconnect
  $pin connect $loop_net
}
$loop_buffer setLocation [expr {round($gate_x)}] [expr {round($gate_y)}]
$loop_buffer setPlacementStatus PLACED

# The walker's ungated registers (issue state, pending nodes, phase) join
# the loop buffer as well, three BUFx12 stages below it as the gated ones
# are below theirs (gate, gated root, gated leaf): two in series at their
# centroid, then a leaf for each group of registers no wider than 40 um.
set gated {}
foreach gate $loop_gates {
  foreach pin [gated_registers [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] {
    dict set gated [get_full_name $pin] 1
  }
}
set ungated {}
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_walker.* $name] || [dict exists $gated $name]} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  lappend ungated [list $iterm $x $y]
}
set register_x [expr {[tcl::mathop::+ {*}[lmap load $ungated {lindex $load 1}]] / [llength $ungated]}]
set register_y [expr {[tcl::mathop::+ {*}[lmap load $ungated {lindex $load 2}]] / [llength $ungated]}]
set register_net $loop_net
foreach {stage x y} [list 0 $gate_x $gate_y 1 $register_x $register_y] {
  set name clkbuf_loop_regs_$stage
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $register_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set register_net $output
}
# A group wider than 40 um is split by split_groups.  One of more than 16
# registers is then cut along its longer side into groups of 16 at most,
# as the builder clusters its own sinks: in F8 two leaves drove 35
# registers, over the design's fanout limit of 32.
set leaf_groups {}
foreach group [split_groups $ungated] {
  set count [llength $group]
  if {$count <= 16} {
    lappend leaf_groups $group
    continue
  }
  set xs [lmap load $group {lindex $load 1}]
  set ys [lmap load $group {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $group]
  set parts [expr {($count + 15) / 16}]
  for {set part 0} {$part < $parts} {incr part} {
    lappend leaf_groups [lrange $sorted [expr {$part * $count / $parts}] \
      [expr {($part + 1) * $count / $parts - 1}]]
  }
}
set index 0
foreach group $leaf_groups {
  set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
  set name clkbuf_loop_leaf_$index
  set leaf [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  foreach load $group {
    set iterm [lindex $load 0]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$leaf findITerm A] connect $register_net
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
  $leaf setPlacementStatus PLACED
  incr index
}
puts "loop clock: [llength $ungated] ungated walker registers on $index leaves"

# Buffers left without loads, such as the chain that fed only the decision
# buffer's gates, are removed up to the first net that still has loads.
set removed 0
set old_nets [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  set driver [$net getFirstOutput]
  if {$loads || $driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set feed [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$feed ne "NULL"} { lappend old_nets [$feed getName] }
}
puts [format "loop clock: %d gates, %d registers, %.1f ps below the gates, fed from %s at %.1f ps (target %.1f), %d buffers removed" \
  [llength $loop_gates] $loop_registers $subtree_delay [$loop_feed getName] $feed_arrival $feed_target $removed]

# One BUFx12 stage of the tree, input to input, is about 27 ps at SS.
set gate_stage 27
set gate_buffers 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if {$gate in $loop_gates} continue
  set registers [gated_registers [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
  if {![llength $registers]} continue
  set gate_arrival [expr {[tcl::mathop::+ {*}[lmap pin $registers {clock_arrival $pin}]] / [llength $registers]}]
  set stages [expr {round(($mean_arrival - $gate_arrival) / $gate_stage)}]
  if {$stages < 1} continue
  set pin [sta::sta_to_db_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
  lassign [$pin getAvgXY] found x y
  set name clkbuf_gate_[string map {. _ [ _ ] _ \\ {}} [get_full_name $gate]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  for {set index 2} {$index <= $stages} {incr index} {
    set net [insert_repeater $net $x $y ${name}_$index]
  }
  incr gate_buffers $stages
  puts [format "clock gate %s: registers at %.1f ps against a mean of %.1f, %d buffers" \
    [get_full_name $gate] $gate_arrival $mean_arrival $stages]
}
puts "early clock gates: $gate_buffers buffers"

# Legal placement of the tree, then timing with the tree built.  The
# constraints are read again so that port budgets count from the mean
# arrival of the built tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_min_period >> $reports/cts_skew.rpt
report_worst_slack -max -digits 1 > $reports/cts_pre_repair.rpt
report_worst_slack -min -digits 1 >> $reports/cts_pre_repair.rpt
report_tns -digits 1 >> $reports/cts_pre_repair.rpt

# Setup at both corners, then hold.  The SRAM inputs take most of the hold
# buffers.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_slack $reports/cts_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/cts_paths_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/cts_hold_fast.rpt
report_design_area
write_stage cts

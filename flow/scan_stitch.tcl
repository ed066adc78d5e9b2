source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# Input port behind a net, through clock gates and buffers, or "" when the
# trace ends anywhere else.  An inverter ends it too, because a flop on the
# falling edge would need a lockup latch in its chain.
proc source_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Pins and ports that a net reaches through buffers and inverters
proc reached_pins {net} {
  set pins {}
  if {$net eq "NULL"} { return $pins }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend pins {*}[reached_pins [[$inst findITerm Y] getNet]]
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  return $pins
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc wire_length {flops} {
  set total 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr total [distance [dict get $::location $from] [dict get $::location $to]]
  }
  return $total
}

# Units in a serpentine through an even number of vertical strips, so that
# it starts and ends on the south side.  Of the strip counts tried, the
# one with the shortest wire is kept.
proc serpentine {units} {
  set xs [lmap unit $units {lindex $unit 0}]
  set west [tcl::mathfunc::min {*}$xs]
  set span [expr {[tcl::mathfunc::max {*}$xs] - $west + 1}]
  set best ""
  for {set strips 2} {$strips <= 24} {incr strips 2} {
    set columns [lrepeat $strips {}]
    foreach unit $units {
      set column [expr {int(([lindex $unit 0] - $west) * $strips / $span)}]
      lset columns $column end+1 $unit
    }
    set order {}
    for {set column 0} {$column < $strips} {incr column} {
      set sorted [lsort -integer -index 1 [lindex $columns $column]]
      if {$column % 2} { set sorted [lreverse $sorted] }
      lappend order {*}$sorted
    }
    set length [wire_length [concat {*}[lmap unit $order {lindex $unit 2}]]]
    if {$best eq "" || $length < $best} {
      set best $length
      set best_order $order
    }
  }
  return $best_order
}

# Two-flop synchronizers.  The second stage is the flop that the first one
# drives, and it follows the first stage in its chain, so that the first
# stage still feeds that flop alone.
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![string match *first_stage* [$inst getName]]} continue
  set name [$inst getName]
  set seconds {}
  foreach pin [reached_pins [[$inst findITerm QN] getNet]] {
    if {[regexp {^(.*)/D$} $pin -> second]} { lappend seconds $second }
  }
  if {[llength $seconds] != 1} {
    error "synchronizer first stage $name drives [llength $seconds] flop data pins"
  }
  dict set second_stage $name [lindex $seconds 0]
}
set seconds [dict values $second_stage]

# Scan flops by clock root.  A unit is one flop, or a synchronizer's two
# stages, placed at its first flop, with its clock net.
set location {}
set clock_of {}
set clock_net_of {}
set units {core_clk {} cfg_clk {}}
set untraced {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set root [source_port [[$inst findITerm CLK] getNet]]
  if {$root ni {core_clk cfg_clk}} {
    lappend untraced $name
    continue
  }
  dict set location $name [center [$inst getBBox]]
  dict set clock_of $name $root
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  dict set clock_net_of $name $clock_net
  incr flop_count
  if {$name in $seconds} continue
  set flops [list $name]
  if {[dict exists $second_stage $name]} {
    lappend flops [dict get $second_stage $name]
  }
  dict lappend units $root [list {*}[dict get $location $name] $flops $clock_net]
}
if {[llength $untraced]} {
  error "[llength $untraced] scan flops with a clock not traced to core_clk or cfg_clk:\
    [lrange $untraced 0 9]"
}
dict for {first second} $second_stage {
  if {![dict exists $clock_of $second] || [dict get $clock_of $second] ne [dict get $clock_of $first]} {
    error "synchronizer stages $first and $second are not on one clock"
  }
}

# Core regions: vertical slabs of equal flop count, west to east, the same
# order as the scan ports along the south edge.
set core_chains 15
set core_units [lsort -integer -index 0 [dict get $units core_clk]]
set core_flops [expr {$flop_count - [llength [dict keys [dict filter $clock_of value cfg_clk]]]}]
set base [expr {$core_flops / $core_chains}]
set extra [expr {$core_flops % $core_chains}]
set regions {}
set index 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set size [expr {$base + ($chain < $extra)}]
  set region {}
  set count 0
  while {$count < $size} {
    set unit [lindex $core_units $index]
    # A synchronizer pair that would straddle the boundary trades places
    # with the next single flop.
    if {$count + [llength [lindex $unit 2]] > $size} {
      set single $index
      while {[llength [lindex $core_units $single 2]] > 1} { incr single }
      lset core_units $index [lindex $core_units $single]
      lset core_units $single $unit
      set unit [lindex $core_units $index]
    }
    lappend region $unit
    incr count [llength [lindex $unit 2]]
    incr index
  }
  lappend regions $region
}
if {[llength [dict get $units cfg_clk]] == 0} {
  error "no scan flops on cfg_clk for chain 15"
}
lappend regions [dict get $units cfg_clk]

# Order within a region.  The flops of one clock net stay together within
# bands 10 um high, because a hop between two branches of the clock tree
# often needs hold buffers once the tree is built.  Each piece takes a
# serpentine of its own, the pieces follow a serpentine through their
# centres, and each piece is turned to start next to the end of the one
# before.  The chain is then reversed when that brings its ends closer to
# its ports.
set band [expr {10 * $dbu}]
set chains {}
set chain 0
foreach region $regions {
  set groups {}
  foreach unit $region {
    dict lappend groups [list [lindex $unit 3] [expr {[lindex $unit 1] / $band}]] $unit
  }
  set pieces {}
  dict for {group members} $groups {
    set flops [concat {*}[lmap unit [serpentine $members] {lindex $unit 2}]]
    set x [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 1}]] / [llength $members]}]
    lappend pieces [list $x $y $flops]
  }
  set order {}
  foreach piece [serpentine $pieces] {
    set flops [lindex $piece 2]
    if {[llength $order]} {
      set tail [dict get $location [lindex $order end]]
      if {[distance $tail [dict get $location [lindex $flops end]]] <
          [distance $tail [dict get $location [lindex $flops 0]]]} {
        set flops [lreverse $flops]
      }
    }
    lappend order {*}$flops
  }

  set scan_in [center [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
  set scan_out [center [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
  set head [dict get $location [lindex $order 0]]
  set tail [dict get $location [lindex $order end]]
  set forward [expr {[distance $scan_in $head] + [distance $tail $scan_out]}]
  set backward [expr {[distance $scan_in $tail] + [distance $head $scan_out]}]
  if {$backward < $forward} {
    set order [lreverse $order]
  }

  # Synchronizer pairs run from first stage to second
  dict for {first second} $second_stage {
    set position [lsearch -exact $order $second]
    if {$position >= 0 && [lindex $order $position+1] eq $first} {
      set order [lreplace $order $position $position+1 $first $second]
    }
  }
  lappend chains $order
  incr chain
}

# Stitching.  The scan outputs sit on the constant-zero net of synthesis,
# which carries the name of scan_out[0], so the net is renamed once the
# ports leave it.
set tie_nets {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    if {[string match scan_out* [$net getName]]} { dict set tie_nets [$net getName] $net }
  }
}
set tie_count 0
dict for {name net} $tie_nets {
  $net rename scan_tie_low_[incr tie_count]
}

set link_count 0
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach flop $flops {
    set inst [$block findInst $flop]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_[incr link_count]]
      $output connect $net
    }
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
}

# Chain checks on the stitched netlist: each chain walked from its scan
# input to its scan output, every scan flop on exactly one chain, one clock
# per chain, and no synchronizer first stage feeding anything but its
# second stage.
set failures {}
set walked_flops {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set clock [expr {$chain < $core_chains ? "core_clk" : "cfg_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set walked {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend failures "chain $chain forks at net [$net getName]"
      break
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {[dict exists $walked_flops $name]} {
      lappend failures "chain $chain reaches $name a second time"
      break
    }
    dict set walked_flops $name $chain
    lappend walked $name
    if {[source_port [[$inst findITerm CLK] getNet]] ne $clock} {
      lappend failures "chain $chain holds $name, which is not on $clock"
    }
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend failures "scan enable of $name does not come from scan_en"
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ne $net} {
    lappend failures "chain $chain does not end on scan_out\[$chain\]"
  }
  if {$walked ne $flops} {
    lappend failures "chain $chain holds [llength $walked] flops, not the [llength $flops] ordered"
  }
  lappend lengths [llength $walked]
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $walked_flops [$inst getName]]} {
    lappend failures "[$inst getName] is on no chain"
  }
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend failures "core chains are not balanced: $core_lengths"
}
dict for {first second} $second_stage {
  foreach pin [reached_pins [[[$block findInst $first] findITerm QN] getNet]] {
    if {[string first "$second/" $pin] != 0} {
      lappend failures "synchronizer first stage $first feeds $pin"
    }
  }
}
foreach failure [lrange $failures 0 49] {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] scan chain checks failed"
}

# Reports: lengths, wire and hops between clock nets by chain, and the
# chain list for simulation
set file [open $reports/scan_chains.rpt w]
puts $file [format "%-6s %-9s %6s %12s %12s %12s" chain clock flops "SI wire um" "port wire um" "clock hops"]
set total_wire 0
set total_port 0
set total_hops 0
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set clock [expr {$chain < $core_chains ? "core_clk" : "cfg_clk"}]
  set wire [expr {[wire_length $flops] / double($dbu)}]
  set scan_in [center [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
  set scan_out [center [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
  set port [expr {([distance $scan_in [dict get $location [lindex $flops 0]]] +
                   [distance [dict get $location [lindex $flops end]] $scan_out]) / double($dbu)}]
  set hops 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr hops [expr {[dict get $clock_net_of $from] ne [dict get $clock_net_of $to]}]
  }
  puts $file [format "%-6d %-9s %6d %12.1f %12.1f %12d" $chain $clock [llength $flops] $wire $port $hops]
  set total_wire [expr {$total_wire + $wire}]
  set total_port [expr {$total_port + $port}]
  incr total_hops $hops
}
puts $file [format "%-16s %6d %12.1f %12.1f %12d" total $flop_count $total_wire $total_port $total_hops]
puts $file [format "synchronizer pairs kept together: %d" [dict size $second_stage]]
close $file

set file [open $reports/scan_chains.txt w]
puts $file "# chain position instance"
for {set chain 0} {$chain < 16} {incr chain} {
  set position 0
  foreach flop [lindex $chains $chain] {
    puts $file "$chain $position $flop"
    incr position
  }
}
close $file
puts [format "scan: %d flops on %d chains, %s long, SI wire %.1f um" $flop_count [llength $chains] \
  [join $lengths /] $total_wire]

global_connect
write_stage stitched

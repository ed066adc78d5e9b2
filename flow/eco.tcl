source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage route
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Parasitics of the routed wires, extracted by the routing stage
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
report_slack $reports/eco_before.rpt

# The routed database is left as it is when neither corner misses its
# margin.  On F1 this extraction read the same worst setup and hold slack
# as the sign-off run (-0.1 and -3.9 ps); on F2 it read hold at FF 2.4 ps
# better than sign-off did (+0.6 against -1.8 ps), so hold keeps 5 ps.
set setup_margin 0
set hold_margin 5
set setup [worst_slack slow max]
set hold [worst_slack fast min]
puts [format "routed: setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]

# Clock-path slew
# The tree is built to the clock-path limits of 80 ps at SS and 60 ps at
# TT, but one driver can still end over them once routed: in F10 the one
# BUFx12 in front of the walker's 19 register leaves gave their inputs
# 83.7 ps at SS and 68.1 ps at TT.  TT reads about 0.8 of SS here, so a
# clock buffer whose loads read more than 68 ps at SS is sized up.
proc load_slew {net scene} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      set value [$vertex slew_scenes_string $transition $scene max 0 3]
      if {[string is double -strict $value]} { set worst [expr {max($worst, $value)}] }
    }
  }
  return $worst
}

set slew_target 68.0
set slow_scene [sta::find_scene slow]
set buffer_sizes {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni [lrange $buffer_sizes 0 end-1]} continue
  set slew [load_slew $net $slow_scene]
  if {$slew > $slew_target} {
    lappend slow_nets $net
    puts [format "clock net %s: loads at %.1f ps at SS" [$net getName] $slew]
  }
}

if {$setup >= $setup_margin && $hold >= $hold_margin && ![llength $slow_nets]} {
  puts "no repair needed"
} else {
  # Fill and decap come out so that new and resized cells find room.
  set fill_masters {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      odb::dbInst_destroy $inst
    }
  }

  # Cells as they stand before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # The tree builder gives the root clock nets a double-spacing rule.  A
  # router session that starts from routed wires holds the supply rails
  # to it, where the routing stage did not: on F2's routed database it
  # found 571 spacing violations between rails and root nets, and no
  # other.  The rule comes off; their routed wires stay as they are.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "ECO: non-default rule taken off $ndr_nets nets"

  global_route -start_incremental

  # Clock drivers one size up at a time, on the routed wires' parasitics
  foreach net $slow_nets {
    set driver [[$net getFirstOutput] getInst]
    while {[load_slew $net $slow_scene] > $slew_target} {
      set index [lsearch $buffer_sizes [[$driver getMaster] getName]]
      if {$index < 0 || $index == [llength $buffer_sizes] - 1} break
      $driver swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $index+1]]
    }
    puts [format "ECO: %s is %s, loads at %.1f ps at SS" [$driver getName] \
      [[$driver getMaster] getName] [load_slew $net $slow_scene]]
  }

  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin

  # Only new and resized cells move in legalization.
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of every net on a new, resized or moved cell are taken up, so
  # that the router connects them again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

  filler_placement $fill_masters
  check_placement
  global_connect
  # Each router session stops after 20 passes at most, so that a route
  # that does not converge still reaches sign-off, where its violations
  # are judged.
  set end_iter 20
  if {[info exists ::env(DETAIL_ROUTE_END_ITERATION)]} {
    set end_iter $::env(DETAIL_ROUTE_END_ITERATION)
  }

  # The router can stop with DRT-1231 on a pin that has no access point
  # beside a new cell, on a net that was not taken up (F9: the scan enable
  # pin of u_walker.u_levels.level_node[14], ten minutes in), or end its
  # passes with a few violations left (F9: seven shorts beside the cost
  # pins).  The nets on the pins named in this stage's log, or named in
  # the router's report, lose their wires, and a new session routes them
  # again, up to three sessions in all.
  set log $build/logs/[expr {[info exists ::env(LOG_NAME)] ? $::env(LOG_NAME) : "eco"}].log
  for {set attempt 1} {1} {incr attempt} {
    set names {}
    set stopped [catch {detailed_route -droute_end_iter $end_iter \
        -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
    if {$stopped} {
      if {$attempt == 3 || ![string match *DRT-1231* $message]} {
        error "ECO route failed: $message"
      }
      set stream [open $log]
      set text [read $stream]
      close $stream
      foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { error "ECO route: no instance for $pin" }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL"} { lappend names [$net getName] }
      }
      puts "ECO: route session $attempt stopped on a pin without access"
    } else {
      # Report lines read "srcs: net:NAME net:NAME", names escaped as in
      # the database, so they are split on spaces, not as Tcl lists.
      set stream [open $reports/eco_drc.rpt]
      set text [read $stream]
      close $stream
      set violations [regexp -all {violation type:} $text]
      puts "ECO: route session $attempt left $violations violations"
      if {$violations == 0 || $attempt == 3} break
      foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source [regexp -all -inline {\S+} $sources] {
          if {[regexp {^net:(.+)$} $source -> name]} { lappend names $name }
        }
      }
    }

    set cleared {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "ECO route: no net $name" }
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set cleared $name 1
      }
    }
    if {![dict size $cleared]} {
      if {$stopped} { error "ECO route: DRT-1231 named no routed signal net" }
      puts "ECO: the violations name no signal net and stay for sign-off"
      break
    }
    puts "ECO: [dict size $cleared] nets taken up for session [expr {$attempt + 1}]"
  }
  check_antennas -report_file $reports/eco_antennas.rpt
}

write_stage eco

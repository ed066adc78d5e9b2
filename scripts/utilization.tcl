# Cell area and utilization of the L at a stage, and the side of the L
# that 54% utilization would give.  Run inside OpenROAD with DATABASE naming
# a stage database under BUILD_DIR.

set build $::env(BUILD_DIR)
read_db $build/$::env(DATABASE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc polygon_points {polygon} {
  set vector [$polygon getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  # The last point may repeat the first to close the outline.
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

proc polygon_area {points} {
  set area 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    set area [expr {$area + double($x0) * $y1 - double($x1) * $y0}]
  }
  return [expr {abs($area) / 2}]
}

# Die outline: the L with its notch in the upper-right quarter
set die [polygon_points [$block getDieAreaPolygon]]
set box [$block getDieArea]
set x0 [$box xMin]
set y0 [$box yMin]
set side [$box dx]
set half [expr {$side / 2}]
set expected {}
foreach {x y} [list 0 0 $side 0 $side $half $half $half $half $side 0 $side] {
  lappend expected [list [expr {$x0 + $x}] [expr {$y0 + $y}]]
}
if {[$box dy] != $side || $side % 2 ||
    [lsort -integer -index 1 [lsort -integer -index 0 $die]] ne
    [lsort -integer -index 1 [lsort -integer -index 0 $expected]]} {
  error "die outline of $::env(DATABASE) is not the six-point L: $die"
}
set die_area [expr {[polygon_area $die] / $dbu / $dbu}]
set core_area [expr {[polygon_area [polygon_points [$block getCoreAreaPolygon]]] / $dbu / $dbu}]

# Instance area by kind.  Fill and decap carry no logic and are kept apart
# from the cells.
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match CORE* $type]} {
    set kind cells
  } else {
    error "instance [$inst getName] of $name has master type $type"
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $kind
}
if {[dict get $counts cells] == 0} {
  error "no standard cells in $::env(DATABASE)"
}

# Utilization, and the L that 54% would give: 0.75 S^2 x 0.54 = area
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set target 0.54
set target_side [expr {sqrt($used / $target / 0.75)}]

set report $build/reports/utilization_$::env(DATABASE).rpt
set file [open $report w]
puts $file "utilization of $::env(DATABASE)"
puts $file ""
puts $file [format "%-34s %8s %12s" "" count "area (um2)"]
foreach kind {cells taps macros fill} label {"standard cells" "taps" "SRAMs" "fill and decap, not counted"} {
  puts $file [format "%-34s %8d %12.1f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
puts $file [format "%-34s %8s %12.1f" "cells, taps and SRAMs" "" $used]
puts $file ""
puts $file [format "die L, side %.2f um: %.1f um2, utilization %.1f%%" \
  [expr {double($side) / $dbu}] $die_area [expr {100 * $used / $die_area}]]
puts $file [format "core L: %.1f um2, utilization %.1f%%" $core_area [expr {100 * $used / $core_area}]]
puts $file [format "L at %.0f%%: side %.2f um, area %.1f um2, bounding box %.1f um2" \
  [expr {100 * $target}] $target_side [expr {$used / $target}] [expr {$target_side * $target_side}]]
close $file
puts [exec cat $report]

puts [format "FIGURE cell_area_um2 %.1f" [dict get $areas cells]]
puts [format "FIGURE tap_area_um2 %.1f" [dict get $areas taps]]
puts [format "FIGURE macro_area_um2 %.1f" [dict get $areas macros]]
puts [format "FIGURE die_l_area_um2 %.1f" $die_area]
puts [format "FIGURE core_l_area_um2 %.1f" $core_area]
puts [format "FIGURE core_utilization_pct %.1f" [expr {100 * $used / $core_area}]]
puts [format "FIGURE side_at_54pct_um %.2f" $target_side]
puts [format "FIGURE box_at_54pct_um2 %.1f" [expr {$target_side * $target_side}]]

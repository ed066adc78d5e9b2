# Placed density in the L within 25 um of the notch's inner corner, where
# the walker, the cost input registers and the decision output buffer sit.
# Run inside OpenROAD with DATABASE naming a stage database under BUILD_DIR.

source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage $::env(DATABASE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half [expr {([$die xMax] - [$die xMin]) / 2}]
set reach [expr {round(25.0 * $dbu)}]

# The region is the box around the corner without its northeast quarter,
# which is the notch.
set xlow [expr {$half - $reach}]
set xhigh [expr {$half + $reach}]
set ylow [expr {$half - $reach}]
set yhigh [expr {$half + $reach}]
proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

set region_area [expr {3.0 * $reach * $reach}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set width [overlap [$box xMin] [$box xMax] $xlow $xhigh]
  set height [overlap [$box yMin] [$box yMax] $ylow $yhigh]
  if {$width == 0 || $height == 0} continue
  # The part inside the notch quarter is not in the region.
  set notch [expr {double([overlap [$box xMin] [$box xMax] $half $xhigh]) * [overlap [$box yMin] [$box yMax] $half $yhigh]}]
  set area [expr {double($width) * $height - $notch}]
  if {$area <= 0} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
}
if {$cells == 0} {
  error "no placed cell within 25 um of the inner corner"
}
set density [expr {$cell_area / $region_area}]
set report $build/reports/corner_density.rpt
set file [open $report w]
puts $file [format "inner corner: %d cells, %.0f um2 of cells in %.0f um2 of the L, density %.1f%%" \
  $cells [expr {$cell_area / $dbu / $dbu}] [expr {$region_area / $dbu / $dbu}] [expr {100 * $density}]]
close $file
puts [exec cat $report]

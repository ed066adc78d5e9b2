source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage $::env(DATABASE)

set block [ord::get_db_block]
set failures {}

# Constraints of the mode as sign-off reads them.  A name that matches
# nothing is reported as a warning, which the Makefile looks for in the log.
set mode $::env(MODE)
read_sdc $project/constraints/$mode.sdc

# Endpoints are checked in functional mode only.  In shift mode OpenSTA
# passes no edge through a clock gate whose test enable is held high, and
# the scan flops' data checks are conditioned on scan enable low, so every
# gated register and data pin would read as unconstrained there.
if {$mode eq "func"} {
  set report $build/reports/check_setup_$mode.rpt
  check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock \
    -no_clock -loops -generated_clocks > $report
  set file [open $report]
  set findings [string trim [read $file]]
  close $file
  if {$findings ne ""} {
    lappend failures "check_setup in $mode (see $report)"
  }
}

# SRAMs: placed, upright, inside the L and clear of each other
set die [$block getDieArea]
set half [expr {[$die xMax] / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} { lappend failures "$name is not placed" }
  if {[$inst getOrient] ni {R0 MY}} { lappend failures "$name is not upright" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] ||
      ([$box xMax] > $half && [$box yMax] > $half)} {
    lappend failures "$name is outside the L"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on its net, and both nets whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
# Cells are not on their rows before legalization, so the grid is checked
# for its own connectivity, down to every row's rails.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] flow checks failed in $mode"
}
puts "flow checks in $mode: PASS"

# SLVT cells as a share of all standard cells; fails above the limit.
# Run inside OpenROAD with DATABASE naming a stage database under BUILD_DIR.

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(BUILD_DIR)/$::env(DATABASE).odb

set limit 0.25
set counts [dict create L 0 R 0 SL 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  # Taps, fill and decap are counted apart: they carry no logic.
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    error "cell [$inst getName] of [$master getName] has no threshold voltage suffix"
  }
  dict incr counts $flavour
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  error "no standard cells in $::env(DATABASE)"
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%); %d taps, fill and decap not counted" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}] $physical]
if {$share > $limit} {
  error [format "SLVT share %.1f%% is above %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
}
puts "slvt_share: PASS"

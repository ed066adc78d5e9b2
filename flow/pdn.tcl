source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

# Mesh.  The M6 pair is spread half a pitch apart and every M6 strap has
# an M8 strap of its net above it, so that M7 is needed only as short
# stubs where the two cross an M7 column.  With M8 at 10.8 um the stubs
# fed M6 too sparsely, and the static drop at SS rose from 2.3% to 3.3%.
set mesh_pitch 10.8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch $mesh_pitch -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.9
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch $mesh_pitch -offset 1.872

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widened from pdngen's default, which breaks the V6 spacing
# and the M8 to M9 via rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps over their M4 supply pins, clear of the signal pin edge
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# M7 stubs.  Every M7 strap is cut back to where it meets an M8 strap of
# its net, stretched to reach the nearest M6 strap of that net.  The V6
# cuts left without M7 above them go with it.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set kept 0
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rows {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $m8} { lappend rows [list [$box yMin] [$box yMax]] }
      if {[$box getTechLayer] eq $m6} { lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  foreach swire [$net getSWires] {
    set stubs {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      set x1 [$box xMin]
      set x2 [$box xMax]
      foreach row $rows {
        lassign $row low high
        if {$low < [$box yMin] || $high > [$box yMax]} continue
        set middle [expr {($low + $high) / 2}]
        set best {}
        foreach rail $rails {
          lassign $rail rx1 ry1 rx2 ry2
          if {$rx1 > $x1 || $rx2 < $x2} continue
          set distance [expr {abs(($ry1 + $ry2) / 2 - $middle)}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $ry1 $ry2] }
        }
        if {$best eq ""} continue
        set y1 [expr {min($low, [lindex $best 1])}]
        set y2 [expr {max($high, [lindex $best 2])}]
        lappend stubs [list $x1 $y1 $x2 $y2]
        incr kept [expr {$y2 - $y1}]
      }
      incr removed [expr {[$box yMax] - [$box yMin]}]
      odb::dbSBox_destroy $box
    }
    foreach stub $stubs {
      odb::dbSBox_create $swire $m7 {*}$stub STRIPE
    }
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
      if {[$via getBottomLayer] ne $m6} continue
      set inside 0
      foreach stub $stubs {
        lassign $stub x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          set inside 1
          break
        }
      }
      if {!$inside} { odb::dbSBox_destroy $box }
    }
  }
}
puts [format "M7: %.0f um of straps cut to %.0f um of stubs" [expr {$removed / double($dbu)}] [expr {$kept / double($dbu)}]]

check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn

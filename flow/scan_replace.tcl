source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Every DFFHQN flop becomes the SDFH of the same drive and threshold
# voltage, keeping its name, by odb rather than with OpenROAD's
# scan_replace, which crashes on this kit.  Scan enable comes from the pin.
# Scan input takes the flop's own output until the chains are stitched
# after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  incr area_before [expr {[$master getWidth] * [$master getHeight]}]
  incr area_after [expr {[$scan_master getWidth] * [$scan_master getHeight]}]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

set dbu [$block getDbUnitsPerMicron]
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] && ![string match DFFASRHQN* $name]} { lappend left [$inst getName] }
}
puts [format "scan: %d flops swapped, %.1f um2 to %.1f um2" $swapped \
  [expr {$area_before / double($dbu * $dbu)}] [expr {$area_after / double($dbu * $dbu)}]]
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}

global_connect
write_stage scan

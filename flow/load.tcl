# Libraries, corners and parasitics shared by every stage

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set project $::env(PROJECT_ROOT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Liberty by corner, quiet about the kit's known Liberty mismatches
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
# CORNERS picks some of slow, typical and fast; a timing view is written
# with one corner loaded, since with several the fast view takes the slow
# clock-to-output.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
set corner_tags {slow SS typical TT fast FF}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  # The SRAM has a typical view only, which the SDC derates by 10%.
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

proc read_stage {name} {
  read_db $::build/$name.odb
  setup_design
}

# Cells kept out of every repair as in synthesis, and wire parasitics
proc setup_design {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# Worst slack of a corner, which report_worst_slack can't take
proc worst_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc report_slack {file} {
  set out [open $file w]
  foreach corner $::corners {
    puts $out [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  close $out
  report_tns -digits 1 >> $file
}

proc write_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# Timing setup: the flow leaves scan enable free so that shift paths
# take hold repair too; sign-off holds it by case analysis in each mode.
# Every stage closes the layout at the 1,050 MHz grade's period, which
# serves the 1.0 GHz grade too.
proc read_constraints {} {
  set ::env(CORE_PERIOD) 952
  read_sdc $::project/constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
}

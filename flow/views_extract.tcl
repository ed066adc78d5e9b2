source $::env(PROJECT_ROOT)/flow/load.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "6_final"}]
read_stage $database

set views $build/views
file mkdir $views

# With MODE set, the session writes that mode's constraints only, since
# OpenSTA holds one mode a session.  The mean clock arrivals that place the
# port delays are measured on the extracted parasitics, so the run without
# MODE goes first.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  foreach corner $corners {
    read_spef -corner $corner $views/calvia_ppu_[string tolower [dict get $corner_tags $corner]].spef
  }
  set ::clock_tree_built 1
  read_sdc $project/constraints/$mode.sdc
  write_sdc -no_timestamp $views/$::env(VIEW_NAME)_$mode.sdc
} else {
  # Parasitics.  The kit's rule file holds a single density model, so one
  # extraction serves every corner, and the TT and FF files are copies.
  file delete {*}[glob -nocomplain $views/calvia_ppu_*.spef] $views/calvia_ppu.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/calvia_ppu_ss.spef
  if {![file exists $views/calvia_ppu_ss.spef]} {
    error "extract_parasitics found no routed net in $database"
  }
  foreach tag {tt ff} {
    file copy -force $views/calvia_ppu_ss.spef $views/calvia_ppu_$tag.spef
  }

  # Netlist for flat timing and gate-level simulation at the top, without
  # the cells that have no signal pin (taps, fill and decap)
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/calvia_ppu.v
}

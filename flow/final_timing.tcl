# Worst slacks of the final block in one mode at SS, TT and FF, read as
# sign-off reads them: parasitics, constraints, parasitics again

set ::env(CORNERS) {SS TT FF}
set design_input $::env(BUILD)/final/fbc.odb
source flow/setup.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/final/fbc.spef
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/final/fbc.spef
}

# Worst slack over the path groups, one path from each
proc worst {corner side} {
  set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    get_property $path slack
  }]
  if {[llength $slacks] == 0} {
    error "final_timing: no $side path at $corner"
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}
set report [open $::env(REPORT) w]
puts $report "mode corner setup_ps hold_ps"
foreach corner $corners {
  puts $report "$::env(MODE) $corner [worst $corner max] [worst $corner min]"
}
close $report

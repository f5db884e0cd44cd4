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

proc worst {corner side} {
  set path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $path] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $path 0] slack]]
}
set report [open $::env(REPORT) w]
puts $report "mode corner setup_ps hold_ps"
foreach corner $corners {
  puts $report "$::env(MODE) $corner [worst $corner max] [worst $corner min]"
}
close $report

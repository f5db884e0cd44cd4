# Setup and hold of a scan_en change against an edge of clk at its pin, at one corner

set design_input $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
if {![file exists $design_input]} {
  puts "cannot run: $design_input does not exist"
  exit 2
}
if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
  puts "cannot run: no SPEF given for $design_input"
  exit 2
}
set ::env(CORNERS) $corner
source flow/setup.tcl

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# The shift constraints hold scan_en at 1. Here it is let go and launched by an
# ideal edge at the clk pin, so that the slack reads as the window that the
# tester must keep around each edge at the pin.
unset_case_analysis [get_ports scan_en]
unset_input_delay [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]

puts "design: $design_input"
puts "corner: $corner, constraints $::env(CHECK_SDC) with scan_en free and its input delay 0 from the clk pin"

foreach {kind check} {max setup min hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "cannot run: no $check path from scan_en"
    exit 2
  }
  # One path a group comes back, so the worst is picked over the groups.
  set slack ""
  foreach path $paths {
    if {$slack eq "" || [get_property $path slack] < $slack} {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "scan_en_%s_slack_%s_ps %.1f at %s" $check $corner $slack $endpoint]
}
report_checks -from [get_ports scan_en] -path_delay min_max -fields {fanout} -digits 1

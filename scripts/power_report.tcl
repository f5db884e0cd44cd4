# Power at TT of each run's activity, on the routed design with its parasitics

set design_input $::env(CHECK_DESIGN)
set ::env(CORNERS) TT
source flow/setup.tcl

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Parasitics: the SPEF where one is given, extracted from routed wires, else
# estimated from placement
set routed 0
if {[file extension $design_input] eq ".odb"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "parasitics: SPEF $::env(CHECK_SPEF)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "parasitics: extracted from the routing"
} elseif {[file extension $design_input] eq ".odb"} {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, not routed"
} else {
  puts "parasitics: none, a netlist"
}

foreach {run saif} $::env(CHECK_SAIFS) {
  read_saif -scope $::env(CHECK_SCOPE) $saif
  puts "RUN $run"
  report_activity_annotation
  report_power -digits 6
}

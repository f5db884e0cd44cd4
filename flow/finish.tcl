# Final database, DEF, netlist and parasitics, with the reports at SS and FF

set ::env(CORNERS) {SS FF}
set design_input $::env(BUILD)/eco/fbc.odb
source flow/setup.tcl

# Names
# insert_buffer and the scan and clock scripts give some buffers and lockup
# latches the name of the net that they drive. Verilog keeps instances and
# nets in one name space, so those nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# Views
# The database and the DEF are written before extraction, which drops the
# router's patches.
set final $::env(BUILD)/final
write_db $final/fbc.odb
write_def $final/fbc.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/fbc.v

# Parasitics
# The kit has one set of extraction rules, read back at each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/fbc.spef

# Parasitics, constraints, parasitics, as in the ECO
foreach corner $corners {
  read_spef -corner $corner $final/fbc.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach corner $corners {
  read_spef -corner $corner $final/fbc.spef
}

# Reports
report_design_area
report_cell_usage
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1

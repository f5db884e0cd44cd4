# Parasitics of the routed database, for the timing ECO

set ::env(CORNERS) {SS}
set design_input $::env(BUILD)/route/fbc.odb
source flow/setup.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/eco/route.spef

# Detailed route and fill

set ::env(CORNERS) {SS FF}
set design_input $::env(BUILD)/groute/fbc.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Antennas
# The kit's LEFs carry no antenna rule or pin area, so there is nothing to
# repair, and check_antennas spent half an hour on the global routes to find
# nothing. Sign-off runs it on the final layout.

# Detailed route
# The routed database is kept apart from the stage's result, so that a fault
# in the fill does not cost the routing.
detailed_route -output_drc $::env(BUILD)/route/drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "route: nets left unrouted"
}
write_db $::env(BUILD)/route/fbc_routed.odb

# Fill
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Each gap takes a filler of its neighbors' threshold voltage.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $::env(BUILD)/route/fbc.odb

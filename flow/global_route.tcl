# Global route and repair on its parasitics

set ::env(CORNERS) {SS FF}
set design_input $::env(BUILD)/cts/fbc.odb
source flow/setup.tcl
source flow/repair.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL}

# Global route
# Resistance-aware layer assignment puts the long clock trunk and the
# critical nets on the upper layers. Overflow stops the run here.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -resistance_aware -critical_nets_percentage 5 \
  -congestion_report_file $::env(BUILD)/groute/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair on global-route parasitics
# As after the tree: setup on LVT, then SLVT outside flops, latches and gates,
# and hold at SS and FF in two passes with scan_en left free for the chain
# paths. Slew and capacitance keep 20% to spare: nine nets of an earlier
# routed block broke the slew limit once extracted, and each ECO route runs
# whole-block passes of 25 minutes or more. A hold margin of 25 ps instead
# of 5 would have taken 16,045 endpoints into repair on this block.
global_route -start_incremental
guard_out_ready
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_SL DFF*_SL DLL*_SL DHL*_SL ICG*_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
repair_timing -setup -setup_margin 5
set_dont_use *_ASAP7_75t_SL
# A chain input has no common clock path to credit: it sees the whole skew
# between the reference register and its first flop, which moved by 17 ps
# from global route to sign-off on an earlier layout. The chain inputs get
# 20 ps more hold margin here, by an earlier minimum input delay. The other
# core inputs keep the plain margin, since out_ready and the pixel stream
# have no setup slack to give to hold buffers.
set chain_inputs [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min -20 $chain_inputs
free_scan_enable
repair_timing -hold -hold_margin 5
repair_timing -hold -hold_margin 5
hold_scan_enable
release_out_ready
set_input_delay {*}[at_mean_arrival clk] -min 0 $chain_inputs
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/groute/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Hold once more on the legalized routes: legalization and the new routes took
# up to 22 ps of hold from scan paths between flops behind different gates.
global_route -start_incremental
guard_out_ready
free_scan_enable
repair_timing -hold -hold_margin 5
hold_scan_enable
release_out_ready
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/groute/congestion_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

hold_buffer_count groute
write_db $::env(BUILD)/groute/fbc.odb

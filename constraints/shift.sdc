# Scan shift mode, in ps and fF
source /opt/signoff/sdc.tcl

# Clocks. The tester drives both clocks in phase at 100 MHz, so paths between
# them are timed as synchronous, and lockup latches take the skew between the
# two trees where a chain changes domain.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays and setup checks carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# Shift holds scan_en high: every scan flop takes its chain input and every
# clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Neighbors
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# Tester timing, 40% of the period on every port, counted from the mean clock
# arrival at the port registers
set core [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]
set tester [expr {0.4 * 10000}]

# Ports on the core clock
set core_inputs [get_ports {rst_n pix_valid pix_data[*] out_ready scan_en scan_in[*]}]
set core_outputs [get_ports {pix_ready out_valid out_data[*] out_last scan_out[*]}]
set_input_delay {*}$core -max $tester $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $tester $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on the register port clock
set register_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register -max $tester $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max $tester $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Resets
# As in func: each reset is released through two-flop synchronizers, and no
# hold or removal check applies to its asynchronous assertion. One shift
# period bounds the way from each pin to its synchronizers.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Crossings
# scan_en selects every scan flop's chain input, so the data pins that end the
# functional crossings capture nothing in shift. They are timed in func, where
# a bound keeps each word whole. Here their hold would be checked only against
# the skew between the two trees, about 200 ps, which the chains themselves
# bridge with lockup latches; the chain paths between the clocks stay timed.
set core_crossing_pins [get_pins {mask_receiver.toggle_synchronizer.first_stage*/D
  mask_receiver.core_mask*/D counter_snapshot.request_synchronizer.first_stage*/D
  counter_snapshot.snapshot*/D}]
set register_crossing_pins [get_pins {register_port.acknowledge_synchronizer.first_stage*/D
  cfg_rdata*/D}]
# Functional crossings into the core, no hold check in shift
set_false_path -hold -from [get_clocks cfg_clk] -to $core_crossing_pins
# Likewise into the register port
set_false_path -hold -from [get_clocks clk] -to $register_crossing_pins

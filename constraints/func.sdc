# Functional mode, in ps and fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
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

# Scan shift is off in functional operation, so the scan multiplexers and the
# clock gates' test enables pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# Neighbors
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# Port budgets count from the mean clock arrival at the port registers.
set core [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]

# Pixel stream
set_input_delay {*}$core -max 375 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -max 375 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]

# Code-word stream
set code_word_budget 470
set_input_delay {*}$core -max $code_word_budget [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max $code_word_budget [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*] out_last}]

# Register port
set_input_delay {*}$register -max 2200 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$register -max 2200 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan ports, 40% of the core clock period
set_input_delay {*}$core -max 375 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 375 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Resets assert asynchronously and are released through two-flop
# synchronizers in both domains. Through the synchronizers' asynchronous
# arcs the assertion reaches the handshake outputs that the reset forces low,
# registers that the reset clears, the clock gates of the input stage's pixel
# register, and the first stage of a further synchronizer wherever another
# register that the reset leaves in place loads under it: the core's mask,
# and the register port's toggle, resend flag and clock gates. One period of
# its own clock bounds that way, so that the neighbor sees the outputs low at
# the next edge within its own budget.
# The pixel register may load a torn beat at the edge at which rst_n falls.
# That value reaches at most one write into a tile-buffer set that the reset
# empties, every set is written whole before it is read, and the next beat
# taken reloads the register.
set_max_delay -ignore_clock_latency 937.5 -from [get_ports rst_n]
# Likewise for the register port reset, on cfg_clk
set_max_delay -ignore_clock_latency 5000 -from [get_ports cfg_rst_n]
# No hold check applies to an asynchronous assertion.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clk and cfg_clk are asynchronous. Every path between them ends at a
# synchronizer's first stage or at a register whose data are held stable
# until a synchronized toggle or handshake announces them, so only the skew
# between the bits of a word matters. One period of the faster clock bounds
# it, which keeps a word whole at its capture.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks clk] -to [get_clocks cfg_clk]
# Same bound toward the core, for the mask and the counter request
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Likewise toward the core
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

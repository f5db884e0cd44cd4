# Clock of the power check's bad cases, in ps
create_clock -name clk -period 937.5 [get_ports clk]
set_propagated_clock [all_clocks]

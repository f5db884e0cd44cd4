# Clock of the clock-tree check's bad case, in ps
create_clock -name clk -period 937.5 [get_ports clk]
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05 -cell_delay

# Saltpeter-FBC limits from the specification: a flat ASAP7 block, timed at SS,
# 0.63 V, 100 C for setup and at SS and FF for hold, with 5% OCV.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 cells, since synthesis settings alone move
# the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

# Clocks. The first entry that matches a clock binds, so each names its modes:
# scan shift runs both clocks at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Port budgets, outside the block, both directions of each interface.
[[timing.port]]
name = ["pix_valid", "pix_data", "pix_ready"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["out_valid", "out_data", "out_last", "out_ready"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# Scan ports and, in shift mode, every port: tester timing of 40% of the
# clock on each side.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Neighboring logic drives every input, clocks included, and loads every output.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Signals on M1 to M7, power on M8 and M9.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM counts 5 mW in the power and IR-drop analysis.
[power]
macro_mw.fakeram7_64x256 = 5.0

# Sustained throughput: 64/LANES cycles a block, one block every four cycles
# at 16 lanes. The workload run prints both figures.
[[goal]]
figure = "throughput_ratio"
value = "bench_cycles_per_block * bench_lanes / 64"
max = 1.0

# Latency from a block's SRAM read to its first output beat, without back-pressure.
[[goal]]
figure = "bench_latency_cycles"
max = 24

# Outline at RTL freeze: the core that 54% starting utilization gives for the
# scanned netlist and the eight SRAMs, 136.08 x 272.16 um, in a die of
# 140.40 x 276.48 um.
[[goal]]
figure = "die_area_um2"
max = 38818

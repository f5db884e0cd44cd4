include = "signoff/fbc.limits.toml"
design = "design.json"

# In shift the tester drives both clocks in phase; in func the SDC cuts them apart.
related_clocks = [["cfg_clk", "clk"]]

[files]
synth = "build/fbc/synth/fbc.v"
odb = "build/fbc/final/fbc.odb"
gds = "build/fbc/final/fbc.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Benches
# A second bench of the same top checks the power intent: every clock gate is
# closed while the block is idle. It binds into the clock-gate cell, the one
# structure that the RTL and the flattened mutants share.
[[extra_bench]]
top = "fbc_gating_tb"
files = ["tb/fbc_gating_tb.sv"]
plusargs = ["+seed=1"]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low and reads scan_in nowhere"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer in each clock domain; the assertion reaches only registers that the reset sets or clears, outputs that it forces low, the clock gates of the input stage's pixel register, whose value at the asserting edge reaches at most one write into a tile-buffer set that the reset empties and which the next beat taken reloads, and the first stage of a further synchronizer ahead of every other register that the reset leaves in place"

[[crossing]]
scheme = "synchroniser"
from = ["register_port.counter_request", "counter_snapshot.acknowledge", "register_port.mask_toggle"]
reason = "single-bit request, acknowledge and mask toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["register_port.mask"]
to = ["mask_receiver.core_mask"]
reason = "the mask is held on cfg_clk and loaded into the core only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["register_port.counter_select"]
to = ["counter_snapshot.snapshot"]
reason = "the select is held for the whole request, and the snapshot is clocked only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["counter_snapshot.snapshot"]
to = ["cfg_rdata"]
reason = "the snapshot holds while the acknowledge is high, and cfg_rdata loads it only on the synchronized acknowledge"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock's flops to the other's, so that shift holds across the skew between the two trees"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "MODE_MASK takes only bits 2 to 0 of a write and every other register is read-only, so the other write-data bits are read nowhere"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Faults
# Each patch takes out the fix of a serious row of the design review, and the
# run or check that the review names for the row must catch it.
[[fault]]
patch = "tests/faults/r1_counters_on_cfg_clk.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/r2_codes_held_once.patch"
fails = "bench:run/test=alternating"

[[fault]]
patch = "tests/faults/r3_queue_depth_rounded_down.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/r4_registered_out_ready.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/r5_gates_without_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/r6_synchronous_reset_assertion.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/r7_mask_not_resent.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/r7_mask_applied_mid_tile.patch"
fails = "bench:run/test=registers"

# A mask taken bit by bit tears only between real clock edges, so the bench
# can't see it; the crossings check judges the synthesized netlist instead.
[[fault]]
patch = "tests/faults/r7_mask_sampled_bitwise.patch"
build = "make synth && openroad -threads 2 -no_init -no_splash -exit tests/faults/netlist_database.tcl"
fails = "crossings:qualified/register_port.mask"
needs = ["build/fbc/synth/fbc.v", "build/fbc/final/fbc.odb"]

[[fault]]
patch = "tests/faults/r16_toggle_taken_in_config_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/r17_snapshot_reset.patch"
fails = "bench:run/test=resets"

# The load enable of the core's mask is a net of the RTL alone, and sign-off's
# bench may not reach inside the design, so the bench is built here on the RTL
# with its probe of that enable and runs the sweep of +test=mask_reset.
[[fault]]
patch = "tests/faults/r23_mask_load_under_config_reset.patch"
command = '''mkdir -p build/mask_probe && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -j 2 --top-module fbc_tb --Mdir build/mask_probe -o bench -DFBC_TB_MASK_PROBE sim/asap7_cells.sv sim/fakeram7_64x256.sv $(python3 -c 'import json; print(*json.load(open("design.json"))["files"])') tb/fbc_tb.sv > build/mask_probe/build.log && build/mask_probe/bench +test=mask_reset | tee build/mask_probe/run.log && grep -qx "BENCH PASS" build/mask_probe/run.log'''
says = "between clk edges"

# The clock tree is rebuilt from the placed database with the patched flow,
# and the project's clock-tree check judges it at SS against 350 ps and 80 ps.
[[fault]]
patch = "tests/faults/r8_clock_tree_without_trunk.patch"
build = "make cts THREADS=2"
command = "make -s check-clock-tree CLOCK_TREE_STAGES=cts THREADS=2"
says = "FAIL"
needs = ["build/fbc/synth/fbc.v", "build/fbc/floorplan/fbc.odb", "build/fbc/place/fbc.odb", "build/fbc/cts/fbc.odb"]

# Hand-off views
# The committed abstract, constraints and timing models equal the ones that
# flow/views.tcl has just built from the final database.
[[rebuilt]]
committed = "views/fbc.lef"
built = "build/fbc/views/fbc.lef"

[[rebuilt]]
committed = "views/fbc_*.sdc"
built = "build/fbc/views/fbc_*.sdc"

[[rebuilt]]
committed = "views/fbc_*.lib"
built = "build/fbc/views/fbc_*.lib"

include = "signoff/fbc.limits.toml"
design = "design.json"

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
reason = "asynchronous reset pins, each asserted at once and released through a two-flop synchronizer in each clock domain"

[power]
workload = "test=workload"

# Saltpeter-FBC

Saltpeter-FBC (`fbc`) is a fixed-ratio 2:1 compressor for HDR frame buffers on a display writeback path. It takes 32x32-pixel tiles of RGBA half-float pixels on a 256-bit stream, codes each 4x4 block as one 512-bit word in the best of four modes, and sends the words on a 128-bit stream toward LPDDR5X. It is one flat ASAP7 block at 1066.67 MHz with eight `fakeram7_64x256` SRAMs and a 200 MHz register port.

<img src="runs/route-68548e0.png" width="180" alt="routed fbc">

The first routed block (runs/route-68548e0.rst): the SRAM columns sit on the west and east edges, the logic in the channel between them and in the south band; M4 wiring shows in purple, the M9 supply straps in orange.

## Status

The block is routed and has been through a full sign-off run once; it is not signed off. The table's figures come from the first routed block (commit 68548e0's routing of the clock tree of commit 5b4179c, sign-off at commit 6ecc0cb, runs/route-68548e0.rst), the clock-tree stage of commit cf9f958 (runs/cts-cf9f958.rst) and the function checks at commit d71b717.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS, `func` | 0 ps | +34.1 ps, routed, sign-off | runs/route-68548e0.rst |
| Hold at SS and FF | 0 ps | -8.6 ps at FF, routed, before the timing ECO (missed) | runs/route-68548e0.rst |
| Throughput | 64/`LANES` cycles a block | 8.0 at 8 lanes | sign-off goals, workload run |
| Latency, read to first beat | 24 cycles | 20 | sign-off goals, workload run |
| Cells | about 50,000 placed | 43,378 logic cells; 56,576 placed with taps, clock tree and hold buffers | runs/route-68548e0.rst |
| Starting utilization | 54% | 54.15% | runs/cts-5b4179c.rst |
| Clock gating | 90% of flops | 98.4% | runs/cts-5b4179c.rst |
| SLVT share | 35% of cells | 3.2% | runs/cts-5b4179c.rst |
| Insertion delay, skew at SS | 350 ps, 80 ps | 286.1 ps, 37.1 ps, routed, sign-off | runs/route-68548e0.rst |
| No unknown control output after reset | 0 | 0 on the RTL and the synthesized netlist | runs/cts-5b4179c.rst |
| Scan shift through 16 chains | 16 | 16, placed netlist | runs/cts-5b4179c.rst |
| Static IR drop | 3% a rail | 1.44%, routed, sign-off | runs/route-68548e0.rst |
| Idle, quarter-load power | 15%, 40% of full load | 10.0%, 32.3% at the clock-tree stage with placement parasitics (estimate) | runs/cts-cf9f958.rst |
| DRC, LVS | no marker beyond a stock block's | 0, clean | runs/route-68548e0.rst |

Closed: the specification, the reference model, the RTL and its testbenches (sign-off's design, bench, coverage and mutants pass; coverage 100% of lines and branches), synthesis, floorplan, power grid, scan stitching, placement, the clock tree, routing to GDS with DRC, LVS and IR drop clean. Open, each in signoff/pending: six SRAM spacing faults in the first routed block (the floorplan of commit 86af839 separates the macros), hold and port-buffer and slew findings that the timing ECO stage answers, sign-off's `rtl` comparison of the netlist with the RTL, and the project's target scripts on a routed database. One mutant survives: the register port's resend flag reset to 1 re-announces the mask the core already holds, which no port or register can show.

## RTL freeze

The RTL (rtl/ and design.json) is frozen at commit 31429ec, its last change; every routed block and sign-off run above comes from it. The routed runs called for no RTL change. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Documents

- doc/plan.rst: the plan, with the pipeline, floorplan, clocking and power grid.
- doc/interface.rst: everything seen at the ports and registers, the arithmetic of the modes and the code-word layouts.
- doc/design_review.rst: the review table.
- runs/: the table of runs and a record of each.

## Building

The tools the project needs are on the machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing here is signed off except by a `signoff run` that ends in SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off's lock, design, bench, coverage and mutants on the RTL, synthesis through placement, the floorplan check and its failure on a bad input, and early sign-off of the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make finish` | one stage each, into build/fbc/STAGE/; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views in build/fbc/views/: abstract LEF, SDC and a Liberty model at SS, TT and FF, beside the final database, netlist, SPEF and GDS in build/fbc/final/ |
| `make check-targets`, `make check-fails` | the project's checks of the targets that sign-off does not measure, and each check rejecting its bad input |
| `make signoff` | the whole flow to GDS, a full `signoff run` and the project's checks |
| `python3 model/generate_cases.py` | regenerates the test vectors in tests/cases/ |

`.ci/run` installs what is missing and calls `make ci`. Set `THREADS` to pin the thread count of the layout tools (default 4).

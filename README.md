# Saltpeter-FBC

Saltpeter-FBC (`fbc`) is a fixed-ratio 2:1 compressor for HDR frame buffers on a display writeback path. It takes 32x32-pixel tiles of RGBA half-float pixels on a 256-bit stream, codes each 4x4 block as one 512-bit word in the best of four modes, and sends the words on a 128-bit stream toward LPDDR5X. It is one flat ASAP7 block at 1066.67 MHz with eight `fakeram7_64x256` SRAMs and a 200 MHz register port.

<img src="runs/place-a6ffd50.png" width="180" alt="placed fbc">

The placed block at commit a6ffd50: the SRAM columns sit on the west and east edges, the logic in the channel between them and in the south band.

## Status

The block has a clock tree; it is not routed and not signed off. The figures below come from commit a6ffd50 (placement, runs/place-a6ffd50.rst), the flow's clock-tree stage at commit 5b4179c (runs/cts-5b4179c.rst), and the testbench and sign-off's function checks at commit f8de8c3.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS, `func` | 0 ps | +16.1 ps after the clock tree, estimated wires | runs/cts-5b4179c.rst |
| Hold at SS and FF | 0 ps | +0.4 ps after the clock tree | runs/cts-5b4179c.rst |
| Throughput | 64/`LANES` cycles a block | 8.0 at 8 lanes | testbench `+test=workload` |
| Latency, read to first beat | 24 cycles | 20 | testbench `+test=workload` |
| Cells | about 50,000 placed | 45,939 placed; 55,723 with taps and hold buffers after the tree | runs/place-a6ffd50.rst, runs/cts-5b4179c.rst |
| Starting utilization | 54% | 54.15% | runs/cts-5b4179c.rst |
| Clock gating | 90% of flops | 98.4% | runs/cts-5b4179c.rst |
| SLVT share | 35% of cells | 3.2% | runs/cts-5b4179c.rst |
| Insertion delay, skew at SS | 350 ps, 80 ps | 342.2 ps, 63.4 ps | runs/cts-5b4179c.rst |
| No unknown control output after reset | 0 | 0 on the RTL and the synthesized netlist | runs/cts-5b4179c.rst |
| Scan shift through 16 chains | 16 | 16, placed netlist | runs/cts-5b4179c.rst |
| Static IR drop | 3% a rail | not yet run | |
| Idle, quarter-load power | 15%, 40% of full load | 18.6% (missed), 38.8%, on the clock-tree netlist with placement parasitics (estimate) | signoff/pending, `make check-power` |

Closed: the specification, the reference model, the RTL and its testbench (sign-off's design, bench and mutants pass; coverage 100% of lines and branches), synthesis, floorplan, power grid, scan stitching, placement with early sign-off of the constraints, and the clock tree against its insertion and skew targets. Open: idle power (the skew pad buffers above the clock gates run while idle), detailed routing (a trial in runs/cts-route-trial.rst routed globally without overflow but did not finish detailed routing), GDS, the full sign-off run, and the project's target scripts on a routed database. The route and finish stages are written but have not completed a run. Each open item stands in signoff/pending. The mutants that survive are clock-gate enables and a reset value whose change no port can show; they are listed in the sign-off log and no test reaches them yet. The RTL is not frozen.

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

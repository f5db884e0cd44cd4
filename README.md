# Saltpeter-FBC

Saltpeter-FBC (`fbc`) is a fixed-ratio 2:1 compressor for HDR frame buffers on a display writeback path. It takes 32x32-pixel tiles of RGBA half-float pixels on a 256-bit stream, codes each 4x4 block as one 512-bit word in the best of four modes, and sends the words on a 128-bit stream toward LPDDR5X. It is one flat ASAP7 block at 1066.67 MHz with eight `fakeram7_64x256` SRAMs and a 200 MHz register port.

<img src="runs/place-a6ffd50.png" width="180" alt="placed fbc">

The placed block at commit a6ffd50: the SRAM columns sit on the west and east edges, the logic in the channel between them and in the south band.

## Status

The block is placed, not routed, and not signed off. Figures below come from commit a6ffd50 (run record runs/place-a6ffd50.rst) and from the testbench at commit 0a498ad.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS, `func` | 0 ps | +20.6 ps WNS, placed, ideal clocks | runs/place-a6ffd50.rst |
| Hold at SS and FF | 0 ps | not yet run | |
| Throughput | 64/`LANES` cycles a block | 8.0 at 8 lanes | testbench `+test=workload` |
| Latency, read to first beat | 24 cycles | 20 | testbench `+test=workload` |
| Cells | about 50,000 placed | 45,939 | runs/place-a6ffd50.rst |
| Starting utilization | 54% | 54.1% | runs/place-a6ffd50.rst |
| Clock gating | 90% of flops | 99% in synthesis (estimate) | runs/synthesis-first.rst |
| SLVT share | 35% of cells | 0% placed | runs/place-a6ffd50.rst |
| Insertion delay, skew at SS | 350 ps, 80 ps | no tree yet | |
| Static IR drop | 3% a rail | not yet run | |
| Idle, quarter-load power | 15%, 40% of full load | not yet run | |

Closed: the specification, the reference model, the RTL and its testbench (design and bench of sign-off pass), synthesis, floorplan, power grid, scan stitching and placement with early sign-off of the constraints. Open: the clock tree, routing, GDS, the full sign-off run and the project's target scripts. Each open sign-off item stands in signoff/pending.

## Documents

- doc/plan.rst: the plan, with the pipeline, floorplan, clocking and power grid.
- doc/interface.rst: everything seen at the ports and registers, the arithmetic of the modes and the code-word layouts.
- doc/design_review.rst: the review table.
- runs/: the table of runs and a record of each.

## Building

The tools the project needs are on the machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing here is signed off except by a `signoff run` that ends in SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off's lock, design, bench and mutants on the RTL, synthesis through placement, the floorplan check and its failure on a bad input, and early sign-off of the placed database |
| `make synth`, `make floorplan`, `make place` | one stage each, into build/fbc/STAGE/; a stage reruns when the content of its inputs changes |
| `python3 model/generate_cases.py` | regenerates the test vectors in tests/cases/ |

`.ci/run` installs what is missing and calls `make ci`. Set `THREADS` to pin the thread count of the layout tools (default 4).

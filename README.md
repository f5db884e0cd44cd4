# Saltpeter-FBC

Saltpeter-FBC (`fbc`) is a fixed-ratio 2:1 compressor for HDR frame buffers on a display writeback path. It takes 32x32-pixel tiles of RGBA half-float pixels on a 256-bit stream, codes each 4x4 block as one 512-bit word in the best of four modes, and sends the words on a 128-bit stream toward LPDDR5X. It is one flat ASAP7 block at 1066.67 MHz with eight `fakeram7_64x256` SRAMs and a 200 MHz register port.

<img src="runs/route-cf9f958.png" width="180" alt="routed fbc">

The second routed block (runs/route-cf9f958.rst): the SRAM columns sit on the west and east edges, the logic in the channel between them and in the south band; M4 wiring shows in purple, the M9 supply straps in orange.

## Status

The block is routed to GDS and has been through full sign-off runs; it is not signed off. The figures come from the second routed block: floorplan of commit 86af839, clock tree of commit cf9f958, routing scripts of commit 43a7f32, no timing ECO (runs/route-cf9f958.rst), with the sign-off run and the project's checks on it at commit bbdb549. A third block, from the synthesis of commit 8a01003 and the flow of commit 4dc343b, routed clean (runs/route-4dc343b.rst), but sign-off's electrical check found its scan enables unbuffered, so its timing ECO was stopped; commit 251ba9b mends the placement, and a fourth block from it and the global-route hold round of commit a1098c2 routed clean, with setup +14.2 ps and hold -7.7 ps on the flow's extraction before its timing ECO (runs/route-a1098c2.rst); the ECO, final views and sign-off of that block are next.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS, `func` | 0 ps | +5.3 ps, sign-off | runs/route-cf9f958.rst |
| Hold at SS and FF | 0 ps | -15.5 ps at FF, sign-off (missed; the timing ECO did not complete) | runs/route-cf9f958.rst |
| Throughput | 64/`LANES` cycles a block | 8.0 at 8 lanes | sign-off goals, workload run |
| Latency, read to first beat | 24 cycles | 20 | sign-off goals, workload run |
| Cells | about 50,000 placed | 43,378 logic cells; 57,722 placed with taps, clock tree and hold buffers | `make check-slvt`, runs/route-cf9f958.rst |
| Starting utilization | 54% | 54.15% | `make check-utilization` |
| Clock gating | 90% of flops | 98.39% | `make check-gating` |
| SLVT share | 35% of cells | 3.35% | `make check-slvt` |
| Insertion delay, skew at SS | 350 ps, 80 ps | 328.8 ps, 67.0 ps with SRAM clock pins, routed and extracted | `make check-clock-tree` |
| No unknown control output after reset | 0 | 0 on the RTL, the synthesized and the final netlist | `make check-four-state` |
| Scan shift through 16 chains | 16 | 16 on the final netlist | `make check-scan` |
| Idle, quarter-load power | 15%, 40% of full load | 9.7%, 32.0% (26.4 mW full load), final netlist and SPEF at TT | `make check-power` |
| Static IR drop | 3% a rail | 1.46%, sign-off | runs/route-cf9f958.rst |
| DRC, LVS | no marker beyond a stock block's | 0, clean | runs/route-cf9f958.rst |

Closed: the specification, the reference model, the RTL and its testbenches (sign-off's design, bench, coverage and mutants pass; coverage 100% of lines and branches), synthesis, floorplan, power grid, scan stitching, placement, the clock tree, detailed routing without a violation, GDS with DRC, LVS and IR drop clean, and every project check on the routed block. Open, each in signoff/pending: hold on the chain paths from scan_in, which the timing ECO stage is for (on the second block its incremental route stopped on a pin without access; on the third it routed past pin access but was stopped with the block), the port buffers and the scan enables' slew, and sign-off's `rtl` comparison, which needs a block routed from the synthesis of commit 8a01003. One mutant survives: the register port's resend flag reset to 1 re-announces the mask the core already holds, which no port or register can show.

## RTL freeze

The RTL (rtl/ and design.json) is frozen at commit 31429ec, its last change; every routed block and sign-off run so far comes from it. The routed runs called for no RTL change. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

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

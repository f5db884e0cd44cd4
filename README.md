# Saltpeter-FBC

Saltpeter-FBC (`fbc`) is a fixed-ratio 2:1 compressor for HDR frame buffers on a display writeback path. It takes 32x32-pixel tiles of RGBA half-float pixels on a 256-bit stream, codes each 4x4 block as one 512-bit word in the best of four modes, and sends the words on a 128-bit stream toward LPDDR5X. It is one flat ASAP7 block at 1066.67 MHz with eight `fakeram7_64x256` SRAMs and a 200 MHz register port.

<img src="runs/route-a1098c2.png" width="180" alt="routed fbc">

The routed block (runs/route-a1098c2.rst): the SRAM columns sit on the west and east edges, the logic in the channel between them and in the south band; M4 wiring shows in purple, the M9 supply straps in orange.

## Status

The block is signed off: `signoff run` ends in SIGNOFF PASS on the fourth routed block, with all 28 applicable checks passing in `func` and `shift` at SS, TT and FF. That block is the synthesis of commit 8a01003 on the floorplan of commit 86af839, the clock tree of commit cf9f958, placement of commit 251ba9b, global route of commit a1098c2 and the timing ECO of commit bd5dd86; the sign-off run and the project's checks on it are at commit 554e664 (runs/route-a1098c2.rst). One target that sign-off does not measure is missed: the insertion delay on the clock-tree database.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS, `func` | 0 ps | +11.0 ps, sign-off | runs/route-a1098c2.rst |
| Hold at SS, TT and FF | 0 ps | +0.6 ps at FF, sign-off | runs/route-a1098c2.rst |
| Throughput | 64/`LANES` cycles a block | 8.0 at 8 lanes | sign-off goals, workload run |
| Latency, read to first beat | 24 cycles | 20 | sign-off goals, workload run |
| Cells | about 50,000 placed | 43,378 logic cells; 58,604 placed with clock tree, port and hold buffers, no taps | `make check-slvt`, sign-off |
| Starting utilization | 54% | 54.17% | `make check-utilization` |
| Clock gating | 90% of flops | 97.97% of 11,988 | `make check-gating` |
| SLVT share | 35% of cells | 3.45% | `make check-slvt` |
| Insertion delay, skew at SS | 350 ps, 80 ps | 356.0 ps (missed), 62.3 ps on the clock-tree database; 341.3 ps, 64.6 ps routed and extracted | `make check-clock-tree` |
| No unknown control output after reset | 0 | 0 on the RTL, the synthesized and the final netlist | `make check-four-state` |
| Scan shift through 16 chains | 16 | 16 on the final netlist | `make check-scan` |
| Idle, quarter-load power | 15%, 40% of full load | 10.9%, 33.0% (27.1 mW full load), final netlist and SPEF at TT | `make check-power` |
| Static IR drop | 3% a rail | 1.35%, sign-off | runs/route-a1098c2.rst |
| DRC, LVS | no marker beyond a stock block's | 0, clean | runs/route-a1098c2.rst |
| Hand-off views | abstract true to the layout; models within 2 ps of the block at SS and FF | every port and layer matches; worst +1.42 ps (hold at `cfg_addr[2]`, SS) | `make check-abstract`, `make check-models`, runs/views-a1098c2.rst |

Closed: the specification, the reference model, the RTL and its testbenches (coverage 100% of lines and branches), synthesis, floorplan, power grid, scan stitching, placement, the clock tree, routing, the timing ECO, GDS, and sign-off. Open, in signoff/pending: the clock tree's insertion delay, 356.0 ps at SS against 350 ps on the clock-tree database with placement parasitics, which the design review asks to be measured there; the routed block's is 341.3 ps. Mending it means a new clock tree and routing. One mutant survives: the register port's resend flag reset to 1 re-announces the mask the core already holds, which no port or register can show.

The `shift` constraints check only shifting. A capture cycle with both clocks pulsed together would see the skew between the two trees (about 200 ps) on the functional crossings, whose data pins are not hold-checked in shift; no capture mode is constrained.

## RTL freeze

The RTL (rtl/ and design.json) is frozen at commit 31429ec, its last change; every routed block and sign-off run so far comes from it. The routed runs called for no RTL change. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Documents

- doc/plan.rst: the plan, with the pipeline, floorplan, clocking and power grid.
- doc/interface.rst: everything seen at the ports and registers, the arithmetic of the modes and the code-word layouts.
- doc/design_review.rst: the review table.
- doc/handoff.rst: the hand-off notes for the SoC, with the pin map, clock latencies, supplies, port budgets, resets, power, test interface and open items.
- runs/: the table of runs and a record of each.

## Building

The tools the project needs are on the machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing here is signed off except by a `signoff run` that ends in SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off's lock, design, bench, coverage and mutants on the RTL, synthesis through placement, the floorplan check and its failure on a bad input, and early sign-off of the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make finish` | one stage each, into build/fbc/STAGE/; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views in build/fbc/views/: abstract LEF, the constraints of `func` and `shift`, and a Liberty model at SS, TT and FF in a late and an early view |
| `make handoff` | the views with the final netlist, DEF, GDS and SPEF in build/fbc/handoff/, with each file's size and checksum |
| `make update-views` | copies the views into views/, where they are committed and sign-off compares them with the ones built |
| `make check-targets`, `make check-fails` | the project's checks of the targets that sign-off does not measure, and each check rejecting its bad input |
| `make pin-map`, `make clock-insertion`, `make scan-enable-timing` | the hand-off notes' pin tables from the abstract, and the clock latencies and `scan_en` window that they give, on the final block at SS, TT and FF |
| `make report-margins` | setup at SS and hold at FF of the final database by class of endpoint, and the hold buffers of each class, in build/fbc/checks/margins.txt |
| `make signoff` | the whole flow to GDS, the hand-off, a full `signoff run` and the project's checks |
| `python3 model/generate_cases.py` | regenerates the test vectors in tests/cases/ |

`.ci/run` installs what is missing and calls `make ci`. `THREADS` pins the thread count of the layout tools (default 4) and `ROUTE_THREADS` that of detailed routing and the ECO (default 12). The router repeats a result exactly only at the same count, so the defaults are the counts that built the signed-off block, and a plain `make signoff` rebuilds it; it needs about 34 GB of memory at its peak.

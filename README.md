# Saltpeter-FBC

Saltpeter-FBC (`fbc`) is a fixed-ratio 2:1 compressor for HDR frame buffers on a display writeback path. It takes 32x32-pixel tiles of RGBA half-float pixels on a 256-bit stream, codes each 4x4 block as one 512-bit word in the best of four modes, and sends the words on a 128-bit stream toward LPDDR5X. It is one flat ASAP7 block at 1066.67 MHz with eight `fakeram7_64x256` SRAMs and a 200 MHz register port.

<img src="runs/route-a058b8f.png" width="180" alt="routed fbc">

The routed block of release 1.1 (runs/route-a058b8f.rst): the SRAM columns sit on the west and east edges, the logic in the channel between them and in the south band; M4 wiring shows in purple, the M9 supply straps in orange.

## Status: release 1.1 signed off

Release 1.1 is signed off. It changes the RTL once and the layout flow. The RTL change (commit da00513, design review R23) puts a synchronizer between each reset and the registers that it leaves in place: a register-port reset that fell inside the setup window of the core's mask flops could load some bits of an announced mask and not others. The bench gains `+test=mask_reset`, which sweeps a register-port reset across a mask write's announcement; built with a probe that asserts that the mask's load enable changes only at `clk` edges, it is the check of a thirteenth fault in sign-off's faults check, since the bench's run list in design.json already holds the twelve runs that sign-off allows. The flow changes are scan chains stitched by clock branch, the `out_ready` paths repaired with 20 ps of setup to spare, slew and capacitance repaired with 20% to spare at global route, parasitics read before and after the constraints, and an ECO that repairs by threshold voltage before it places a cell: on this block it made 1 slew swap and 15 hold swaps, placed no cell and removed no wire.

The block was built from an empty build folder at commit 3918111 with `make finish` at the default thread counts (runs/route-a058b8f.rst); its stage figures and hand-off views equal those of an earlier build of the same flow, lost with its machine before sign-off. On it, `signoff run signoff/fbc.toml --record` at commit 7593876 ended in SIGNOFF PASS (30 checks passed, faults 13 of 13) and wrote runs/signoff.csv. That machine was replaced before the run with the release bars ended. The block was built a third time from an empty build folder, at commit 19c2a7c, with the same stage figures, routing markers, wire, vias and ECO, and views equal byte for byte to the committed ones; on it `signoff run signoff/fbc.toml --release` at commit 19c2a7c ended in SIGNOFF PASS (31 checks passed, the record's 23 figures within 2%, faults 13 of 13). The figures below come from those runs and the project's checks on the same block; doc/release_notes.rst lists what the release contains. Commit 50f4755 changes text alone: the reset crossing's reason in signoff/fbc.toml, a comment in the functional constraints, design review R23 and a pending row. The block was not built again for it. On the block of commit 19c2a7c, `signoff run --only crossings` and `--only sdc,exceptions,constrained` at commit 50f4755 passed every item, and CI passed in a fresh clone of that commit.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS, `func` | 0 ps | +38.4 ps | sign-off |
| Hold at SS, TT and FF | 0 ps | +1.3 ps at FF | sign-off |
| Throughput | 64/`LANES` cycles a block | 8.0 at 8 lanes | sign-off goals, workload run |
| Latency, read to first beat | 24 cycles | 20 | sign-off goals, workload run |
| Cells | about 50,000 placed | 43,741 synthesized; 50,765 placed with repair, clock tree, port and hold buffers, no taps | sign-off, `make report-cells` |
| Die area | 38,818 um2 | 38,817.8 um2 (140.40 x 276.48 um) | sign-off goals |
| Starting utilization | 54% | 54.26% | `make check-utilization` |
| Clock gating | 90% of flops | 97.92% of 11,994 | `make check-gating` |
| SLVT share | 35% of cells | 3.76% | `make check-slvt` |
| Insertion delay, skew at SS | 350 ps, 80 ps | 327.0 ps, 64.5 ps routed and extracted (the figure of record); 335.1 ps, 66.0 ps estimated on the clock-tree database | `make check-clock-tree` |
| No unknown control output after reset | 0 | 0 on the RTL, the synthesized and the final netlist | `make check-four-state` |
| Scan shift through 16 chains | 16 | 16 on the final netlist | `make check-scan` |
| Idle power | 15% of full load | 11.1% (26.5 mW full load, standard cells at TT) | `make check-power` |
| Quarter-load power, one beat in eight (a quarter of full load at 8 lanes) | 40% of full load | 33.2% | `make check-power` |
| Quarter-load power, one input beat in four (the specification's definition) | 40% of full load | 55.1%, **missed** | `make check-power` |
| Static IR drop | 3% a rail | 1.35% VDD, 1.30% VSS | sign-off |
| DRC, LVS | no marker beyond a stock block's | 0, clean | sign-off |
| Design review faults | each caught | 13 of 13 | sign-off faults |
| Hand-off views | abstract true to the layout; models within 2 ps of the block at SS and FF | every port and layer matches; worst +0.49 ps (setup at `out_ready`, FF) | `make check-abstract`, `make check-models` |

Closed: the specification, the reference model, the RTL and its testbenches (coverage 100% of lines and branches), synthesis, floorplan, power grid, scan stitching, placement, the clock tree, routing, the timing ECO, GDS, the hand-off views and notes, and sign-off.

Open: quarter-load power at one input beat in four, 55.1% against 40% (signoff/pending). At 8 lanes full load is one input beat in two, so the specification's quarter load run is half of this block's full load; the run at a quarter of full load meets the limit. `make check-power`, and so `make check-targets` and `make signoff`, report this miss and exit with an error. Mutants: with the design's own bench alone, which binds at a release, sign-off's bench catches 28 of 30 and 17 of 20 control mutants; beside the two below, three survivors (one general, two control) hold a clock gate's enable high: the fallback encoder's input gate, the error tree's total gate and the gate of exponent `lane_stage[3]`; no output of that bench shows it. Two mutants survive every bench: the register port's resend flag reset to 1 re-announces the mask the core already holds, which no port or register can show; and the second flop of the register-port reset's `clk` synchronizer with its asynchronous set tied off asserts that reset one `clk` edge late, which no test shows at the ports. The `+test=mask_reset` run is not in sign-off's bench (sign-off allows twelve runs), only in the thirteenth fault's check.

Known limits, written out in doc/handoff.rst: the SRAM has a typical view only, derated by 10%; no capture mode is constrained, and a capture with both clocks pulsed together would see the skew between the two trees (about 170 ps) on the functional crossings; neither mode times `scan_en` changes.

Release 1.0 (commit ca4a500, RTL of commit 31429ec) was signed off with the release bars on its own block; its figures are in runs/release-1.0.rst.

## RTL freeze

The RTL (rtl/ and design.json) is frozen at commit da00513, its last change, made for design review R23. Release 1.0 and every run before commit a058b8f come from the RTL of commit 31429ec. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Documents

- doc/plan.rst: the plan, with the pipeline, floorplan, clocking and power grid.
- doc/interface.rst: everything seen at the ports and registers, the arithmetic of the modes and the code-word layouts.
- doc/design_review.rst: the review table.
- doc/release_notes.rst: what each release contains, its figures, open items and known limits.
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
| `make report-cells` | placed cells of the final database by kind: logic, clock tree, port buffers and hold buffers |
| `make flow-timing` | the flow's own worst setup and hold on the final block in `func` and `shift` at SS, TT and FF, in build/fbc/final/timing.txt, to set beside sign-off's |
| `make signoff` | the whole flow to GDS, the hand-off, a full `signoff run` and the project's checks; `SIGNOFF_FLAGS=--record` records runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars (one at a time) |
| `python3 model/generate_cases.py` | regenerates the test vectors in tests/cases/ |

`.ci/run` installs what is missing and calls `make ci`. `THREADS` pins the thread count of the layout tools (default 4) and `ROUTE_THREADS` that of detailed routing and the ECO (default 12). The router repeats a result exactly only at the same count, so the defaults are the counts that built the signed-off block, and a plain `make signoff` rebuilds it. Sign-off takes `SIGNOFF_JOBS` cores, by default all that the machine has, since it runs after the stages. A sign-off run that stops or ends in SIGNOFF ERROR leaves its log as build/signoff/fbc.unfinished.log, and make runs it again.

Release 1.0 rebuilds from its own commits: in a fresh clone checked out at commit c004ae8, with build/ linked to an empty folder, a plain `make signoff` at the default thread counts built the signed-off block again and ended in SIGNOFF PASS with every figure of its runs/signoff.csv equal (6 h 5 min on a second machine of the kind, the second row below). The later commits change the flow, so they build release 1.1's block, not 1.0's.

Stage times are measured runs, not bounds. On 15-core, 48 GB machines of one kind, from an empty build folder:

| Run | Stages | Detailed route | ECO | Sign-off |
|---|---|---|---|---|
| release 1.0 rebuild (runs/release-1.0.rst) | 3 h 31 min | 1 h 38 min, 30.2 GB | 1 h 35 min, 35.3 GB | 22 min at 8 jobs, 11.8 GB |
| release 1.0, rebuilt on a second machine of the kind | 4 h 41 min | 1 h 59 min, 31.1 GB | 2 h 18 min, 35.4 GB | 53 min at 4 jobs |
| release 1.1 flow, first build (runs/release-1.1.rst) | not finished | 2 h 32 min, 31.9 GB | not finished | not run |
| release 1.1, rebuilt at commit 3918111 (runs/route-a058b8f.rst) | 5 h 18 min | 4 h 34 min, 30.0 GB | 6 min 19 s, 5.4 GB, no route | 41 min at 11 jobs, 11.5 GB |
| release 1.1, third build at commit 19c2a7c, release run | 5 h 8 min | 4 h 26 min, 31.1 GB | 8 min 47 s, 5.4 GB, no route | 40 min at 11 jobs, 11.5 GB |

The hand-off views take about 6 minutes and the project's checks about 16 (runs/release-1.0.rst); on release 1.1's machine the views took 5 minutes at three sessions side by side.

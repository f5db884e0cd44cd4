Route a058b8f: release 1.1's block with synchronized reset loads
================================================================

This is the first block of the RTL of commit da00513, whose resets reach
the registers that they leave in place only through a synchronizer (design
review R23), built with release 1.1's layout flow. The build folder started
empty on a new machine of the project's kind: 15 cores of a 2.0 GHz Xeon
and 48 GB. The stages ran with ``make`` at the default thread counts (4,
and 12 for detailed routing). Placement and the clock tree ran at commit
da00513 and global route with the content of commit a058b8f; the inputs of
the first two stages are the same at both commits. The ECO of commit
ceefdaf then ran on the routed block, and the views of its final block were
committed at commit 3918111.

That machine was replaced before sign-off, with the build folder. The block
was built again from an empty build folder at commit 3918111, on another
machine of the same kind, by ``make finish`` at the default thread counts,
and every stage gave the same figures: the same markers after each routing
pass, the same wire and vias, the same ECO, and hand-off views equal byte
for byte to the committed ones. The final block, the project's checks and
the sign-off runs below are the rebuild's.

Stages
------

Wall time and peak memory of each tool run (GNU time,
build/stage-times.txt). In the first build, while placement and the clock
tree ran, bench, coverage and mutant runs of the new test shared the
machine, four threads at most; while detailed routing ran, a clone ran the
continuous-integration test (synthesis through placement at 4 threads) and
the ECO trials below ran at 2. In the rebuild, the continuous-integration
test ran in a clone during placement and the clock tree, and nothing else
ran beside the route. The first global route of the first build, with a
hold margin of 25 ps, was stopped in its hold repair and is not in the
table.

=========== ======== ============= ======= ============= ======= ====================
Stage       Threads  First build   Peak    Rebuild       Peak    Release 1.1's first
                                                                 build
=========== ======== ============= ======= ============= ======= ====================
synthesis   1        1 min 26 s    0.3 GB  1 min 11 s    0.4 GB  54 s
floorplan   4        24 s          0.6 GB  17 s          0.6 GB  10 s
place       4        8 min 35 s    1.9 GB  7 min 59 s    1.9 GB  5 min 2 s
cts         4        7 min 44 s    1.6 GB  8 min 49 s    1.6 GB  4 min 19 s
groute      4        12 min 10 s   2.4 GB  12 min 40 s   2.4 GB  5 min 24 s
route       12       4 h 34 min    30.1 GB 4 h 34 min    30.0 GB 2 h 32 min, 31.9 GB
extract     4        41 s          --      1 min 4 s     0.9 GB  30 s
eco         12       5 min 39 s    5.4 GB  6 min 19 s    5.4 GB  not finished
finish      4        3 min 48 s    3.0 GB  4 min 53 s    3.0 GB  not run
stream      1        17 s          --      29 s          1.0 GB  not run
=========== ======== ============= ======= ============= ======= ====================

The first pass of detailed routing took 58 min 43 s here against 23 min
49 s, and the other stages 1.6 to 2.4 times as long: this machine is much
slower than the one that built the first block.

Placement and scan chains
-------------------------

Design area 20,654 um2 (56% of the core) after placement, worst setup
-1.2 ps at SS in the flow's timing. The stitching found 111 clock branches
and 11,970 scan hops, 110 of them between branches, and cut 11,986 scan
flops into 16 chains with one lockup latch. The six flops beyond the first
build's 11,980 are the three new synchronizers.

Global route
------------

A hold margin of 25 ps at global route, in place of 5, was meant to leave
the ECO nothing to repair: on the first block the worst hold fell from
+5.0 ps at global route to -3.1 ps once extracted, and the ECO added 123
hold buffers. With that margin the first hold repair found 16,045 endpoints
under it (their worst -20.0 ps against the margin, the total -146 ns), so
the run was stopped and the margin went back to 5 ps. The margins of 20%
for slew and capacitance stayed.

==================================== ============ ============ ============
Global route, flow's timing          Before       After        After the
                                     repair       repair       hold pass
==================================== ============ ============ ============
worst setup at SS                    -12.9 ps     +9.9 ps      +9.9 ps
worst hold, SS and FF                -3.7 ps      -1.7 ps      +5.0 ps
hold buffers added                   --           243          105
overflow                             0            0            0
==================================== ============ ============ ============

The setup repair sized five cells and swapped one to SLVT; the slew and
capacitance repair added 46 buffers on 25 nets. Wire after global route
639,452 um, with no layer over 34.4% of its resource (M3).

Placed cells by kind (``scripts/cell_kinds.py``):

============== ========== ============
Kind           Clock tree Global route
============== ========== ============
logic          46,560     46,606
clock tree     1,997      1,997
port buffers   298        298
hold buffers   1,516      1,864
all            50,371     50,765
============== ========== ============

Checks on the global-route database
-----------------------------------

``make check-four-state check-scan CHECK_STAGE=groute``: no unknown control
output after reset on the RTL, the synthesized netlist and the global-route
netlist, and all 16 chains shifting with no wrong bit. ``signoff run
--early`` on the placed database: lock, placement, exceptions, constrained
and sdc passed.

ECO by threshold voltage
------------------------

The ECO's repair was tried on the global-route database, with that
stage's estimated parasitics written as SPEF and read as the ECO reads its
extraction, and the router left out. Hold swaps towards a trial target of
8 ps changed 598 buffers and inverters to RVT in 38 s and raised the worst
hold with ``scan_en`` free from 3.0 to 7.1 ps; setup did not move. With
estimated parasitics instead, the same swaps seemed to lose 12 ps of hold,
because the resizer drops its estimate on a swapped cell's nets: the ECO
works only on the extraction. At the stage's own targets (hold 2 ps, setup
12 ps) the trial placed no cell anew and removed no wire, once the slew
repair ran only where a pin came within 5% of its limit: the resizer had
buffered a net while the worst pin stood 19% under the slew limit.

Detailed route
--------------

Clean after eight passes, 4 h 27 min of detailed routing at 12 threads
(4 h 34 min for the stage with pin access and fill), 544,366 um of wire
and 631,862 vias, in both builds of this block. The router's passes, with
release 1.1's first build beside them (markers after each pass, then its
time); the rebuild had the same markers after every pass:

==================== ======== ============ ============ ========= ============
Pass                 Markers  First build  Rebuild      Release   Time
                                                        1.1 first
==================== ======== ============ ============ ========= ============
0, whole block       24,053   58 min 43 s  39 min 23 s  19,411    23 min 49 s
1, whole block       4,153    1 h 26 min   1 h 15 min   2,664     38 min 11 s
2, whole block       3,327    54 min 37 s  1 h 13 min   1,869     28 min 42 s
3, whole block       171      42 min 7 s   53 min 43 s  87        21 min 15 s
4, at the markers    12       23 min 27 s  25 min 25 s  16        25 min 58 s
5, at the markers    1        14 s         28 s         4         6 min 13 s
6, at the markers    1        13 s         22 s         4         0 s
7, at the markers    0        54 s         1 min 15 s   0         4 min 38 s
==================== ======== ============ ============ ========= ============

After the first pass 24,053 markers stood, 13,404 of them on M2
(6,423 end-of-line keep-out, 3,043 to check again, 2,152 shorts);
wire 545,891 um and 641,057 vias at that point. The passes converge as
release 1.1's first build's did, with 1.2 to 2 times as many markers at
each whole-block step, and each of those passes took 1.6 to 2.5 times as
long. The two builds of this block took the same time in all, though single
passes differed by up to a third.

ECO on the routed block
-----------------------

On the routed block's extraction (flow/extract.tcl, the kit's one set of
rules) the ECO found setup +39.3 ps at SS and hold -0.7 ps in ``func``;
with ``scan_en`` free, hold read -12.4 ps on the paths from the pin itself,
which neither mode times and which the repair leaves out. Its first version, of commit 64c5963, ran
slew repair wherever a pin came within 5% of its limit: 15 swaps to RVT
closed hold with no buffer, but the slew repair put 3 buffers on 3 nets,
and new cells call for a route of their nets and their neighbors' nets,
hours on this machine. That run was stopped before its route.

The extraction, timed by hand at SS, showed one net near the limit: the
worst slew pin, ``_44941_/A1``, saw 313.9 ps against 320 ps, on ``net4121``,
which ``place4122`` (``BUFx5_ASAP7_75t_L``) drives with 38 loads and 49 fF.
No other net came within 10% of the slew limit, and the worst capacitance
stood 30% under its limit. The same runs showed a second fault: after the
incremental global route ended, 32 nets of the 16 swapped cells had no
wires (``design_is_routed -verbose`` named them), because the incremental
route takes the nets of a cell whose master changed for changed nets and
removes their wires.

The ECO of commit ceefdaf therefore makes its swaps while the incremental
route is paused, gives a net within 5% of the slew limit a faster driver of
the same outline before anything else, and buffers for slew only where a
pin stays within 2% of its limit. Its log, the same in both builds:

=========================================== ==============================
Step                                        Result
=========================================== ==============================
timing on the extraction, before repair     setup +39.3 ps, hold -0.7 ps
port buffers                                0
slew swap                                   ``place4122`` LVT to SLVT: the
                                            pin's slew 313.9 to 310.0 ps,
                                            spare 1.9% to 3.1%
setup swaps to 12 ps                        none needed
hold swaps to RVT                           15
slew and capacitance spare after the swaps  3% and 30%, so no buffer
hold buffers                                none; 1,864 in the database,
                                            all from the earlier stages
after repair                                setup +39.3 ps, hold +1.8 ps
                                            in ``func`` and in the shift
                                            paths, ``scan_en`` free but for
                                            its own pin
cells placed anew, wires removed            0 and 0; the router did not run
=========================================== ==============================

Final block
-----------

The final stage adds no cell. Placed cells by kind (``make report-cells``):
46,606 logic, 1,997 clock tree, 298 port buffers and 1,864 hold buffers,
50,765 in all, the global-route counts; 3.76% of them SLVT and 15 RVT
(``make check-slvt``). The flow's own worst slacks (``make flow-timing``,
build/fbc/final/timing.txt)::

  mode corner setup_ps hold_ps
  func SS 38.0 15.7
  func TT 151.6 8.5
  func FF 205.4 1.3
  shift SS 5491.7 26.3
  shift TT 5623.0 12.5
  shift FF 5689.6 4.2

Sign-off's ``func`` figures below agree with these to 0.4 ps. In ``shift``
they do not: sign-off's worst setup is the path through the lockup latch
(+4,884.1 ps at SS), which the flow's report times otherwise (+5,491.7 ps),
and at SS the flow's hold reads 26.3 ps where sign-off's reads 16.0 ps on a
``scan_in`` path; the cause of the second difference was not looked into. Routed wire per layer
(sign-off): M2 89,548 um, M3 193,123, M4 112,512, M5 94,955, M6 27,618 and
M7 26,610. The congestion map of the routed block (``make picture``) has no
tile over 80% of its tracks on M2 to M4; 27 tiles on M5, 57 on M6 and 9 on
M7 are, at the SRAMs' pin edges, the worst 94.6% on M6.

.. image:: route-a058b8f-congestion.png
   :width: 180

Sign-off
--------

``signoff run signoff/fbc.toml --record`` at commit 7593876 on the rebuilt
block, at 11 jobs with the project's checks beside it: SIGNOFF PASS, 30
checks passed, not applicable frozen, antenna (the kit has no antenna
rules), levels and record; 41 min 11 s, 11.5 GB peak. It wrote
runs/signoff.csv (commit 7e08ca1). The run with the release bars,
``signoff run signoff/fbc.toml --release`` at commit 7e08ca1, did not
finish: the machine, with the build folder, was replaced while it ran.
It ended on the third build (section Third build): SIGNOFF PASS.

============ ========== ========== =================================================
Mode, corner Setup (ps) Hold (ps)  Worst hold path
============ ========== ========== =================================================
func SS      +38.4      +16.0      ``scan_in[3]`` to a scan input in the base encoder
func TT      +151.4     +8.6       the same
func FF      +205.3     +1.3       packer to output queue
shift SS     +4884.1    +16.0      as in ``func``
shift TT     +4927.0    +8.6       as in ``func``
shift FF     +4937.3    +1.3       as in ``func``
============ ========== ========== =================================================

The worst setup path at SS runs from ``out_ready`` into the output beat
registers (``out_data[66]``). Static IR drop at TT 1.35% on VDD (9.45 mV,
at an SRAM) and 1.30% on VSS (9.11 mV); power at TT on the workload run
90.5 mW, 64.1 mW of it the SRAMs; DRC 0 markers beyond the 15 rules that
stock blocks break (44,519 markers there, on 84 of 420 windows); LVS clean;
the committed views equal the ones built (rebuilt, 9 of 9); clock slew
39.1 ps at worst against 60, port skew 9.8 ps at SS and 12.7 ps at FF
against 46.9. Mutants: 29 of 30 caught (one more proved equivalent), 19 of
20 control mutants; the survivors are the register-port reset
synchronizer's second flop with its asynchronous set tied off and the
resend flag reset to 1. The faults check caught all thirteen faults,
``r7_mask_sampled_bitwise`` and ``r8_clock_tree_without_trunk`` on their
layout builds among them, and ``r23_mask_load_under_config_reset`` by the
``mask_reset`` test with the load-enable probe.

Project checks
--------------

``make check-targets`` on the rebuilt block, beside the ``--record`` run:

======================== ======= ====================================================
Check                    Verdict Figure
======================== ======= ====================================================
check-slvt               PASS    3.76% of 50,765 cells
check-gating             PASS    97.92% of 11,994 flops
check-clock-tree         PASS    ``clk`` at SS: 327.0 ps insertion, 64.5 ps skew
                                 routed; 335.1 ps and 66.0 ps on the clock-tree
                                 database
check-utilization        PASS    54.26% at the floorplan
check-power              FAIL    idle 11.1%, one beat in eight 33.2%, one input beat
                                 in four 55.1% against 40% (26.5 mW full load)
check-four-state         PASS    0 unknown control samples on the RTL, the
                                 synthesized and the final netlist
check-scan               PASS    16 of 16 chains shifting
check-names              PASS    no two names equal once escapes are dropped
check-abstract           PASS    0 port mismatches, 0 layers uncovered
check-models             PASS    worst disagreement +0.49 ps (setup, ``out_ready``,
                                 FF)
======================== ======= ====================================================

The power check ran a second time on its own, since its first run had
overlapped the start of a second copy of the checks that was stopped; that
second run was lost with the machine before it ended. On the third build
``make check-targets`` ran whole, beside the release run, with the same
verdicts and figures as the table.
``make pin-map`` stopped on the abstract's first line, a LEF comment, which
scripts/pin_map.py now skips; the regenerated tables differ from the
committed ones only in the obstruction's north edge (275.123 um).

Third build
-----------

That machine was also replaced, and a third machine of the kind built the
block again from an empty build folder at commit 19c2a7c, by ``make
finish`` at the default thread counts, then ``make views``. Every stage
gave the same figures as the first two builds: the router's markers after
each pass (24,053, 4,153, 3,327, 171, 12, 1, 1, 0), 544,366 um of wire and
631,862 vias, and an ECO of 1 slew swap (``place4122``, L to SL) and 15
hold swaps that placed no cell. The views equal the committed ones byte
for byte. While placement, the clock tree and the first routing pass ran,
sign-off's function checks ran beside them at 6 jobs; nothing else shared
the machine.

=========== ======== ============= =======
Stage       Threads  Time          Peak
=========== ======== ============= =======
synthesis   1        1 min 26 s    0.4 GB
floorplan   4        20 s          0.6 GB
place       4        7 min 10 s    1.9 GB
cts         4        6 min 55 s    1.6 GB
groute      4        10 min 6 s    2.4 GB
route       12       4 h 26 min    31.1 GB
extract     4        1 min 11 s    0.9 GB
eco         12       8 min 47 s    5.4 GB
finish      4        5 min 11 s    3.0 GB
stream      1        36 s          1.0 GB
=========== ======== ============= =======

The routing passes took 49 min 51 s, 1 h 21 min, 1 h 0 min, 43 min 34 s,
22 min 28 s, 23 s, 20 s and 1 min 13 s. The views took 5 min 36 s.

``signoff run signoff/fbc.toml --release`` at commit 19c2a7c, at 11 jobs
with ``make check-targets`` beside it: SIGNOFF PASS, 31 checks passed, not
applicable frozen, antenna and levels; 39 min 43 s, 11.5 GB peak. Record
compared its 23 figures with runs/signoff.csv, all within 2%; setup,
hold, IR drop, power and wire equal the table above. At a release the
mutant figures are the design's own bench's alone: 28 of 30 and 17 of 20
control mutants. Beside the two survivors above, three mutants (one
general, two control) survive that bench, each holding a clock gate's
enable high (the fallback encoder's input gate, the error tree's total
gate and the gate of exponent ``lane_stage[3]``); no output of that bench
shows it.

Open
----

- Quarter load at one input beat in four, 55.1% against 40%
  (signoff/pending).
- The two surviving mutants above have no test that kills them.
- The ``scan_en`` window and the capture hold between the trees are
  measured, not signed off (hand-off notes). The 37 capture hold misses
  were counted on release 1.0's block and not again here.
- The ECO's slew swap leaves ``net4121`` 3.1% under the slew limit on the
  flow's extraction; sign-off's electrical check passed.
- The comment in flow/global_route.tcl that nine nets of an earlier block
  "broke the slew limit once extracted" rests on that block's ECO, which
  buffered nine nets; whether they were over the limit is not in its
  record. The file is an input of global route, and it was left as it is.

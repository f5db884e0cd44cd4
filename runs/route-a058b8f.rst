Route a058b8f: release 1.1's block with synchronized reset loads
================================================================

This is the first block of the RTL of commit da00513, whose resets reach
the registers that they leave in place only through a synchronizer (design
review R23), built with release 1.1's layout flow. The build folder started
empty on a new machine of the project's kind: 15 cores of a 2.0 GHz Xeon
and 48 GB. The stages ran with ``make`` at the default thread counts (4,
and 12 for detailed routing). Placement and the clock tree ran at commit
da00513 and global route with the content of commit a058b8f; the inputs of
the first two stages are the same at both commits.

Stages
------

Wall time and peak memory of each tool run (GNU time,
build/stage-times.txt). While placement and the clock tree ran, bench,
coverage and mutant runs of the new test shared the machine, four threads at
most; while detailed routing ran, a clone ran the continuous-integration
test (synthesis through placement at 4 threads) and the ECO trials below ran
at 2. The first global route, with a hold margin of 25 ps, was stopped in
its hold repair and is not in the table.

=========== ======== ============= ======= ==================================
Stage       Threads  Wall          Peak    Release 1.1's first build (record
                                           Release 1.1 build and sign-off)
=========== ======== ============= ======= ==================================
synthesis   1        1 min 26 s    0.3 GB  54 s
floorplan   4        24 s          0.6 GB  10 s
place       4        8 min 35 s    1.9 GB  5 min 2 s
cts         4        7 min 44 s    1.6 GB  4 min 19 s
groute      4        12 min 10 s   2.4 GB  5 min 24 s
route       12       4 h 34 min    30.1 GB 2 h 32 min, 31.9 GB
=========== ======== ============= ======= ==================================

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
and 631,862 vias. The router's passes, with release 1.1's first build
beside them (markers after each pass, then its time):

==================== ============ ============== ============ ==============
Pass                 This block   Time           First build  Time
==================== ============ ============== ============ ==============
0, whole block       24,053       58 min 43 s    19,411       23 min 49 s
1, whole block       4,153        1 h 26 min     2,664        38 min 11 s
2, whole block       3,327        54 min 37 s    1,869        28 min 42 s
3, whole block       171          42 min 7 s     87           21 min 15 s
4, at the markers    12           23 min 27 s    16           25 min 58 s
5, at the markers    1            14 s           4            6 min 13 s
6, at the markers    1            13 s           4            0 s
7, at the markers    0            54 s           0            4 min 38 s
==================== ============ ============== ============ ==============

After the first pass 24,053 markers stood, 13,404 of them on M2
(6,423 end-of-line keep-out, 3,043 to check again, 2,152 shorts);
wire 545,891 um and 641,057 vias at that point. The passes converge as the first build's did, with 1.2 to 2 times
as many markers at each whole-block step, and each of those passes took 1.9
to 2.5 times as long.

Open and next
-------------

- The ECO ran on the routed block as far as its repair and was then
  stopped, since its route could not end before the work had to land. On
  the extraction (49 s) it found setup +39.3 ps and hold -0.7 ps in
  ``func``, and the worst slew 2% under its limit. Setup needed nothing; 15
  swaps to RVT closed hold (worst +1.8 ps with ``scan_en`` free), so hold
  needs no buffer. But the slew repair, which runs where a pin comes within
  5% of its limit, put 3 buffers on 3 nets, and those cells make the ECO
  route their nets and the nets of the cells beside them again, a whole-block
  route of hours on this machine. Without that margin, or with the three
  nets' drivers sized at global route, the ECO would keep every wire.
- There is no final block and no sign-off of the new RTL. If build/ keeps
  the routed database, the next build starts at the ECO. On a machine as
  slow as this one the route alone takes most of a session.
- The ECO by threshold voltage has run only on the global-route database.
  On the routed block it should place no cell where swaps meet the
  targets; where they do not, the ECO falls back to buffers and a route of
  the changed nets, which on this machine would take hours.
- Once a final block exists: the views and hand-off notes renewed from it,
  ``make update-views``, the project's checks, the faults check with all
  thirteen faults, and the sign-off runs.

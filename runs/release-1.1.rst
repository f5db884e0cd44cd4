Release 1.1 build and sign-off
==============================

This is the record of the first build of release 1.1's layout flow, from
release 1.0's RTL. The RTL has changed since (design review R23), and the
block of the new RTL has its own record, Route a058b8f.

Release 1.1 was first release 1.0's RTL (frozen at commit 31429ec), bench and
outline with a new layout flow: scan chains stitched by clock branch, the
``out_ready`` paths repaired with 20 ps of setup to spare and no hold buffer
on the port's own tree, hold repaired after setup in the ECO, parasitics
read before and after the constraints in the ECO and the final stage, and
the nets most likely to stop the ECO's router routed from scratch. A fresh
clone at commit 11de528, with build/ linked to an empty folder, ran ``make
signoff`` with the default thread counts (4, and 12 for detailed routing
and the ECO) through detailed routing. The ECO then ran from that routed
database at commits 61e8422, 4d9a5e0, 424b99f and 44f6e78, each of which
changed only the ECO or reports after it (section Timing ECO). The work
tree's own stages up to global route, run from the same inputs, gave
byte-identical databases.

Stages
------

Wall time and peak memory of each tool run on the 15-core, 48 GB machine
(GNU time, build/stage-times.txt), beside release 1.0's rebuild:

=========== ======== ============ ======= ============ =======
Stage       Threads  1.1 wall     Peak    1.0 wall     Peak
=========== ======== ============ ======= ============ =======
synthesis   1        54 s         0.4 GB  38 s         0.3 GB
floorplan   4        10 s         0.6 GB  8 s          0.6 GB
place       4        5 min 2 s    1.9 GB  3 min 40 s   1.9 GB
cts         4        4 min 19 s   1.6 GB  4 min 32 s   1.7 GB
groute      4        5 min 24 s   2.3 GB  7 min 4 s    2.3 GB
route       12       2 h 32 min   31.9 GB 1 h 38 min   30.2 GB
extract     4        30 s         0.9 GB  28 s         0.9 GB
eco         12       not finished         1 h 35 min   35.3 GB
finish      4        not run              1 min 36 s   2.4 GB
stream      1        not run              10 s         1.0 GB
=========== ======== ============ ======= ============ =======

Scan chains by clock branch
---------------------------

The 11,980 scan flops hang from 109 clock gates, and 9 more hang from
``cfg_clk`` and the rest from ``clk`` without a gate: 111 branches. The
stitching orders them domain by domain, branch by branch, and within a
branch in a serpentine of 20-row bands; the one order is cut into 16 chains
of 748 or 749 flops. One lockup latch sits where a chain passes from
``cfg_clk`` to ``clk``, and no chain ends on a synchronizer's first stage.

==================================== ============ ============
At placement                         Release 1.0  Release 1.1
==================================== ============ ============
scan hops                            11,964       11,964
hops between clock branches          7,507        109
hops inside one branch               4,457        11,855
half-perimeter of the scan nets      82,823 um    109,238 um
==================================== ============ ============

The hop counts of release 1.0 are its record's; the half-perimeters come
from both placements, release 1.0's rebuilt from its commit. A branch's
serpentine spans the whole die where its flops do, so the scan nets grew
by a third.

Hold buffers by stage
---------------------

Counted in each stage's database (instances named ``hold<N>``); release
1.0's from its record, its clock-tree stage rebuilt from its commit with the
same count.

================ ============ ============
Stage            Release 1.0  Release 1.1
================ ============ ============
clock tree       8,688        1,762
global route     1,120        111
ECO              130          123
all              9,938        1,996
================ ============ ============

The clock-tree stage's resizer message (RSZ-0032) reported 51 buffers in
release 1.0 against the 8,688 that the database gained. An earlier run
of this flow, before the paths from ``scan_en`` to the scan enables were
left out of hold repair, showed the same: its first call stopped at its
iteration bound (RSZ-0064) on a scan enable it could not mend, having added
1,765 buffers to the database, and reported 2. Without those paths the call
finished, and its message gave the 1,762 that the database gained. The
message is therefore no count where a call stops at its bound; each stage
now prints the count from the database.

Placed cells by kind (``scripts/cell_kinds.py``):

============== =============== ============== ==============
Kind           1.0 clock tree  1.1 clock tree 1.1 global rt
============== =============== ============== ==============
logic          46,193          46,195         46,225
clock tree     2,130           2,132          2,132
port buffers   295             293            293
hold buffers   8,688           1,762          1,873
all            57,306          50,382         50,523
============== =============== ============== ==============

This build has no final block.

Release 1.0's final block held 58,604 placed cells, 9,938 of them hold
buffers (its record).

out_ready at global route
-------------------------

The port's own tree is one buffer with six loads; the wide driver behind
it is a buffer after three gates. On the global-route database of an
earlier run of this flow, whose repair had no margin for the port, that buffer was a
BUFx8 driving 99 loads with a 127 ps edge, and the class's worst setup was
+15.6 ps at SS. With the 20 ps margin the repair split the load (a BUFx3
now drives 32), and the class's worst is +38.2 ps; the block's worst at
global route is the counters' carry into ``count[31]``, +6.1 ps. The worst
hold of an ``out_ready`` path at FF is +6.0 ps at ``beat_buffer.next_valid``.

Detailed route
--------------

Clean after eight passes, 2 h 32 min at 12 threads, 31.9 GB, 543,778 um
of wire and 703,587 vias (release 1.0: 522,407 um, 646,934 vias, 1 h 38 min):

====================== =========== =========
Pass                   Markers     Time
====================== =========== =========
0, whole block         19,411      23 min 49 s
1, whole block         2,664       38 min 11 s
2, whole block         1,869       28 min 42 s
3, whole block         87          21 min 15 s
4, at the markers      16          25 min 58 s
5, at the markers      4           6 min 13 s
6, at the markers      4           0 s
7, at the markers      0           4 min 38 s
====================== =========== =========

The passes at the markers ran on about one core: 87 markers took 26
minutes. The extra wire is mostly the scan nets'.

Timing ECO
----------

On the extracted routed block the ECO found setup +31.5 ps and hold
-3.1 ps (SS and FF, ``func``), -13.6 ps with ``scan_en`` free. It made 14
slew buffers on 9 nets; setup repair to 12 ps found nothing to do, and hold
repair, after it, made 123 hold buffers and left hold at +2.1 ps, setup at
+38.4 ps. 141 cells were placed anew and the wires of 1,119 nets removed
(release 1.0: 141 and 1,196).

A shorter route schedule was tried first: the router's first pass, which
routes the changed nets, then one whole-block pass with more maze
iterations and a marker cost, then passes at the markers only. It did not
converge fast enough and was stopped during its third pass:

======================================== ======== ===========
Pass                                     Markers  Time
======================================== ======== ===========
0, the changed nets                      5,850    24 min 51 s
1, whole block, 8 maze iterations        3,695    54 min 11 s
======================================== ======== ===========

Release 1.0's ECO, with the router's own schedule, went 5,436, 1,819,
1,711, 64, 16, 0; the detailed route above cleared 1,869 markers to 87 in
its third whole-block pass (21 min). The guessed settings of the stronger
pass are not the router's own, and the passes at the markers ran on about
one core, so a schedule that reaches them with thousands of markers would
be slower still. The ECO went back to the router's own schedule and was
started again from the routed database.

The ECO with the router's own schedule, started again at commit 4d9a5e0
from the same routed database, made the same repair (123 hold buffers,
1,996 in all) and went through its first pass in 24 min 38 s to the same
5,850 markers, its second to 1,811. Twelve minutes into the third pass,
1 h 7 min into the route, the router stopped with DRT-1231 at the scan input
of ``block_path.fallback_encoder.code_holder.first_carry[45]``, a cell that
the ECO had not touched. The stage removed that cell's nets' wires and
started the route again from its first pass, and that retry was stopped at
the end of the session. The cell was neither placed anew nor beside a cell
that was, and its scan input's net kept its wires. The ECO's steps up to
the route, run again with ``pin_access`` in place of the route, found an
access point for every pin, so a check of pin access before the route
would not have caught it.

In the next session the stage ran again from the same routed database, and
the router stopped three more times, each time in its third pass, about
12 minutes in, and each stop cost a whole route of about 70 minutes:

============ ================================ ======= ======= =====================================
Commit       Nets whose wires go              Pass 0  Pass 1  Stop in pass 2
============ ================================ ======= ======= =====================================
4d9a5e0      1,119 changed                    5,850   1,811   ``first_carry[45]/SI``
4d9a5e0      the same and ``[45]``'s nets     7,579   3,534   ``first_carry[26]/SI``
424b99f      1,119, and 897 with a pin 2 nm   7,716   1,903   ``output_queue.storage[1].group[2]``
             or less across a cell edge                       ``.group_data[64]/D``
44f6e78      1,119, and 5,539 with a pin      15,323  2,340   none; the pass ended with 1,980
             whose M2 shape crosses a cell                    markers
             edge in x
============ ================================ ======= ======= =====================================

(markers after each pass). The third attempt of the first run, with both
flops' nets gone, reached 9,308 markers after its first pass and was
stopped; a retry in one session does not start from the same state, since
its first pass ends with more markers each time.

The three pins have one thing in common. Each is a pin of ``SDFHx1`` with
an M2 shape, and each shape crosses an edge of the global-routing cells
(0.570 um wide) in x: the two scan inputs, of flops in one column at
x = 80.352 um, run from 80.813 to 80.942 um across the edge at 80.940 um;
the D input runs from 84.902 to 85.054 um across the edge at 84.930 um.
Both edges are lines 142 and 149, and 142 - 2 and 149 - 2 are multiples of
7. An explanation that fits all three stops, not confirmed in the router's
code: the third pass shifts its 7-cell workers by five cells, which puts a
worker's edge on those lines, while the first two passes, at shifts of 0
and 2, do not; a kept net's pin that its worker holds only in part then
has no access point inside it. A net routed from scratch was never stopped
so. The 2 nm rule of commit 424b99f was too narrow, and commit 44f6e78
removes the wires of every net with a pin whose M2 shape crosses a cell
edge in x, 5,883 nets beyond the 1,119 changed ones, and keeps the retry.

At commit 44f6e78 the ECO routed 6,658 nets from scratch: its first pass
ended with 15,323 markers (about 29 min), its second with 2,340 (about
28 min),
and its third pass ended with 1,980 markers and no stop (about 24 min).
The run went on into the passes at the markers; its end is not part of
this record.

Margins of the routed block before the ECO
------------------------------------------

``make report-margins``'s scripts (margins.tcl per session, then
hold_buffer_stages.py and margins.py) were run by hand on the routed
database and its extraction, before the ECO, since the final block does
not exist yet. The ECO's 123 hold buffers are therefore not in these
figures.

Worst setup in ``func`` at SS +31.72 ps, at ``out_data[4]`` from
``out_ready`` (the class's target is +20 ps); the next class is the
clock-gate enables at +32.7 ps, then the counters at +38.4 ps. Worst hold at
FF -3.14 ps, in the output queue registers from the packer, which the ECO
repairs. Hold buffers by class of the endpoint they feed::

  class                                    endpoints  setup ps  hold ps    cts groute  buffers
  port, pix_data in                              256      97.3      2.9    747      0      747
  registers, block_path.fallback_encoder        1142     116.0      0.5    270     12      282
  registers, block_path.block_encoder           1426     140.6      3.3    226     15      241
  registers, block_path.quad_encoder            1430     101.7      0.8    161      5      166
  scan hops                                    11997     165.7      1.5    100     52      152
  registers, block_path.packer                   503     342.4      1.2    101     14      115
  registers, output_queue                       2029     392.6     -3.1     76      0       76
  (eleven smaller classes)                                                  81     13       94
  all                                          26441      31.7     -3.1   1762    111     1873

Register pairs at FF by the clock gates of the launching and capturing
flop::

  class                gates      endpoints buffered buffers midway ps late-early ps  hold ps
  scan hops            same           11856       87      97       0.0          30.7     1.49
  scan hops            different        108        5       7       0.3          30.3     2.87
  registers            same             546       20      23       0.0          29.7     3.30
  registers            different      10721      730     940       0.8          31.2    -3.14

On release 1.0's final block the scan hops held 8,056 buffers, 7,962 of
them on 7,507 hops between gates. Here the pairs table counts 104 buffers
on the 11,964 scan hops, and the class table, which gives each buffer to
the most critical endpoint that it feeds, 152 to the scan-hop class: either
is within the target of 400, before the ECO. The functional register pairs between gates
keep 940 buffers, as in release 1.0 (1,032); stitching does not touch them.

Open and next
-------------

- Show that the ECO of commit 44f6e78 passes the router's third pass. It
  removes the wires of 5,539 nets beyond the 1,119 changed ones; its first
  pass began at 18:28 in the session and had not ended when the session
  had to land.
- Since the flow changed after the route, build the block in one go from an
  empty build folder at the final commit, then finish, views, ``make
  update-views``, and ``signoff run signoff/fbc.toml --record`` and
  ``--release`` on that build, with the project's checks (power at each
  load, clock tree, margins by class with the hops between branches and
  their hold buffers). That takes about 5 h 30 min at the measured stage
  times, so it starts early in a session.
- The flow's final worst slacks beside sign-off's (``make flow-timing``),
  in each mode and corner, once the final block exists.
- Sign-off's job count: two runs at different counts, to show that its
  figures do not depend on it (``SIGNOFF_JOBS`` now defaults to every core).
- The ECO route stays at the router's own schedule, so the stage's time is
  about release 1.0's or more. The passes at the markers run on about one
  core; a lower marker count entering them is what shortens the stage.
- Stitch each branch in local pieces, ordered so that the chains' hops stay
  short: the scan nets are a third longer than with chains cut by location,
  and the detailed route took 2 h 32 min against 1 h 38 min.

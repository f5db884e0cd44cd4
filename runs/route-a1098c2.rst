Fourth routed block (placement 251ba9b, global route a1098c2)
=============================================================

The synthesis of commit 8a01003 on the floorplan of commit 86af839 and the
clock tree of commit cf9f958, with the port buffers inserted after the first
repair (commit 251ba9b), so that the scan enables get their buffer tree, and
a second hold round after legalization at global route (commit a1098c2).
Stages at 4 threads, detailed route and ECO at 12.

Placement and clock tree
------------------------

295 port buffers; placed design area 20,620 um2 (56%), setup +2.6 ps; the
placement check found no data net of more than 500 pins. The clock-tree
stage ended at setup -15.2 ps (TNS -470.6 ps) and hold -1.8 ps, with clk
latency 330.0 to 356.0 ps (skew 26.0 ps) at placement parasitics.

Routing
-------

Global route: no overflow, 20.5% of the M2 to M7 resources in use. Setup
-20.8 ps before repair; after the first round -5.6 ps and hold -9.1 ps once
legalized (455 hold buffers); after the second hold round, 663 more hold
buffers, setup -3.9 ps (TNS -20.5 ps) and hold +4.5 ps.

Detailed routing ended clean, 1 h 47 min at 12 threads, peak 29.6 GB,
522,407 um of wire and 646,934 vias::

  [INFO DRT-0199]   Number of violations = 22631.
  [INFO DRT-0199]   Number of violations = 3916.
  [INFO DRT-0199]   Number of violations = 3084.
  [INFO DRT-0199]   Number of violations = 199.
  [INFO DRT-0199]   Number of violations = 16.
  [INFO DRT-0199]   Number of violations = 0.

Timing ECO
----------

On the extracted routed block the ECO found setup +14.2 ps and hold -7.7 ps
(SS and FF), against -15.6 ps on the third block, and no port buffer
missing. It made 10 slew buffers on 7 nets and 130 hold buffers for 133
endpoints; 141 cells were placed anew and the wires of 1,196 nets removed.
Its route met DRT-1231 once, at the scan enable of a flop; the retry
removed that flop's wires and pin access completed. Incremental detailed
routing ended clean, 1 h 25 min at 12 threads, peak 33.9 GB::

  [INFO DRT-0199]   Number of violations = 5436.
  [INFO DRT-0199]   Number of violations = 1819.
  [INFO DRT-0199]   Number of violations = 1711.
  [INFO DRT-0199]   Number of violations = 64.
  [INFO DRT-0199]   Number of violations = 16.
  [INFO DRT-0199]   Number of violations = 0.

Each pass takes its full time over the whole block (about 18 minutes for
the first two), not over the changed nets alone.

The final stage's extraction: setup +13.8 ps, hold +0.6 ps.

.. image:: route-a1098c2.png
   :width: 180

.. image:: route-a1098c2-congestion.png
   :width: 180

Congestion of the routed block (``make picture``), share of the tracks in
use::

  layer   mean %  tiles over 80%  worst %
  M2        17.8               0     64.0
  M3        18.3               0     73.5
  M4        13.1               0     79.9
  M5        20.4              14     89.4
  M6        24.4              26     93.2
  M7        14.2              13     83.0

Sign-off
--------

``signoff run signoff/fbc.toml --record`` at commits 95405fb and 554e664,
whose inputs differ in one comment of the shift constraints: SIGNOFF PASS
both times, 28 checks passed, 14 minutes at 8 cores. With ``--release``
at commit f71e307 (no ``--record``), SIGNOFF PASS with 29 checks, the
recorded figures compared and unchanged. The first run on this block, with
the shift constraints of the commit before, failed only on 37 hold misses in
``shift``, up to -133.9 ps, all on the data pins that end the functional
crossings from ``cfg_clk`` into the core (the mask, its toggle, the counter
request and the snapshot), against the 200 ps or so that the ``clk`` tree runs
later than the ``cfg_clk`` tree. Those pins capture nothing while
``scan_en`` is high; the exception that says so had been dropped when
sign-off found that, written through the scan flops' data pins, it matched
no path. It is back, naming the registers, and sign-off's exceptions check
finds it matching.

============ ========== ========== ========== ==========
Mode, corner Setup (ps) TNS (ps)   Hold (ps)  TNS (ps)
============ ========== ========== ========== ==========
func SS      +11.0      0          +7.2       0
func TT      +136.1     0          +8.4       0
func FF      +192.5     0          +0.6       0
shift SS     +4909.7    0          +7.2       0
shift TT     +4926.7    0          +8.4       0
shift FF     +4936.6    0          +0.6       0
============ ========== ========== ========== ==========

The worst setup path runs from the ``out_ready`` port through its port
buffer and a hold buffer into the output beat registers; the worst hold
path at FF is a scan chain hop inside the block encoder. Static IR drop
1.35% on VDD and 1.32% on VSS; 91.1 mW at TT on the workload run (64.1 mW
of it in the SRAMs); DRC 0 markers beyond the 14 rules that stock blocks
break; LVS clean. Die 140.40 x 276.48 um, 38,817.8 um2.

Project checks (``make check-targets``) on the same block:

================== ======================================================
Check              Result
================== ======================================================
SLVT share         3.45% of 58,604 cells
Gated flops        97.97% of 11,988
Utilization        54.17% at the start
Clock tree         clk 356.0 ps, skew 62.3 ps on the clock-tree database
                   (missed, limit 350 ps); 341.3 ps, skew 64.6 ps routed
Power              idle 10.9%, quarter load 33.0% of 27.1 mW
Four-state         0 unknown control samples after reset
Scan               16 of 16 chains shift
================== ======================================================

Margins by class
----------------

``make report-margins`` times the final database with its SPEF in one
corner a session, as sign-off does (func at SS for setup, func and shift at
FF for hold), sorts every endpoint's worst path into a class, and traces
each hold buffer of the flow (the resizer names them ``hold<N>``) to the
endpoints that it feeds. A buffer counts for the class of the most critical
of those endpoints. The report is build/fbc/checks/margins.txt. Its worst
slacks equal sign-off's: setup +11.00 ps and hold +0.59 ps, both 0.00 ps
apart. The order of reading matters, because the port budgets count from the
register nearest the mean clock arrival, which the SDC picks as it is read.
With the SDC read before the SPEF, as eco.tcl and finish.tcl do, the session
takes a register clocked 10.0 ps earlier as the reference and reads setup
+20.94 ps.

The ten worst setup endpoints at SS are all one port path:

========================== ================== ==========
Endpoint                   Class              Slack (ps)
========================== ================== ==========
``out_data[121]``          ``out_ready`` in   +11.00
``out_data[107]``          ``out_ready`` in   +11.36
``out_data[115]``          ``out_ready`` in   +11.55
``out_data[99]``           ``out_ready`` in   +12.08
``out_data[91]``           ``out_ready`` in   +12.92
``out_data[83]``           ``out_ready`` in   +12.94
``out_data[94]``           ``out_ready`` in   +13.54
``out_data[105]``          ``out_ready`` in   +14.55
``out_data[108]``          ``out_ready`` in   +14.80
``out_data[77]``           ``out_ready`` in   +14.81
========================== ================== ==========

The next class is the block counters' registers at +32.0 ps, then the
analyzer's at +64.3 ps. The ten worst hold endpoints at FF:

================================================================= ======================= ==========
Endpoint (startpoint)                                             Class                   Slack (ps)
================================================================= ======================= ==========
``block_encoder.samples[4]/SI`` (``lane[2]...second_magnitude``)  scan hop                +0.59
``output_queue.storage[3]...group_data[42]/SI`` (``packer``)      scan hop                +0.73
``fallback_encoder.lane[3]...first_code[1]/SI`` (block encoder)   scan hop                +0.92
``output_queue.storage[3]...group_data[94]/D`` (``packer``)       output queue registers  +0.92
``output_queue.storage[0]...group_data[62]/SI`` (``packer``)      scan hop                +1.01
``input_stage.pixel[1].group_data[96]/D`` (``pix_data[224]``)     ``pix_data`` in         +1.07
``input_stage.pixel[1].group_data[105]/D`` (``pix_data[233]``)    ``pix_data`` in         +1.08
``input_stage.pixel[1].group_data[116]/D`` (``pix_data[244]``)    ``pix_data`` in         +1.09
``block_encoder.samples[99]/SI`` (``lane[1]...first_target``)     scan hop                +1.15
``output_queue.storage[2]...group_data[37]/SI`` (``packer``)      scan hop                +1.17
================================================================= ======================= ==========

Shift at FF has the same worst endpoint in sign-off's own report (+0.6 ps).
Our session times only the 563 registers outside the clock gates in shift,
since OpenSTA passes no clock through a gate whose test enable is held at 1
with the kit's Liberty.

The final database holds 9,938 hold buffers: 8,688 from the clock-tree
stage (whose log, RSZ-0032, reports 51), 1,120 from global route and 130
from the ECO.

================================== ===== ====== ===== =====
Class                              Tree  Global ECO   All
================================== ===== ====== ===== =====
scan hops                          7,178    829    49 8,056
``pix_data`` in                      746      4    52   802
registers, fallback encoder          281     59     4   344
registers, block encoder             168     57     0   225
registers, quad encoder              132     32     0   164
registers, output queue               82      3    19   104
registers, packer                     27     63     1    91
registers, base encoder               16     35     0    51
registers, block path                 26     21     4    51
registers, header copy                22      8     1    31
scan enables, checked in no mode       1      7     0     8
SRAM inputs                            3      1     0     4
register port inputs                   5      0     0     5
``out_ready`` in                       1      1     0     2
================================== ===== ====== ===== =====

SRAM outputs (+521.0 ps setup, +148.8 ps hold), clock-gate enables
(+78.2 ps, +78.1 ps), the output ports and the crossings need no buffer.

Causes
~~~~~~

Hold buffers follow the clock gates. Of the 11,964 scan hops, 7,507 join
flops behind different gates, and 7,962 buffers serve them; the 4,457 hops
inside one gate's branch take 53. Functional register paths show the same
split (1,032 buffers across gates, 29 inside one). It is not skew in the
tree: the median skew of those hops is 0 ps midway between early and late.
Two gated branches share only the trunk, so the 5% derates act on about
200 ps of clock on each side, and the common-path credit is small. The worst
hop, ``lane[2]`` to ``samples[4]``, crosses from the ``lane_stage[2]`` gate
to the ``input_gate`` and gets 5.4 ps of credit; a hop inside
``tile_buffer.block[1]`` gets 29.3 ps and holds by +3.2 ps with no buffer.
The clock-tree stage made most of them on placement parasitics, with the
chains stitched by location across the gates.

The ``out_ready`` paths carry a hold buffer meant for a few registers.
``hold9958`` (BUFx3, 31.5 ps at SS, 15.3 ps at FF) sits on the ``out_ready``
net ahead of all 131 endpoints. Without it five would miss hold at FF:
``beat_buffer.next_valid`` (-8.7 ps), ``out_data[113]`` (-3.0 ps),
``current_valid`` (-2.7 ps), ``out_data[112]`` and ``out_data[90]`` (-1.3 and
-1.1 ps); the worst setup endpoint ``out_data[121]`` holds by +69.7 ps. The
same path has a BUFx2 (``place3706``) driving 31
loads with a 128 ps edge (72 ps). Port paths also get no common-path credit
against the reference register: ``out_ready`` launches at the reference's
late arrival (320.2 ps) and ``out_data[121]`` captures at its early one
(276.9 ps), 43.3 ps, of which the registers' own offset from the mean is only
about 5 ps. At FF the pixel registers capture at 237.5 ps late against the
reference's 190.1 ps early; they sit 11.2 ps after the mean (median), and
that and the derates cost 3.1 buffers a bit.

What to try next
~~~~~~~~~~~~~~~~

1. Stitch the chains by clock gate first and by location within each gate's
   registers. About 8,000 buffers (80% of them) serve hops across gates,
   where the common-path credit is 5 ps instead of 29 ps.
2. Put the hold delay of ``out_ready`` at the D pins of the five registers
   that need it (40 to 246 ps of setup slack) and take ``hold9958`` off the
   shared net, then size ``place3706`` with a setup margin in the ECO. The
   other 126 paths gain about 30 ps, and the worst setup becomes one of the
   three buffered ``out_data`` paths at about +20 ps (estimate, not run).
3. Read the SPEF before the SDC, and again after it, in eco.tcl and
   finish.tcl, so that the ECO repairs the port paths against sign-off's
   reference register. Read the other way, the worst path is 10 ps better
   than sign-off's.
4. Pull the pixel registers' branch toward the mean clock arrival in the
   clock balance rather than padding toward the latest register. They sit
   11 ps after the mean at FF, which costs about one of the three buffers a
   bit (estimate).
5. Leave ``scan_en`` out of the hold repair with a hold false path from it
   while it is free. Neither mode checks the enables, and 8 buffers sit on
   them.

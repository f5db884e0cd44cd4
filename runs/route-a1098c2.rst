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

The rebuild of release 1.0 reproduced this block byte for byte; its record
(Release 1.0 rebuild and sign-off, section Margins by class) gives the
worst endpoints and hold buffers by class, their causes and the next steps.

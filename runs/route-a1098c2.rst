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

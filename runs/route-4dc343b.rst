Third routed block (synthesis 8a01003, flow 4dc343b)
====================================================

The synthesis of commit 8a01003, which keeps every flop, on the floorplan of
commit 86af839 and the clock tree of commit cf9f958, with the placement,
global-route and ECO scripts of commit 4dc343b: a buffer beside each port
that meets logic or a flop, and 20 ps more hold margin on the chain inputs.
Stages at 4 threads, detailed route at 8. Sign-off's electrical check found
the scan enables unbuffered on this layout (below), so the timing ECO was
stopped and the block is being placed and routed again from commit 251ba9b.

.. image:: route-4dc343b.png
   :width: 200

Placement and clock tree
------------------------

303 port buffers; placed design area 20,435 um2 (55%), setup +4.7 ps. The
repaired tree had clk latency 328.3 to 357.7 ps (mean 340.1 ps, skew
29.4 ps over 11,941 registers) at placement parasitics, 12 ps more than the
second block's; the stage ended at setup -22.8 ps (TNS -702.5 ps), mostly
out_ready to the output registers, through its new port buffer, and hold
-2.1 ps.

Routing
-------

Global route: no overflow, 20.3% of the M2 to M7 resources in use; setup
-26.5 ps before repair and -0.6 ps (TNS -1.3 ps) after it, with 408 hold
buffers and hold at -17.6 ps once legalized, on scan paths between flops
behind different clock gates. A first attempt gave the extra hold margin to
all core inputs: the hold buffers it put on out_ready cost 47 ps of setup,
so the margin was kept to the chain inputs.

Detailed routing ended clean, 2 h 31 min at 8 threads, peak 26.4 GB,
519,355 um of wire and 638,564 vias::

  [INFO DRT-0199]   Number of violations = 24663.
  [INFO DRT-0199]   Number of violations = 4108.
  [INFO DRT-0199]   Number of violations = 3039.
  [INFO DRT-0199]   Number of violations = 145.
  [INFO DRT-0199]   Number of violations = 17.
  [INFO DRT-0199]   Number of violations = 25.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

Congestion map (flow/congestion_map.py), track usage of M2 to M7 in
2.16 um tiles, supply straps included:

.. image:: route-4dc343b-congestion.png
   :width: 200

::

  layer   mean %  tiles over 80%  worst %
  M2        17.8               0     64.4
  M3        18.2               0     76.4
  M4        12.9               2     85.0
  M5        20.3              17     84.5
  M6        24.4              36     92.8
  M7        14.3               0     77.0

Final figures of the routed database, from finish.tcl run on it directly
(SS and FF together, extracted)::

  worst slack max 13.9
  tns max 0.0
  worst slack min -15.6

Scan enables
------------

``signoff run --only electrical``, from a scratch copy of the configuration
pointing at these final views, failed: 12,094 pins over the slew limit in
both modes at every corner, the worst a scan enable at 436.5 ns (SS) against
0.32 ns. The port buffer on ``scan_en`` drove all 12,089 scan enables and
clock-gate test enables. Placement had inserted it just before the first
repair_design, and in that session repair_design left the net behind it
alone after ``unset_case_analysis``, as if it were still held constant; a
fresh session on the same placed database buffered it (151 buffers). The
finish report lists the same slews, and no stage failed on them. The
port-buffer items of the check passed. Commit 251ba9b inserts the port buffers after the first
repair, and placement now fails on any net of more than 500 pins that
drives no clock pin: it rejects this placed database (the scan_en net,
12,090 pins) and passes the second routed block's.

Timing ECO
----------

Started on this layout before the finding: extracted setup +13.9 ps and
hold -14.5 ps; no port buffer missing; 12 slew buffers on 11 nets and 1,493
hold buffers for 1,394 endpoints, setup met after them. With the unchanged
cells locked, legalization moved only the 1,505 new and resized cells (at
most 22.5 um), and the wires of 9,330 nets, theirs and their touching
neighbors', were removed. Pin access completed with no DRT-1231 this time,
but the first pass of the detailed route left 22,584 violations, about as
many as the full route's first pass, so the ECO's route would have taken as
long as the full one. It was stopped there.

First routed block (route.tcl of commit 68548e0)
================================================

The clock-tree database of commit 5b4179c, routed by the flow's routing
script of commit 68548e0 (global route, repair, detailed route and fill in
one stage at the time, 8 threads), then the final views of commit 6ecc0cb
and a GDS from flow/stream.py, with no timing ECO. It was run to take the
block through every sign-off check once; the floorplan fix and the clock-tree
change that it called for are in later commits.

.. image:: route-68548e0.png
   :width: 200

Routing
-------

Global route had no overflow, with 20.1% of the M2 to M7 resources in use
(M3 the fullest at 33.3%). Detailed routing::

  [INFO DRT-0199]   Number of violations = 17637.    first pass, 21 min
  [INFO DRT-0199]   Number of violations = 1895.     second pass, 30 min
  [INFO DRT-0199]   Number of violations = 1264.
  [INFO DRT-0199]   Number of violations = 46.
  [INFO DRT-0199]   Number of violations = 6.        from the seventh pass on

The six that stayed are M4 spacing faults between the pin read_data[0], on
the track at each SRAM's bottom edge, and the obstruction of the SRAM abutted
below it, one at each of the six abutments; no router can mend them. The
floorplan of commit 86af839 puts the macros of a column 0.96 um apart.

Congestion map of the routed block (flow/congestion_map.py), track usage of
M2 to M7 in 2.16 um tiles, supply straps included:

.. image:: route-68548e0-congestion.png
   :width: 200

::

  layer   mean %  tiles over 80%  worst %
  M2        14.7               0     61.7
  M3        12.2               0     68.6
  M4        10.2               0     78.8
  M5        20.4              31     86.9
  M6        33.3             387     98.4
  M7        24.0             197    101.8

The picture's hottest tiles lie along the channel edges of the SRAM
columns, where the read data leave the macros' pins; the table does not say
which layer fills them there.

Timing
------

Routing-stage figures are the flow's at SS and FF together, the final ones
sign-off's, one corner at a time, on its own extraction.

==================================== ========== ========== ==========
Figure                               global rt  after fix  sign-off
==================================== ========== ========== ==========
setup WNS, func SS (ps)              -12.9      +2.5       +34.1
hold WNS, func (ps)                  -6.2       +0.6       -8.6 (FF)
clock latency, clk SS (ps)           --         --         286.1
skew, clk SS (ps)                    --         --         37.1
clock slew (ps)                      --         --         38.7
==================================== ========== ========== ==========

The worst setup paths at sign-off run from scan_in ports to register-port
flops on cfg_clk, under the one-period bound between the clocks. The hold
misses in func (2 endpoints at SS, 36 at FF, at most 8.6 ps) are chain paths
into scan inputs that the stage's hold repair on global-route parasitics had
met.

Sign-off
--------

``signoff run signoff/fbc.toml`` on this layout ended SIGNOFF FAIL; every
failure but the open rows below was a pending row with nothing left to
fail. Passed: lock, size, design, bench, coverage, mutants, gatesim, equiv,
crossings, placement, macros, grid, power, ir (1.44%), drc (0 markers
outside the 15 rules that stock blocks break), lvs, corners, parasitics,
clocks, sdc, constrained, exceptions, goals. Open:

============ ==============================================================
Check        Finding
============ ==============================================================
routing      the six SRAM abutment faults above
structure    three lockup latches not listed under [[allow]]
electrical   slew on one net of 165 loads, 0.357 ns against 0.32 at SS;
             34 ports meet logic or flops with no buffer
slack        func hold above; in shift, removal from cfg_rst_n and hold on
             the data pins of the functional crossings (39 endpoints), which
             the shift constraints had not excepted
rtl          2,120 of 12,048 registers' next states differ from the RTL or
             are unmatched
record       no recorded run
============ ==============================================================

Commit a9ad2ba answers the shift findings and the latches in the
constraints and the configuration, and the timing ECO stage (flow/eco.tcl)
the port buffers, the slew and the hold.

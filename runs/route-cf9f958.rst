Second routed block (floorplan 86af839, clock tree cf9f958)
===========================================================

The synthesized netlist of the first routed block, placed on the floorplan
of commit 86af839 (SRAMs of a column 0.96 um apart), with the clock tree of
commit cf9f958 (skew padding below the clock gates), global route and its
repair (flow/global_route.tcl) and detailed route with fill
(flow/route.tcl), both of commit 43a7f32, 8 threads. The timing ECO stage of
commit d3c6429 was started on it and failed (below), so the final views of
commit 6ecc0cb's finish script were written from the routed database itself.

.. image:: route-cf9f958.png
   :width: 200

Routing
-------

Global route: no overflow, 20.4% of the M2 to M7 resources in use; setup
+0.5 ps before repair, and after it +1.7 ps, with 752 hold buffers and hold
at -7.9 ps once legalized. Detailed routing ended clean, 2 h 19 min with a
second heavy run beside it::

  [INFO DRT-0199]   Number of violations = 22041.
  [INFO DRT-0199]   Number of violations = 3367.
  [INFO DRT-0199]   Number of violations = 2534.
  [INFO DRT-0199]   Number of violations = 119.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.

Congestion map (flow/congestion_map.py), track usage of M2 to M7 in
2.16 um tiles, supply straps included:

.. image:: route-cf9f958-congestion.png
   :width: 200

::

  layer   mean %  tiles over 80%  worst %
  M2        17.9               0     64.7
  M3        18.2               0     78.3
  M4        13.0               2     80.6
  M5        20.2              22     84.4
  M6        24.5              36     95.9
  M7        14.1              18     80.0

Timing ECO
----------

On the extracted routed block the ECO found setup +7.1 ps and hold
-15.3 ps (SS and FF), and made 52 port buffers, 12 slew buffers on 7 nets,
927 hold buffers and two resizes, with setup met after them; legalization
moved 2,449 cells and the wires of 3,305 nets were removed. Its detailed
route then began with 7,107 violations (1,819 after the second pass) and
stopped on DRT-1231, a pin without an access point on a scan flop whose net
the ECO had not touched. The change is too large for an incremental route
as written: the next attempt should meet hold in the routing stage with
margin, so that the ECO stays small, and destroy the wires of the nets
whose pins the router cannot reach before it routes again.

Final figures, flow
-------------------

From finish.tcl on the routed database, SS and FF together, extracted::

  worst slack max 6.5
  tns max 0.0
  worst slack min -15.4

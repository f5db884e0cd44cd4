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

Sign-off
--------

``signoff run signoff/fbc.toml --record`` at commit bbdb549 on this layout
ended SIGNOFF FAIL, 22 checks passed, among them drc (0 markers outside the
15 rules that stock blocks break), lvs, routing (0 router violations), ir
(1.46%), placement, grid, power (90.4 mW with 5 mW a SRAM), crossings,
equiv, gatesim, bench, coverage, mutants, corners and clocks. Its figures
are in runs/signoff.csv.

==================================== ==========================================
Figure                               sign-off
==================================== ==========================================
setup WNS, func SS (ps)              +5.3
hold WNS (ps)                        -15.5 at FF, 58 endpoints; -14.4 at SS, 2
clock latency, clk SS (ps)           287.5
skew, clk SS (ps)                    36.3
clock slew (ps)                      47.4
IR drop                              1.46%
==================================== ==========================================

============ ==============================================================
Check        Finding
============ ==============================================================
slack        the hold misses above, chain paths from scan_in ports into
             scan inputs, in func and shift
electrical   51 ports meet logic or a flop with no buffer
rtl          2,120 registers unpaired, from register merges in synthesis
constrained  in shift the reset ports had their hold cut with no bound
exceptions   the shift exceptions on the crossings' data pins matched no
             path
============ ==============================================================

The routing row of signoff/pending had nothing left under it, and the
record row went with the recorded run. The project's checks on this layout
(build/fbc/checks, run by hand with the Makefile's commands, since make would
have rebuilt the stages from the newer synthesis script)::

  slvt_share_pct 3.35 of 57722 cells, limit 35
  gated_flops_pct 98.39 of 11897 flops, limit at least 90
  utilization_pct 54.15, target 54 within 1
  insertion_delay_clk_ps 328.8, limit 350      (final, extracted)
  skew_clk_ps 67.0, limit 80                   (final, extracted)
  chains_shifting 16 of 16, limit 16           (final netlist)
  unknown_control_samples 0, limit 0           (RTL, synthesized and final netlist)
  idle_power_pct 9.7 of full load, limit 15    (final netlist and SPEF, TT)
  quarter_power_pct 32.0 of full load, limit 40

With the shift constraints of commit 0a31757, ``signoff run --only
constrained,exceptions,sdc`` on the same layout passed all three
(19 of 19, 3 of 3, 21 of 21 items).

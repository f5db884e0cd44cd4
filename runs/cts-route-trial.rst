Clock tree and first routing trial
==================================

The first clock tree and the first global and detailed routing of the
8-lane block. The placed database came from the flow at commit 2efb9f5, whose
RTL and scripts equal those of a6ffd50. The tree was built by an earlier
working copy of flow/clock.tcl, with the same trunk and balancing pass as the
committed one but not the same file, so the figures are not a rebuild of the
committed flow. The routing ran a plain sequence of
filler placement, global route (layer adjustment 0.25 on M2 to M7) and
detailed route with 6 threads, written for this trial and not yet the
flow's route stage.

Clock tree
----------

The tree builder ran with the SRAM clock pins taken off, a trunk of two
BUFx16f buffers from the south-west pin to the root at (75.6, 105.5) um, and
then a balancing pass that pads early branches at their roots::

  balanced tree: clk latency 331.9 to 368.8 ps, mean 343.7 ps, skew 36.9 ps at 11850 registers
  balanced tree: cfg_clk latency 141.7 to 159.0 ps, mean 153.8 ps, skew 17.3 ps at 50 registers
  [INFO RSZ-0046] Found 5569 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 7109 hold buffers.
  worst slack max 8.7
  tns max 0.0
  worst slack min -0.7

The project's checks on that database (``make check-slvt check-gating
check-clock-tree`` with ``CHECK_STAGE=cts``), with the SRAM clock pins among
the sinks::

  slvt_share_pct 3.10 of 55342 cells, limit 35
  gated_flops_pct 98.39 of 11897 flops, limit at least 90
  insertion_delay_clk_ps 354.7, limit 350
  skew_clk_ps 67.1, limit 80

Insertion misses its limit by 4.7 ps. The latest sinks are the packer's word
register, at the end of the padded branches, and the earliest the SRAM clock
pins (287.6 ps), which hang on the register tree without padding. Padding
raises the whole tree toward its slowest branch, so the fix is to shorten
that branch (the packer and the large gated groups of the encode register)
rather than to pad. The 7,109 hold buffers are mostly on scan paths between
neighboring flops, where the flow leaves ``scan_en`` free so that shift
paths are repaired too. They raise the cell count from 45,939 placed to
55,342 with taps.

Routing
-------

Global routing had no overflow::

  Total          4377939        875000           19.99%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 606225 um
  worst slack max -5.96
  tns max -11.30
  worst slack min -19.83

Setup at SS and hold at FF are with global-route parasitics. Detailed routing
was started from there. Its first pass ended with 23,205 violations after
about 45 minutes in 22 GB, and the run was stopped in the second pass to
free memory for the flow's own stages, so no routed database, DRC count, GDS or sign-off run exists yet.

========================= ============ ============
Figure                    clock tree   global route
========================= ============ ============
WNS at SS (ps)            +8.7         -6.0
TNS at SS (ps)            0            -11.3
hold WNS (ps)             -0.7         -19.8
overflow                  --           0
========================= ============ ============

Clock tree with a buffered scan enable (commit 5b4179c)
=======================================================

The flow's own clock-tree stage (``make cts``) at commit 5b4179c, after two
changes that the trial in cts-route-trial.rst called for. Placement now frees
``scan_en`` for repair_design, which had left the enable driving 11,998 scan
flops unbuffered from its pin, and the tree's branches hang on the trunk
without the tree builder's root buffer. The stage log::

  clock trunk: 2 buffers from the pin to the root at 75.6 105.5 um
  balanced tree: clk latency 319.1 to 344.9 ps, mean 332.1 ps, skew 25.8 ps at 11850 registers
  [INFO RSZ-0046] Found 6108 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2938 hold buffers.
  repaired tree: clk latency 315.4 to 342.2 ps, mean 330.3 ps, skew 26.9 ps at 11850 registers
  worst slack max 16.1
  tns max 0.0
  worst slack min 0.4

The project's checks on the clock-tree database, from their reports in
build/fbc/checks (the four-state run on the RTL and the synthesized netlist,
and the scan run on the placed netlist)::

  insertion_delay_clk_ps 342.2, limit 350
  skew_clk_ps 63.4, limit 80
  slvt_share_pct 3.16 of 55723 cells, limit 35
  gated_flops_pct 98.39 of 11897 flops, limit at least 90
  utilization_pct 54.15, target 54 within 1
  unknown_control_samples 0, limit 0
  chains_shifting 16 of 16, limit 16

The skew of the checks (63.4 ps) counts the SRAM clock pins, which sit about
55 ps early on their register branches; over the registers alone it is
26.9 ps. Hold buffers fell from 7,109 in the trial to 2,938.

==================================== ============ ============
Figure                               trial        5b4179c
==================================== ============ ============
insertion delay, clk (ps)            354.7        342.2
skew with SRAM pins (ps)             67.1         63.4
hold buffers                         7,109        2,938
setup WNS at SS (ps)                 +8.7         +16.1
hold WNS (ps)                        -0.7         +0.4
==================================== ============ ============

The routing stage of the flow had not run on this tree by the end of the
session, so there is no routed figure, DRC count or sign-off run yet.

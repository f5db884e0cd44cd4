Placement at 8 lanes (commit a6ffd50)
=====================================

The first run of the whole flow through placement at ``LANES`` = 8, made with
``make ci-layout THREADS=4`` in a fresh clone of commit a6ffd50. It decided
that placed timing at SS in ``func`` meets the period with scan flops, clock
gates, 5% derates and the setup uncertainty in, so the RTL goes on to the
clock tree without further pipeline changes.

Synthesis mapped 43,494 cells. The floorplan step sized the core from the
scanned netlist::

  floorplan: cells 7605.7 um2, SRAMs 12448.8 um2, core 136.08 x 272.16 um, utilization 54.1%

Placement, with timing repair on LVT, ended with::

  Design area 20388 um^2 55% utilization.
    Tap cell                               3495     101.91
    Timing Repair Buffer                   2466     217.49
    Inverter                               5633     258.11
    Clock gate cell                         109      30.20
    Sequential cell                       11900    4340.29
    Multi-Input combinational cell        25739    2985.47
    Total                                 49442   20388.16
  worst slack max 20.6
  tns max 0.0

That is 45,939 placed standard cells, taps and the eight SRAMs aside, every
one LVT. The worst path is the carry of a 32-bit block counter, which ABC
mapped as a chain of OR gates from ``count[0]`` to ``count[30]`` (15 levels).
It is the first candidate for an RTL change if the clock tree takes the
margin.

============================= ================ ================
Figure                        16 lanes (dev)   8 lanes, a6ffd50
============================= ================ ================
synthesized cells             58,876           43,494
core (um)                     144.72 x 289.44  136.08 x 272.16
placed WNS / TNS at SS (ps)   -9.6 / -9.6      +20.6 / 0
utilization after placement   55%              55%
============================= ================ ================

The 16-lane column comes from a development run on an earlier netlist,
without timing repair. The CI steps took 6 min 55 s together (synthesis,
floorplan, placement, the floorplan check and its failure on a bad input,
and early sign-off). Early sign-off passed sdc, constrained, exceptions and
the tap rule.

The picture (place-a6ffd50.png) shows the two SRAM columns flush with the
north, west and east edges and the logic gathered in the central channel and
the south band. The north end of the channel and the south-west and
south-east corners are nearly empty, so the logic is denser than the 55%
average where the block path sits. Hold, routing congestion and the clock
tree were not judged in this run.

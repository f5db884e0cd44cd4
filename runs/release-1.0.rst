Release 1.0 rebuild and sign-off
================================

The block of release 1.0, built in one go from an empty build folder. A
fresh clone at commit fa59663, with build/ linked to an empty folder, ran
``make signoff`` with the default thread counts (4, and 12 for detailed
routing and the ECO). Once the final database and GDS were written, its
sign-off run, at that commit, was stopped. The clone was brought to commit
f6965d1, whose changes since fa59663 touch no stage input before the views
(every stage stamp stayed as it was), and ``make signoff THREADS=8`` wrote
the hand-off views and ran the project's checks; its sign-off run, asked for
``--release --record`` at once, stopped at the configuration, since
sign-off takes the two only in runs of their own. Sign-off then ran twice on
the same clone and build: with ``--record`` at commit f6965d1, and with
``--release`` at commit ca4a500, which differs from f6965d1 in a comment of
the Makefile only.

Reproduction
------------

Every stage database of the rebuild is byte for byte the one of the fourth
routed block (runs/route-a1098c2.rst): synthesis netlist, floorplan,
placement, clock tree, global route, detailed route, ECO and final
database, netlist and DEF. The SPEF differs only in its date line and the
GDS only in its timestamps (KLayout's layout comparison finds the geometry
equal). The layout picture and the congestion map are the same files.

.. image:: release-1.0.png
   :width: 180

.. image:: release-1.0-congestion.png
   :width: 180

Wall time and peak memory of each tool run on the 15-core, 48 GB machine
(GNU time, build/stage-times.txt):

=========== ======== =========== ========
Stage       Threads  Wall time   Peak
=========== ======== =========== ========
synthesis   1        38 s        0.3 GB
floorplan   4        8 s         0.6 GB
place       4        3 min 40 s  1.9 GB
cts         4        4 min 32 s  1.7 GB
groute      4        7 min 4 s   2.3 GB
route       12       1 h 38 min  30.2 GB
extract     4        28 s        0.9 GB
eco         12       1 h 35 min  35.3 GB
finish      4        1 min 36 s  2.4 GB
stream      1        10 s        1.0 GB
all stages           3 h 31 min
=========== ======== =========== ========

After the stages, at 8 threads: the hand-off views and their collection
took 6 min (the largest view session 3.3 GB), the project's checks 15 min
30 s, and the sign-off runs are below.

Sign-off
--------

``signoff run signoff/fbc.toml --record`` at commit f6965d1 on the rebuilt
block: SIGNOFF PASS, 30 checks passed, not applicable frozen, antenna (the
kit has no antenna rules), levels and record; 22 min 36 s at 8 cores,
11.8 GB peak. The figures it wrote to runs/signoff.csv equal the ones
recorded for the fourth block, so the file did not change. Sign-off takes
``--record`` and ``--release`` only in runs of their own; the release run,
``signoff run signoff/fbc.toml --release`` at commit ca4a500, compared
with that record, 23 of 23 figures within bounds: SIGNOFF PASS, 31 checks
passed, not applicable frozen, antenna and levels; 21 min 43 s at 8 cores,
11.8 GB peak.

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

Static IR drop 1.35% VDD, 1.32% VSS; 91.1 mW at TT on the workload run;
DRC 0 markers beyond the rules that stock blocks break (258 rules run);
LVS clean, 0 of 60,971 nets open; the committed views equal the ones built
(rebuilt, 9 of 9). The faults check caught all twelve faults of the design
review in 489 s:

=================================== ====== =========================================
Fault                               Row    Caught by
=================================== ====== =========================================
``r1_counters_on_cfg_clk``          R1     bench, ``registers``
``r2_codes_held_once``              R2     bench, ``alternating``
``r3_queue_depth_rounded_down``     R3     bench, ``workload``
``r4_registered_out_ready``         R4     bench, ``backpressure``
``r5_gates_without_reset``          R5     bench, ``resets``
``r6_synchronous_reset_assertion``  R6     bench, ``resets``
``r7_mask_not_resent``              R7     bench, ``resets``
``r7_mask_applied_mid_tile``        R7     bench, ``registers``
``r7_mask_sampled_bitwise``         R7     crossings, ``register_port.mask``
``r8_clock_tree_without_trunk``     R8     ``make check-clock-tree`` on the rebuilt
                                           clock tree (448 ps against 350 ps)
``r16_toggle_taken_in_config_reset`` R16   bench, ``resets``
``r17_snapshot_reset``              R17    bench, ``resets``
=================================== ====== =========================================

A plain ``make signoff THREADS=8`` at commit 0f141ca, on the same clone
and build with the stopped run's log removed, ran the hand-off (nothing to
rebuild), sign-off and the project's checks again: SIGNOFF PASS, 31 checks
passed, the record compared; the project's checks as below.

Project checks
--------------

``make check-targets`` on the rebuilt block, at commit f6965d1:

================== ======================================================
Check              Result
================== ======================================================
SLVT share         3.45% of 58,604 cells
Gated flops        97.97% of 11,988
Utilization        54.17% at the start
Clock tree         clk 344.2 ps, skew 62.8 ps on the clock-tree database
                   (scaled estimate; 356.0 ps unscaled); 341.3 ps, skew
                   64.6 ps routed and extracted
Power              idle 10.9%; quarter load 33.0% at one beat in eight,
                   55.1% at one input beat in four (missed, limit 40%);
                   full load 27.1 mW of standard cells
Four-state         0 unknown control samples after reset
Scan               16 of 16 chains shift
Names              0 collisions among 119,590 names
Abstract           die, 499 ports and layers M1 to M9 match the layout
Models             every port within 2 ps of the flat block at SS and FF
================== ======================================================

Every check passes except the power check, which fails on the literal
quarter-load run, listed in signoff/pending.

Insertion delay on the two databases
------------------------------------

The clock-tree database's estimate of the ``clk`` insertion delay at SS
ran 14.7 ps above the routed block's (356.0 against 341.3 ps on the fourth
block, 345.2 against 328.8 ps on the third). Along the path to the
estimate's latest sink, the pin-to-trunk-to-first-branch stretch accounts
for most of it::

  stage                                   placement   routed
  clock_trunk_0 output, net 84 um           16.9 fF   11.4 fF
  wire to clock_trunk_1                     14.0 ps    7.2 ps
  clock_trunk_1 output, net                 27.5 fF   19.3 fF
  wire to the first branch buffer           26.5 ps   20.6 ps
  arrival at the first branch buffer's Y   143.2 ps  121.1 ps

Below the first branch level the two agree within a few ps a stage, with
errors of either sign, so the latest sink differs between the two
databases. The upper levels of each tree carry the tree builder's
non-default rule (``CTS_NDR_*``, the default width at double spacing),
and the estimate prices every clock wire at the default rule's M5
capacitance, 0.172 fF/um. ``scripts/clock_wire_capacitance.py`` on the
routed DEF and SPEF:

=================== ===== ========== ======== ======
Rule                Nets  Length um  Wire fF  fF/um
=================== ===== ========== ======== ======
default, 4th block  1,491 34,567.4   5,766.3  0.167
non-default, 4th    641   6,427.9    834.9    0.130
default, 3rd block  1,460 35,161.9   5,872.6  0.167
non-default, 3rd    583   6,083.5    788.0    0.130
=================== ===== ========== ======== ======

The project's clock-tree check now scales the estimated capacitance of the
non-default-rule clock nets by 0.76 (0.130 / 0.172) and leaves their
resistance, since the width is the default one. Layer assignment is a
smaller part: the east leg routes on M6 as planned (80 um), whose lower
resistance the M5 estimate does not see, but the north leg routes on M5
(115 um) rather than the planned M7, as the estimate assumes.

=========== ================ ================ ==============
Block       Plain estimate   Scaled estimate  Routed
=========== ================ ================ ==============
third       345.2 / 66.1     332.0 / 64.9     328.8 / 67.0
fourth      356.0 / 62.3     344.2 / 62.8     341.3 / 64.6
=========== ================ ================ ==============

(insertion delay / skew in ps, SS). The scaled estimate stands 3 ps above
the routed figure on both blocks.

Margins by class
----------------

``make report-margins`` on the rebuilt block gives the same report, line
for line, as on the fourth block, whose record describes the method. Its
worst slacks equal sign-off's: setup +11.00 ps and hold +0.59 ps. Hold
buffers are those the resizer names ``hold<N>``; each counts for the class
of the most critical endpoint that it feeds.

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
6. Scale the clock wires with the tree builder's double-spacing rule in the
   clock stage's own estimate too, as the clock-tree check now does. The
   balance pads each branch against the plain estimate, which runs about
   12 ps high on the trunk and the first branch levels and by different
   amounts below them.

First synthesis
===============

The first synthesis of the complete RTL (commit 2ddc672, ``LANES`` = 16) ran
with ``make synth``: flow/synth.tcl maps the flat design for delay onto LVT
cells at the SS corner. The same script also ran on a copy of that commit with
``LANES`` = 8 in fbc_pkg.sv, which is the only change. Its purpose is to choose
``LANES`` so that the placed design comes nearest to 50,000 cells.

Yosys reports for 16 lanes::

  mapped 16222 $_DFF_P_ cells to \DFFHQNx1_ASAP7_75t_L cells.
  Chip area for module '\fbc': 21339.180520
    of which used for sequential elements: 4733.367840 (22.18%)

and for 8 lanes::

  mapped 13223 $_DFF_P_ cells to \DFFHQNx1_ASAP7_75t_L cells.
  Chip area for module '\fbc': 19498.397200

Counts
------

The flops include the eight of the reset synchronizers. The SRAM area is
Liberty's 1,517.4 um2 for each of the eight SRAMs. Every standard cell is
LVT, and no SLVT or RVT cell is used before timing repair.

========================== =========== ==========
Figure                     16 lanes    8 lanes
========================== =========== ==========
cells, SRAMs included      62,007      48,717
flops                      16,230      13,231
clock gates                102         121
flops behind gates         99.3%       99.1%
inverters                  9,193       6,376
area with SRAMs (um2)      21,339      19,498
area without SRAMs (um2)   9,200       7,359
========================== =========== ==========

ASAP7's flops have only an inverted output, so the flops of a plain data copy
are joined by an inverter each. At 16 lanes 5,160 inverters sit between a
flop's QN and nothing but flop D pins, which is 8% of the cells.

Quick placement
---------------

To see the cells and paths that buffering adds, the netlist was placed
globally on a 144 x 288 um core at a density of 0.6 (no tree, taps or scan)
and repaired with repair_design. Timing is at SS with ideal clocks and the
functional SDC, with placement parasitics.

======================================== =========== ==========
Figure                                   16 lanes    8 lanes
======================================== =========== ==========
buffers from repair_design               2,165       1,939
worst register-to-register slack (ps)    -398        -335
failing endpoints among the worst 3,000  338         531
======================================== =========== ==========

The ten worst register-to-register paths at 16 lanes, one row for each pair
of registers:

======= =============================================== ===============================================
Slack   Start register                                  End register
======= =============================================== ===============================================
-398    output_queue.read_pointer                       out_data (current-beat register)
-366    output_queue.read_pointer                       beat_buffer.group[*].next_group
-118    block_path.analyzer.quad_low_register           block_path.analyzer.base_key
-102    block_path.base_encoder.stage_step              block_path.quad_encoder.lane[*].encode.first_round_up
-100    block_path.source_step                          block_path.row
-86     block_path.base_encoder.error_tree.group_first  block_path.block_encoder.error_tree.total
-78     block_path.base_encoder.error_tree.group_first  block_path.fallback_encoder.error_tree.total
-53     block_path.analyzer.quad_high_register          block_path.analyzer.high_key
-28     block_path.analyzer.base_key                    block_path.base_encoder.lane[*].encode.first_difference
-24     counters.counter[*].count                       counters.counter[*].count
======= =============================================== ===============================================

The queue's read pointer drives the read multiplexer of every word slot
(fanout 1,009 before buffering) and is the worst path by far. Flat synthesis
merged the equal ``group_first`` and ``stage_step`` registers of the four
encoders into one each, so they now fan out across all encoders. The same
check on the unplaced netlist without buffering puts the high-fanout nets
first (read_pointer, tile_buffer.fetch_set, block_path.source_step and
core_reset, from -14 ns) and says little more.

Decision input
--------------

Placed cells are the synthesized cells plus repair, clock-tree and hold
buffers (taps are not counted). With the buffers above and a clock buffer for
about every 25 flops (700 at 16 lanes, 600 at 8), the placed count before hold
repair is
about 64,900 at 16 lanes and 51,300 at 8 lanes. Hold repair in shift mode
will add more in both. So 8 lanes comes nearest to 50,000 placed cells, and 16
lanes lands about 30% above it.

Not checked: the clock tree, scan stitching, hold repair, the SLVT share and
any corner other than SS. The SRAM timing rests on its typical-only view and
is an estimate.

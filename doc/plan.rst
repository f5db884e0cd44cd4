Saltpeter-FBC plan
==================

Saltpeter-FBC (``fbc``) is a fixed-ratio 2:1 compressor for HDR frame
buffers. It takes 32x32-pixel tiles of RGBA half-float pixels from the display
pipe, codes every 4x4 block (1024 bits) as one 512-bit word in the best of four
modes, and sends the words toward LPDDR5X. It is one flat ASAP7 block at
1066.67 MHz (0.9375 ns) with about 50,000 placed cells and eight
``fakeram7_64x256`` SRAMs. What is seen at the ports and registers, including
the arithmetic of the modes, is given in the interface specification.

Design
------

Pixels arrive four a beat in raster order. Each beat is written into the tile
buffer, and once a tile is complete its 64 blocks are read one block a read.
Every block goes through the range analyzer and then, eight samples a cycle,
through four candidate encoders side by side. Each encoder reconstructs what
it coded and accumulates the error. The mode decision picks the allowed mode
with the least error, the packer selects that mode's word, and the output
queue sends it as four 128-bit beats.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Contents
     - Modules
   * - Input stage
     - pixel register, clamp of infinities and NaNs, beat and set counters,
       the ``pix_ready`` register
     - ``fbc_input_stage``
   * - Tile buffer
     - two sets (A, B) of four SRAMs, one tile a set, the write address, the
       read set multiplexer and the 1024-bit block register, and the tile
       control that issues reads against queue credits and holds the applied
       mask
     - ``fbc_tile_buffer``, ``fbc_sram``, ``fbc_tile_control``
   * - Range analyzer
     - per channel the largest exponent, the smallest and largest
       sign-ordered value, and the largest exponent of each 2x2 quad, in
       three stages
     - ``fbc_range_analyzer``, ``fbc_range_select``
   * - Encoders
     - ``LANES`` (8) lanes each that code, reconstruct and take the error,
       for mode 0 and 1 (one design, two targets), mode 2 and mode 3, each
       with its code holder
     - ``fbc_encoder_exponent``, ``fbc_encoder_base``,
       ``fbc_encoder_fallback``, their lanes, ``fbc_code_holder``
   * - Error and decision
     - per encoder an error tree of groups of four lanes and a 22-bit block
       total, the one-cycle compare into the mode register (eight copies), the
       four 32-bit block counters
     - ``fbc_error_tree``, ``fbc_mode_decision``, ``fbc_counters``
   * - Packer and output
     - the 512-bit select in eight slices of 64 bits, each steered by its own
       copy of the mode, the queue of four word slots, the current-beat and
       next-beat registers at the east pins
     - ``fbc_packer``, ``fbc_output_queue``, ``fbc_beat_buffer``
   * - Register port
     - the ``cfg_clk`` handshake, ``MODE_MASK`` and the register side of the
       crossings, and on ``clk`` the mask receiver and the counter snapshot
     - ``fbc_register_port``, ``fbc_mask_receiver``,
       ``fbc_counter_snapshot``
   * - Resets and crossings
     - four reset synchronizers and the two-flop synchronizer used for every
       single-bit crossing
     - ``fbc_reset_sync``, ``fbc_synchronizer``

The top is ``fbc``, and every clock gate is an instance of
``fbc_clock_gate``.

Lanes and size
--------------

``LANES`` is the number of samples each encoder codes in a cycle, so a block
takes C = 64 / ``LANES`` cycles. Of the counts from 8 to 16, only 8 and 16
split a block into whole steps, so the block path stops elaboration on any
other value. We planned 16 lanes, which match the four beats a block at both
ends of the stream, but the design at 16 lanes came out well above the 50,000
cells of the target. The flow's synthesis script gave these counts, with the
SRAMs and the reset synchronizers' flops included. The first two rows are
trial runs of commit 15db69a with each value.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Netlist
     - cells
     - flops
     - clock gates
   * - commit 15db69a, 16 lanes
     - 58,891
     - 16,415
     - 102
   * - commit 15db69a, 8 lanes
     - 45,746
     - 13,416
     - 121
   * - commit 31429ec, 8 lanes
     - 43,494
     - 11,897
     - 109

``LANES`` is therefore 8, and the block runs at half the rate of both
streams. The trial at 8 lanes still sized the output queue by dividing by
four, which gave seven word slots where four suffice (see `Output queue
depth`_), and that accounts for most of the drop between the last two rows.
Placement adds repair, clock-tree and hold buffers. The run record First
synthesis, made on the earlier RTL of commit 2ddc672, counts about 1,900
repair buffers at 8 lanes and allows about 600 clock buffers, so the placed
design should come to about 46,000 cells before hold repair (estimate).

Pipeline and latency
--------------------

Cycles count from the edge at which a block is read from the SRAMs (cycle 0),
and cycle k is the one that follows edge k. The encoders take a block in
eight steps of eight samples, and step s is half of pixel row s div 2 of the
block. The block path takes 9 + C = 17 cycles from the block register to the
chosen word.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - -2
     - the tile control issues the read once C cycles have passed since the
       previous read and an output queue slot is free, and reserves the slot
   * - -1
     - read enable, set and address registered toward the SRAMs
   * - 0
     - read of one set's four SRAMs at one address
   * - 1
     - block register, through the set multiplexer
   * - 2
     - encode register, a copy of the block with its mask
   * - 3 to 5
     - range analysis in three stages (quads, then channels and the target
       exponents, then the shift of mode 2 and the code-word headers)
   * - 3 to 10
     - row register, step s in cycle 3 + s, shared by the encoders
   * - 4 to 11
     - each encoder's own input register
   * - 5 to 14
     - three lane stages (code, reconstruct, absolute error), step s in
       cycles 5 + s to 7 + s
   * - 8 to 16
     - group sums of four lanes, then the block totals, complete in cycle 16
   * - 17
     - registered mode, compared in one cycle
   * - 18
     - packer register with the chosen word, and the block counted in its
       mode
   * - 19
     - the word in the output queue
   * - 20
     - first beat in the output beat register, ``out_valid`` high

The latency from read to first beat is therefore L = 12 + C = 20 cycles,
against the limit of 24. It grows with C because the last step of a block
enters the encoders C - 1 cycles after the first, and the decision waits for
its error. At 16 lanes it would be 16. The four spare cycles are kept for long
paths found at placement. A step's codes are ready in cycles 7 to 14, well
before the mode, while the next block's steps follow from cycle 15, so each
code holder carries a step's codes two cycles beside the error accumulation
before writing them into that step's segment (cycles 10 to 17). All eight
segments then hold the same block in cycle 17, when the packer selects, and
the next block's first step reaches its segment in cycle 18. Every pipeline
register sits behind a clock gate whose enable is the stage's valid, so a
stage that holds no block draws no clock power.

Output queue depth
------------------

The reader issues a block only when a word slot in the output queue is free,
so nothing after the SRAM read ever stalls. A slot is taken when the read is
issued and returns when the word's last beat has left the queue. Counted from
one SRAM read to the earliest read that can reuse its slot, that is
L + 4 + r cycles, where r = 1 is the register in the credit return. At one
read every C cycles the queue must hold ceil((L + 4 + r) / C) words.

With L = 20, r = 1 and C = 8 a slot is held for 20 + 4 + 1 = 25 cycles.
Reads at cycles 0, 8, 16 and 24 are all in flight before the first slot comes
back at cycle 25, so the read at cycle 32 finds it free with four slots
(ceil(25/8) = 4, or 2,048 bits of storage). With three slots the read at
cycle 24 would wait until 25, and every three blocks would take 25 cycles
(8.33 a block). The depth is a parameter of the top computed from L, r and C,
so a change of the pipeline or of ``LANES`` changes it with them. At 8 lanes
a cycle spent on the pipeline no longer costs a slot, since L + 5 stays
within 32 cycles up to the latency limit. At 16 lanes the same formula gives
six slots.

Tile buffer and throughput
--------------------------

Row y of a tile is stored in SRAM y mod 4 of its set, at address
8 (y div 4) + (x div 4), and each 256-bit word holds four pixels (an eighth
of a row). A pixel beat writes one SRAM. A block read presents the same
address to all four SRAMs of a set and gets the block's four rows in one
cycle.

At 8 lanes the encoders set the pace, one block every 8.0 cycles. The input
and the output could each carry a block in four cycles, so both run at half
rate: a tile's 256 beats come in over 512 cycles, and a word's four beats
leave in four cycles out of every eight. The buffer follows two rules.

- The reader issues a tile's first read in the cycle after its last write,
  or C cycles after the previous tile's last read if that is later.
- The writer may write into a set from the cycle after the last block read
  of the tile stored in it, and its check counts a read issued in that same
  cycle.

In steady state the reads run back to back, 64 x 8 = 512 cycles a tile. Take
tile n with its first read at edge F. Tile n + 1 goes into the set that tile
n - 1 left with its last read at edge F - 8, and a producer with every beat
ready fills it from edge F - 8 to F + 247. Tile n + 1 is read from F + 512,
265 cycles after its last beat, because the reads of tile n take until
F + 504. Meanwhile both sets are full and ``pix_ready`` is low, so the
input arrives in bursts of one tile at one beat a cycle, each followed by 256
cycles without a beat. A read and a write never meet in one set. The workload
run must measure exactly 8.0 cycles a block.

The first rule matters when the buffer is empty (the first tile, or a
producer slower than the block path), where a tile's first read comes at
T + 2 for a last beat at edge T. At 16 lanes it also keeps the rate, since
there the refill of a set and the reads of the other take the same 256
cycles.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Period (func, shift)
     - Domain
   * - ``clk``
     - 0.9375 ns, 10 ns
     - everything except the register port
   * - ``cfg_clk``
     - 5 ns, 10 ns
     - register port, asynchronous to ``clk``

Every single-bit crossing goes through one two-flop synchronizer wrapper.
Each reset pin is synchronized into both clock domains, which makes four
reset synchronizers. They are built from ``DFFASRHQNx1`` flops, assert at
once and release on the second edge of their clock. They are the only flops
with an asynchronous reset, since the ASAP7 scan flops have none, and they are
kept off the scan chains. Every other flop resets synchronously. The output
of the core's own synchronizer forces ``pix_ready`` and ``out_valid`` low
through an AND gate, and that of the register port forces ``cfg_ack`` low, so
no port accepts a transfer from the moment its reset pin falls, even with the
clock stopped.

The core reset passes one more register before it fans out, and that copy is
ORed into the enable of every clock gate on ``clk``. The register-port reset
reaches the enables of the gates on ``cfg_clk`` through a two-flop
synchronizer. Without this, a reset that arrives while the output queue is
stalled would leave the beat counter and pointers behind closed gates. The
output beat registers clear from the synchronizer's own output, so no beat
moves while the pipelined copy is on its way. The minimum reset lengths, which
cover the synchronizers, this reset pipeline and the gate latches, are given
in the interface specification, section Resets.

The mode mask lives in a ``cfg_clk`` register and crosses to the core as held
data announced by a toggle. The core loads its own copy when the toggle
changes, and the tile control takes that copy as the applied mask at the first
block read of each tile, so no tile sees two masks. The four-phase handshake
keeps the register unchanged for at least two ``cfg_clk`` cycles (over ten
``clk`` cycles) after each write, longer than the toggle's path into the core.
The mask is sent again when either domain leaves reset. For the core's reset,
the port sees the release through its reset synchronizer and one more
two-flop synchronizer, and flips the toggle at the fifth ``cfg_clk`` edge at
which ``rst_n`` is high, or the sixth if the first comes too close to the
release. With the crossing into the core that is under 40 ``clk`` cycles,
while the first tile after the reset cannot be read before 258 cycles have
passed.

A register-port reset needs more care, because it clears the toggle flop and
the mask bits at once, and skew in the reset tree can let the core see the
cleared toggle as an announcement while only some mask bits are cleared. The
core therefore ignores the toggle, and keeps its mask, while its copy of the
register-port reset is asserted. That copy reaches the mask's load enable
through one more two-flop synchronizer on ``clk``, because the reset asserts
asynchronously, and an assertion inside the setup window of the mask flops
could let some bits load and others hold. The toggle passes a synchronizer
and one more register, a stage more than that reset's path, so the reset is
always seen first. A write cut off by the reset is kept or lost whole, as the
interface specification says (section Where requests meet). The core's
stored copy of the toggle follows the incoming one in every cycle, so it is
realigned during the reset, and only the resend after the release loads a
mask.

The block counters count on ``clk``, because at full load blocks complete
faster than ``cfg_clk`` could count them. A counter read asks the core for a
snapshot under a request/acknowledge handshake. The core copies the counter
into a 32-bit snapshot register, and the acknowledge crosses back only after
that. The snapshot register has no reset, and its gate's enable has no reset
term, so it is loaded only for a request and never changes while the register
port samples it. The minimum core reset also outlasts a capture that is under
way. While the core is in reset a counter read waits, and the interface
specification bounds its completion after the reset (section Resets).

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Mode
     - Clocks
     - ``scan_en``
     - Resets
   * - func
     - ``clk`` 1066.67 MHz, ``cfg_clk`` 200 MHz
     - 0
     - as in the interface specification
   * - shift
     - both 100 MHz from the tester
     - 1
     - both held inactive by the tester

Scan flops replace every flop except those of the reset synchronizers. They
are stitched by clock branch after placement: domain by domain, the flops of
each clock gate in a serpentine of 20-row bands and the branches one after
another, so that a chain leaves a branch only where the branch ends. The one
order is cut into 16 chains balanced within a flop (11,986 scan flops at 8
lanes, 749 or 750 a chain). The clock gates
take ``scan_en`` on their test enable, so every gated flop shifts. A chain that
passes from one clock domain to the other does so through a lockup latch
(``DLLx1``), and no chain ends on the first stage of a synchronizer.

The shift constraints time the chains, including their hops between the
domains, and leave the functional crossings' data pins without a hold check,
since they capture nothing while ``scan_en`` is high. No capture mode is
constrained: a capture with both clocks pulsed together would see the skew
between the two trees on those crossings.

Floorplan
---------

The core is a 2:1 rectangle with its long edges west and east. Pixels enter
on the west, words leave on the east, and the register port and scan sit on
the south, with the clock pin at the southwest corner where the display clock
spine ends.

The floorplan step computes the outline from the scanned netlist, so that
standard cells and SRAMs fill 54% of the core at the start. It adds the area
of every standard cell (A_cells, with the scan flops) and of the eight SRAMs
(A_SRAM), and takes a 2:1 core whose width is a multiple of 1.08 um::

  width  = 1.08 x round(sqrt((A_cells + A_SRAM) / 0.54 / 2) / 1.08)
  height = 2 x width

The height is then a multiple of 2.16 um, so that the rows (0.27 um) and the
M4 tracks (0.048 um) meet at the north edge, where the SRAMs sit flush. A
margin of 2.16 um surrounds the core. The step ran on the scanned netlist of
commit 31429ec (8 lanes) with these figures.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - standard cells, 11,889 of their flops replaced by scan flops
     - 7,605.7 um2
   * - SRAMs, 8 x 33.25 x 46.8 um
     - 12,448.8 um2
   * - sum
     - 20,054.5 um2
   * - core at 54%, 20,054.5 / 0.54
     - 37,138 um2
   * - width sqrt(37,138 / 2) = 136.3 um, rounded to 126 x 1.08 um
     - 136.08 x 272.16 um (37,036 um2, 54.1%)

The die is 140.40 x 276.48 um. On a 16-lane netlist the same step gave
144.72 x 289.44 um from 10,211.3 um2 of cells.

The SRAMs stand in two columns of four, flush with the north and with the
west and east edges. The west column (A0, B0, A1, B1 from the north) is
mirrored so that its pins, which are all on one edge on M4, face the central
channel, and the east column (A2, B2, A3, B3) keeps its own orientation with
its pins facing west. Rows 0 and 1 of both sets are in the west column and
rows 2 and 3 in the east, so every read draws 512 bits from each side and the
set multiplexer and block register sit in the channel between the pins. The macros
of a column stand 0.96 um (20 M4 tracks) apart: each has a pin on the track
at its bottom edge, which would touch the obstruction of an abutting macro.
Each column is 4 x 46.8 + 3 x 0.96 = 190.08 um tall and 33.25 um wide. At 8
lanes that leaves a central channel 136.08 - 2 x 33.25 = 69.58 um wide for
the input register, write data, block register, analyzer and encoders, and a
full-width band of 272.16 - 190.08 = 82.08 um in the south for the error
trees, decision, packer and output queue. A keep-out of 2.16 um on the channel side of each
column and of 1.08 um below it leaves the router room at the SRAM pins.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Ports
     - Edge, layer
     - Place
   * - ``pix_data``, ``pix_valid``, ``pix_ready``
     - west, M6
     - beside the west column, between the M6 straps
   * - ``out_data``, ``out_valid``, ``out_ready``, ``out_last``
     - east, M4
     - southern part, next to the output queue
   * - ``cfg_*``, ``scan_*``, ``rst_n``
     - south, M5
     - along the edge
   * - ``clk``
     - south, M5
     - at the west end
   * - ``VDD``, ``VSS``
     - M9
     - the top straps of the grid

The pixel pins are on M6 because over the west column M1 to M4 are blocked
by the SRAMs and M5 and M7 run north and south. M6 is the only layer that can
carry 258 signals east across the column. The pins take the M6 tracks
between the power straps, spread along the column, and the input register
sits about 45 um from them, just past the column. Signals route on M1 to
M7, where M7 also carries the narrow straps of the power grid, and M8 and M9
carry only power.

Power grid and IR budget
------------------------

The grid has the platform's rails on M1 and M2 along the rows, straps on M5
and M6 at a 5.4 um pitch that also cross the SRAMs to reach their M4 supply
stripes, and a mesh on M8 and M9 (1.6 um wide at a 21.6 um pitch) whose M9
straps are the block's supply pins. Narrow M7 straps (0.544 um wide) on the
mesh's 21.6 um pitch join the mesh to the M6 straps, because pdngen can't
stack vias from M6 up to M8 without them. With two nets they take about 5%
of M7 (2 x 0.544 / 21.6), and signals and the clock trunk route between
them. The IR check runs at the power analysis corner, which is the typical
one (TT, 0.7 V), and feeds each net at its M9 pins. The limit of 3% a rail is
therefore 0.03 x 0.7 V = 21 mV on ``VDD`` and 21 mV on ``VSS`` (at the SS
supply of 0.63 V it would be 18.9 mV).

Each SRAM counts 5 mW, which is 5 / 0.7 = 7.1 mA, and 57 mA for all eight.
The logic's current comes from the routed netlist's power at TT. We share the
21 mV out between the levels of the grid.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Part of the grid
     - Share
     - Basis
   * - M8 and M9 mesh, M7 straps, vias from M8 down to M6
     - 6 mV
     - fed along the M9 pins
   * - M5 and M6 straps, over the SRAMs too
     - 12 mV
     - worst over the SRAM columns
   * - M1 and M2 rails, vias from M2 to M5
     - 3 mV
     - under 0.5 mV at a 5.4 um strap pitch

The rails are no concern. A rail of either net serves 0.54 um of row height,
M1 and M2 in parallel have about 28 ohm/um, and a segment between two M5
straps drops j r p^2 / 8. Even with 150 mW of logic power spread over the
24,600 um2 of the 8-lane core outside the SRAMs, that is about 0.5 mV.

The SRAM columns draw the most current for their area. An SRAM's 7.1 mA over
its 46.8 um of height comes to about 25 uA/um in each of the six M5 straps a
net that cross it (0.12 um wide, 3.9 ohm/um). With M6 straps every 5.4 um
above them, a strap segment drops 25 uA/um x 3.9 ohm/um x (5.4 um)^2 / 8 =
0.4 mV. This is why the pixel pins sit between the M6 straps rather than in a
span without them. A span of 33 um (258 pins at twice the M6 pitch) with no
M6 straps would feed those M5 segments only from its two ends, and the same
segment would drop 25 x 3.9 x 33^2 / 8 = 13 mV, more than the straps' whole
share.

Clock tree
----------

The clock enters at the southwest corner, about 375 um (Manhattan) from the
clock pin of the farthest SRAM, whose pin sits at the north end of its west
edge. The clock runs about 68 um east along the south edge to the channel and
then about 256 um north to the height of the northern SRAMs (400, 72 and
272 um on the 16-lane outline). The tree builder places the root of the tree
at the middle of the sinks, and the flow joins it to the pin by a trunk of
``BUFx16f`` buffers: one beside the pin, a leg east along the south edge to
the foot of the root's column, and a leg north up that column to the root,
with a buffer at least every 110 um. From the root the tree builder's own
levels carry the clock to the sinks. Trunk and tree buffers are strong SLVT
ones (``BUFx16f``, ``BUFx12f``) from an explicit clock-buffer list, where SLVT
is allowed. The flops stay LVT. The clock gates sit beside their registers at
the ends of the branches, and the SRAM clock pins hang on the branches of the
registers they serve (the write data and block registers) instead of a
separate macro tree.

The flow sets no layer for the trunk. Clock nets may route on M4 to M7, and
the global router's resistance-aware layer assignment picks the layer of each
leg, so the north leg is not held to M7. On the release 1.0 block the router
put the east leg on M6 and the north leg on M5, and the insertion delay and
skew met their limits (README, and run record Release 1.0 rebuild and
sign-off, section Insertion delay on the two databases).

The run north decides the insertion delay. Left without repeaters, its wire
delay is R (C/2 + C_L), with C_L about 15 fF for the branch buffers and wire
at its end. Resistance and capacitance per um are the platform's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - North run, 256 um
     - ohm/um
     - fF/um
     - R, C
     - wire delay
   * - on M5
     - 19.3
     - 0.172
     - 4.94 kohm, 44.0 fF
     - 183 ps
   * - on M7
     - 12.5
     - 0.147
     - 3.20 kohm, 37.6 fF
     - 108 ps

Such a run would also reach the branches with a slew of roughly twice its
delay, far too slow for a clock, so it is repeated. The best spacing is one
repeater in the middle on M7 and two on M5. With SLVT trunk and branch buffers
and LVT gates and leaf buffers, the insertion delay at SS adds up as follows
(cell delays from the Liberty tables). We worked this sum on the legs of the
16-lane outline (72 and 272 um) and keep it as an upper bound for the shorter
legs at 8 lanes. It is an estimate until the clock tree is built.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - on M5
     - on M7
   * - root buffer and east leg on M6, 72 um
     - 28 ps
     - 28 ps
   * - north run with its buffers
     - 146 ps
     - 116 ps
   * - branch buffer and branch wire
     - 31 ps
     - 31 ps
   * - clock gate (``ICGx2``) driving eight leaf buffers
     - 58 ps
     - 58 ps
   * - leaf buffer (``BUFx4f``) driving 16 flops
     - 40 ps
     - 40 ps
   * - sum
     - 303 ps
     - 273 ps
   * - with the 5% late derate
     - 318 ps
     - 287 ps

Since the flow sets no layer, the M5 column is the bound. It leaves 32 ps of
the 350 ps limit for detours, congestion and the tree builder's own choices,
and M7 would leave 63 ps. Without repeaters an M5 run of 272 um comes to
about 417 ps, and the 16 um less at 8 lanes takes only about 18 ps of wire
delay off that. The budget
was planned for one buffer level below each clock gate, which is why the RTL
splits wide registers into groups of about 128 flops, each behind its own
gate; the tree builder puts two to four levels there, and the insertion
still meets its limit. The registers in the south
band tap the trunk near its foot and would be clocked about 120 ps before the
northern ones, so their branches are padded to bring the skew within 80 ps.
The padding sits below the clock gates, between each gate and its own
buffers or registers, so that it stops with the gate while the block is
idle. Only the padding of the ungated registers and of the SRAMs runs all
the time.
Insertion delay and skew are measured at SS with the constraints' derates,
twice. The figure of record is the routed block's, on the extracted wires of
the final database, which sign-off also times; it alone is held against the
350 ps and 80 ps limits at hand-off. The clock-tree database's figure is the
stage's estimate and gates routing: a tree whose estimate misses the limits
is rebuilt before detailed routing, since routing takes hours. The estimate
uses placement parasitics, with one correction. The tree builder gives the
upper levels of each tree a double-spacing rule, which the estimate would
price at the default rule's capacitance; on the routed blocks those wires
extract about a quarter lower, so the estimate scales them by 0.76. Without
the scaling the estimate ran about 15 ps above the routed figure on the
trunk and the first branch levels; with it the two agree within about 3 ps
(the clock-tree record of the routed block gives both).

Routing and closure
-------------------

Signals route on M2 to M7 and the supplies own M8 and M9. Each stage saves
its database and reruns only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - place
     - global placement, scan stitching, a buffer beside each port that
       meets logic or a flop, slew and setup repair, legalization
   * - groute
     - global route with resistance-aware layer assignment, then slew and
       capacitance repair with 20% margin, setup and hold repair on its
       parasitics at SS and FF, with ``scan_en`` left free so that the
       chains get their hold buffers; the chain inputs ``scan_in`` get
       20 ps more hold margin, since their first flops see the whole skew
       to the reference register; hold is repaired once more after
       legalization
   * - route
     - detailed route, then plain fillers of each threshold voltage
   * - eco
     - extraction of the routed block, a buffer at each port that still
       meets logic or a flop, then repair on the extracted wires, first by
       threshold voltage alone, which keeps every wire: a faster driver of
       the same outline on a net within 5% of its slew limit, setup swaps
       to 12 ps, and buffers and inverters on paths short of hold moved to
       RVT where setup keeps 12 ps. Then, only for what is left, slew
       buffers where a pin stays within 2% of its limit, setup sizing and
       hold buffers to 1 ps. Only new and resized cells are legalized, and
       the nets of those cells and of the cells they touch lose their
       wires and are routed again, since the router finds no access to
       pins beside a new cell on wires it kept (DRT-1231); where nothing
       was placed, nothing is routed
   * - finish
     - the final database, DEF, netlist with distinct instance and net
       names, SPEF, GDS, and the reports at SS and FF
   * - views
     - the hand-off views: abstract LEF, the constraints of ``func`` and
       ``shift``, and a Liberty model at SS, TT and FF in a late and an
       early view, each corner in a session of its own

The kit's LEFs carry no antenna rules, so there is no antenna repair;
sign-off's antenna check runs on the final layout.

Hand-off
--------

``make handoff`` collects the views of the final database in
build/fbc/handoff/ with the size and checksum of each file, and
``make signoff`` runs it before sign-off. The netlist, DEF, GDS and SPEF stay
out of the repository. The abstract, the constraints and the models are
committed in views/ (``make update-views`` copies them there), and sign-off
compares them with the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``fbc.v``
     - netlist without fillers and taps, no two ports, nets or instances
       sharing a name once Verilog's escapes are dropped (``make check-names``)
   * - ``fbc.def``, ``fbc.gds``
     - the final layout
   * - ``fbc.spef``
     - parasitics of the kit's one set of extraction rules
       (``rcx_patterns.rules``, one density model), so one SPEF serves SS,
       TT and FF
   * - ``fbc.lef``
     - abstract with every port on its layer, and each of M1 to M9
       obstructed over the whole extent of the layout's shapes on it
   * - ``fbc_func.sdc``, ``fbc_shift.sdc``
     - the constraints as OpenSTA reads them on the final block, with the
       budgets' reference registers chosen at SS, TT and FF together
   * - ``fbc_SS.lib``, ``fbc_TT.lib``, ``fbc_FF.lib``
     - timing model, late view (``read_liberty -max``)
   * - ``fbc_SS_early.lib`` and so on
     - timing model, early view (``read_liberty -min``)

OpenSTA writes the timing model from the block timed with its clocks alone,
so left to itself the model holds nominal delays: it carries neither the
derates nor the neighbors' drivers and loads, and each output gets the delay
of its latest path only. Timed in a top against the block, such a model was
optimistic by tens of picoseconds (run record Hand-off views of the fourth
block). The views step therefore annotates the block's own delays
first, with the drivers and loads of the interface specification and
derated as the functional constraints derate them. The net from each input
keeps its delay less the delay that the top gives the neighbor's driver into
the pin's capacitance, since the top adds that back. The early view differs
from the late one only in its clock-to-output arcs, which give the earliest
arrival, so hold at the outputs sees the shortest path.

``make check-models`` places two instances side by side on the abstract,
gives every port of each the budgets of the functional constraints, and
times the top through the models at SS and FF. A budget that the block
counts from a reference register becomes a plain delay from the clock edge,
with the register's late arrival for a ``-max`` delay and its early arrival
for a ``-min`` one, as the block's own timer counts it. Each port's setup
and hold slack must agree with the flat block's, timed on its SPEF as
sign-off times it, within 2 ps, and so must each clock's latest and earliest
arrival at the registers (the insertion delay) seen through the model. The
delays agree to the rounding; the 2 ps cover the setup and hold times,
which the model takes from the kit's tables at the slews and arc conditions
that OpenSTA's model writer sees, and which differ by up to about 2 ps
between neighboring slews or between the scan conditions of one flop's arc.
Three ports end their worst path under a bound that ignores clock latency
(``rst_n``, ``cfg_rst_n`` and ``scan_in[0]``, the one chain input whose
first flop is on ``cfg_clk``). A model cannot repeat such a bound, since its arcs hold the
block's clock tree, so the check asks only that the model has the path.

``make check-abstract`` holds the abstract to the final DEF: the die size,
each port once with its layer and shapes, and obstructions that cover the
wires, vias and pins of every routing layer that the layout uses.

Hierarchy
---------

The block is flat, one level with no hardened partitions, so no flat timing
script across a hierarchy is needed, and the IR-drop limit is not shared out
between levels.

Targets
-------

The results are kept in the README and in the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Target
     - Limit
     - Measured by
   * - setup and hold, func and shift
     - setup at SS, hold at SS and FF, 5% OCV, uncertainty 28 ps setup and
       10 ps hold
     - sign-off timing
   * - port budgets
     - 375 ps on ``pix_*``, 470 ps on ``out_*``, 2.2 ns on the register
       port, from the mean clock arrival
     - sign-off timing
   * - throughput
     - 64 / ``LANES`` cycles a block, 8.0 at 8 lanes
     - sign-off goals, workload run
   * - latency, SRAM read to first beat
     - 24 cycles
     - sign-off goals, workload run
   * - cells
     - about 50,000 placed
     - sign-off placement
   * - utilization at the start
     - 54%
     - project floorplan check
   * - insertion delay, skew
     - 350 ps, 80 ps at SS
     - project clock-tree script, sign-off timing
   * - SLVT share
     - at most 35% of cells
     - project script
   * - gated flops
     - at least 90%
     - project script
   * - static IR drop
     - 3% a rail (21 mV at TT), 5 mW a SRAM
     - sign-off ir
   * - idle and quarter-load power
     - 15% and 40% of full load, standard cells, TT, routed netlist
     - project script on the workload, idle and both quarter-load runs
   * - scan
     - 16 chains, shift at 100 MHz
     - project shift simulation through every chain

The specification defines quarter load as one input beat in four. At 16
lanes that is a quarter of full load, which is one beat a cycle, but at 8
lanes full load is one beat in two, so one beat in four is half of it. The
power check therefore keeps two quarter-load runs. One offers a beat every
``64 / LANES`` cycles (one in eight), a quarter of this block's full load. The
other offers one input beat in four, as the specification words it, and since
the limit is stated for quarter load so defined, the target is judged on that
run. Both are held to 40% of full load, and a miss in either fails the check.

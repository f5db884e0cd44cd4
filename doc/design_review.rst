Saltpeter-FBC design review
===========================

The plan was reviewed against the requirements from three sides: ordinary
operation, limits and errors, and the budgets. Each fault below was shown with
a concrete case worked through the plan. The last two rows came from a second
reading of the reset cases. Rows R18 to R22 came from reading the
plan of release 1.1 against the record of release 1.0; they concern the
layout flow, not the design. Row R23 came from working a register-port
reset through the cycle in which a mask write is announced. Every row's fix is in the design except R18's,
which was tried and stays open, and none eases a requirement. A ``+test=`` entry names a run of the top-level testbench. A
fault is a patch in sign-off's faults check that takes the row's fix out
again, and the run or check beside it must then fail.

The plan was written for 16 lanes, and ``LANES`` is now 8, so a block takes
8 cycles and a block's read comes 20 cycles before its first beat. The rows
were worked through again at 8 lanes. Where a figure depends on ``LANES`` the
row gives it at 8 lanes, with the 16-lane case in which it was found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Counters on ``cfg_clk`` lose counts. At 16 lanes a block ends every
       3.75 ns, and a crossing carries at most one event per 5 ns cycle. At
       8 lanes a block ends every 7.5 ns, which leaves such a crossing half
       a ``cfg_clk`` cycle of margin, and the block path still accepts 16.
     - serious
     - Count on ``clk`` behind a clock gate, and read through a snapshot
       under a request/acknowledge handshake.
     - ``+test=registers``, ``+test=workload`` (counts against the model);
       fault ``r1_counters_on_cfg_clk``
   * - R2
     - A block's words are complete before its mode is known, while the next
       block's words are being built. One word register per encoder sends a
       mix of two blocks.
     - serious
     - Each encoder keeps the words of every undecided block, and the packer
       selects the words of the block whose mode it holds.
     - ``+test=alternating``; fault ``r2_codes_held_once``
   * - R3
     - A slot is held from the read until the word's last beat has left,
       L + 4 + r cycles. At 8 lanes (L = 20, one credit register) three
       slots hold 25 cycles for three blocks, 8.33 cycles a block. At 16
       lanes five slots at L = 16 give 21 cycles for five, 4.2 a block.
     - serious
     - Queue depth ceil((L + 4 + r) / C) with C = 64 / ``LANES``, computed
       from the pipeline: four words at 8 lanes, six at 16.
     - ``+test=workload`` (exactly 8.0 cycles a block); fault
       ``r3_queue_depth_rounded_down``
   * - R4
     - With ``out_ready`` 1, 0, 1, 1 and a sender that advances on last
       cycle's ready, beat 1 is skipped and beat 2 repeated.
     - serious
     - Current-beat and next-beat registers at the east pins, selected by the
       live ``out_ready``.
     - ``+test=backpressure``; fault ``r4_registered_out_ready``
   * - R5
     - A reset with a word half sent leaves the beat counter behind a closed
       gate, so ``out_last`` comes on the wrong beat afterwards.
     - serious
     - The synchronized reset is ORed into every clock-gate enable.
     - ``+test=resets``, four-state simulation from a random start; fault
       ``r5_gates_without_reset``
   * - R6
     - A plain two-flop synchronizer lets three pixel beats in after
       ``rst_n`` falls, and without a clock the handshake outputs keep a
       random value.
     - serious
     - Synchronizers assert at once and release on the clock, and the
       synchronized resets force ``pix_ready``, ``out_valid`` and ``cfg_ack``
       low directly.
     - ``+test=resets``, four-state simulation with the clock stopped;
       fault ``r6_synchronous_reset_assertion``
   * - R7
     - After a core reset alone the core's mask differs from the register, and
       a mask crossing bit by bit can show 1010 between 1011 and 1100.
     - serious
     - The mask crosses as held data announced by a toggle, is sent again
       when either domain leaves reset, and applies from a tile's first read.
     - ``+test=registers``, ``+test=resets``, sign-off crossings; faults
       ``r7_mask_applied_mid_tile``, ``r7_mask_not_resent``,
       ``r7_mask_sampled_bitwise``
   * - R8
     - An unrepeated north leg of 272 um on M5 takes about 200 ps of wire
       delay, and the tree comes to about 417 ps at SS. The 8-lane outline
       shortens the leg to about 256 um, which saves only about 18 ps
       (estimate).
     - serious
     - A trunk of strong SLVT buffers from a clock-buffer list, one beside
       the pin and one at least every 110 um along the legs east and north to
       the tree's root, and LVT flops. The flow sets no layer for the north
       leg, so it is not held to M7: the router put it on M5 on the release
       1.0 block, where insertion delay and skew still meet their limits.
     - project clock-tree script at SS, sign-off timing; fault
       ``r8_clock_tree_without_trunk``
   * - R9
     - At 12 lanes a 16-sample row does not split evenly and 64/12 is not a
       whole number of cycles.
     - minor
     - Only 8 and 16 lanes, held by an elaboration check in the block path.
       The design uses 8.
     - the elaboration check, which stops the build at 12 lanes
   * - R10
     - With no sideband, a producer that resumes mid-tile after a core reset
       shifts every later tile.
     - minor
     - A core reset drops partial tiles and words, and producer and receiver
       restart at a boundary (interface specification, section Resets).
     - ``+test=resets``
   * - R11
     - At 16 lanes, with the first read three cycles after the last write
       and a registered ``pix_ready``, the set's refill is seen a cycle late,
       257 cycles a tile. At 8 lanes the reads take 512 cycles a tile and a
       complete tile waits 265 cycles for its first read, so the slip costs
       no throughput, but a tile that finds the buffer empty is still read
       later than the T + 2 of the interface specification.
     - minor
     - First read in the cycle after the last write (T + 2), or C cycles
       after the previous tile's last read if that is later, and the refill
       check counts a read issued in the same cycle.
     - ``+test=workload`` (exactly 8.0 cycles a block, and the latency)
   * - R12
     - A 256-bit SRAM word is an eighth of a row, not a row.
     - minor
     - Address 8 (y div 4) + (x div 4) in SRAM y mod 4.
     - ``+test=distinct``
   * - R13
     - The first outline, from unscanned flops, starts at 60% instead of 54%.
     - minor
     - The floorplan step sizes the outline from the scanned netlist's cell
       area: 136.08 x 272.16 um (54.1%) at 8 lanes, 144.72 x 289.44 um at 16.
     - project floorplan check of utilization
   * - R14
     - Over the west column M1 to M4 are blocked and M5 and M7 run north and
       south, so pixel pins on other layers cannot reach the logic.
     - minor
     - Pixel pins on M6, on the tracks between the M6 straps, input register
       about 45 um from the pins.
     - floorplan check of pin sides and layers, sign-off timing of
       ``pix_*``
   * - R15
     - ``out_ready`` through the queue's read multiplexer leaves about 30 ps
       of its 439.5 ps inside the block.
     - minor
     - ``out_ready`` only selects between the two beat registers (R4).
     - sign-off timing of ``out_ready``, ``+test=backpressure``
   * - R16
     - A register-port reset alone clears the toggle flop, which looks like a
       mask announcement. Reset-tree skew clears the toggle and some mask bits
       at one edge and the rest later, so the core loads a mixed mask.
     - serious
     - While the synchronized register-port reset is asserted the core keeps
       its mask and ignores the toggle. The toggle path is one stage longer,
       and the stored toggle is realigned before the resend is accepted.
     - ``+test=resets``; fault ``r16_toggle_taken_in_config_reset``
   * - R17
     - A core reset while a counter read's acknowledge is crossing clears the
       snapshot, whose gate the reset forces open, at a ``clk`` edge while
       ``cfg_clk`` samples it.
     - serious
     - The snapshot is left out of the core reset and of its gate's reset
       term and loads only for a request, and the minimum core reset
       outlasts a capture under way.
     - ``+test=resets``; fault ``r17_snapshot_reset``
   * - R18
     - The ECO removes only the changed nets' wires, yet each of the
       router's passes covers the whole block, about 18 minutes at 12
       threads. Routing fewer nets saves nothing, and leaving the touched
       neighbors' wires only adds pin-access retries, each a full route.
     - minor
     - Open. A schedule of the first pass and one stronger whole-block
       pass, tried on the release 1.1 block, cleared markers too slowly
       (5,850 to 3,695 in 54 minutes), so the ECO keeps the router's own
       schedule. The retries are cut instead: nets with a pin whose M2
       shape crosses a routing cell's edge in x are routed again with the
       changed ones, since three such pins stopped the router with
       DRT-1231, each stop a whole route.
     - ECO stage log: passes, markers, stops and time, in the release 1.1
       run record
   * - R19
     - A fix of ``out_ready`` that names cells of one layout describes
       nothing after a restitch; a stronger driver speeds all its loads at
       FF, so more registers may miss hold; and the ECO repaired hold before
       setup.
     - serious
     - The flow finds the port's buffer tree from ``out_ready``, keeps hold
       buffers off it, repairs the port's paths with 20 ps of setup to spare
       before hold repair, and repairs hold last in the ECO.
     - ``make report-margins``: the ``out_ready`` class at SS, hold at FF;
       sign-off timing
   * - R20
     - The port budgets count from the mean clock arrival of the port
       registers when the constraints are read, so the flow, reading them
       before the parasitics, timed the ports against a reference 10 ps
       from sign-off's. Reading them after the parasitics alone times a
       load set by the constraints wrongly.
     - minor
     - The ECO and the final stage read parasitics, constraints, parasitics.
     - ``make flow-timing`` beside sign-off's figures, in the release 1.1
       run record
   * - R21
     - Across clock gates 1.06 hold buffers serve a scan hop, inside one
       gate's branch 0.012. Limits of 1,000 scan-hop and 3,000 hold buffers
       would pass some 700 avoidable hops between branches.
     - serious
     - Chains stitched branch by branch: at most one hop between branches
       for each gated branch and chain, at most 400 buffers on scan hops,
       2,300 hold buffers in all.
     - scan stitching's count at placement; ``make report-margins`` on the
       final block
   * - R22
     - A setup floor of +20 ps on ``out_ready`` was an estimate, and the
       flow repaired setup only to 0 to 10 ps, so nothing held the other
       classes above the last release's worst.
     - minor
     - ``out_ready`` repaired with 20 ps to spare; the ECO repairs every
       path to 12 ps; the worst class is named.
     - ``make report-margins``; sign-off timing
   * - R23
     - A register-port reset that falls a few tens of picoseconds before
       the ``clk`` edge at which the core loads an announced mask reaches
       the load enable at once, through the reset synchronizer's
       asynchronous set, inside the mask flops' setup window. Each bit loads
       or holds on its own, and the core codes every tile of the reset with
       a mask that was never written.
     - serious
     - Every register that a reset leaves in place loads only through
       signals that change at clock edges: the register-port reset reaches
       the core's mask enable, and each reset reaches the register port's
       toggle, resend flag and clock gates, through a two-flop synchronizer
       of its own. The toggle's path stays a stage longer. The one exception
       is the input stage's pixel register, whose clock gates the core
       reset reaches at once through ``pix_ready``: a beat torn at the
       asserting edge reaches at most one write into a tile-buffer set that
       the reset empties, and the next beat taken reloads the register.
     - ``+test=mask_reset`` built with the bench's probe of the load enable
       (``FBC_TB_MASK_PROBE``), which asserts that it changes only at
       ``clk`` edges; fault ``r23_mask_load_under_config_reset``

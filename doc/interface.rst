Saltpeter-FBC interface
=======================

Saltpeter-FBC (``fbc``) compresses 32x32-pixel tiles of RGBA half-float pixels
at a fixed 2:1 ratio. Each 4x4 block of a tile (16 pixels, 64 samples, 1024
bits) becomes one 512-bit code word in one of four modes. This page gives
everything that can be seen at the ports and registers: the port list, the
pixel and code-word layouts, the arithmetic that decides the mode, the
register map, the timing of the streams and what each reset does. The
reference model implements the arithmetic bit for bit.

Ports
-----

All ports are synchronous to ``clk`` except the register port (``cfg_clk``),
the two resets and the scan ports.

============== ==== ===== =====================================================
Port           Dir  Width Function
============== ==== ===== =====================================================
``clk``        in   1     core clock, 1066.67 MHz
``rst_n``      in   1     core reset, active low, asynchronous assertion
``pix_valid``  in   1     a pixel beat is offered
``pix_ready``  out  1     the block takes the beat offered in this cycle
``pix_data``   in   256   four pixels, see `Pixel beats`_
``out_valid``  out  1     a code-word beat is offered
``out_ready``  in   1     the receiver takes the beat offered in this cycle
``out_data``   out  128   one quarter of a code word, see `Code-word beats`_
``out_last``   out  1     high with the fourth beat of each code word
``cfg_clk``    in   1     register port clock, 200 MHz, asynchronous to ``clk``
``cfg_rst_n``  in   1     register port reset, active low
``cfg_req``    in   1     register request, four-phase handshake
``cfg_ack``    out  1     register acknowledge
``cfg_we``     in   1     1 for a write, 0 for a read
``cfg_addr``   in   4     register word address
``cfg_wdata``  in   32    write data
``cfg_rdata``  out  32    read data, valid while ``cfg_ack`` is high after a read
``scan_en``    in   1     scan shift enable, 0 in functional operation
``scan_in``    in   16    scan chain inputs
``scan_out``   out  16    scan chain outputs
============== ==== ===== =====================================================

A transfer on either stream takes place at a rising edge of ``clk`` at which
both valid and ready are high. ``pix_ready``, ``out_valid``, ``out_data`` and
``out_last`` come from registers, ``pix_ready`` and ``out_valid`` through a
gate that the core reset forces low (`Resets`_). ``out_ready`` selects what
the output registers load at the next edge, so a beat that is not taken
stays on the port, unchanged, until it is taken. ``out_valid`` never falls without a
transfer, except at a core reset.

Pixel beats
-----------

Pixels arrive in raster order within a tile, four per beat, eight beats per
row and 256 beats per tile, one tile after another with no gap and no
sideband. Beat ``b`` of a tile (counted from 0) carries row ``b div 8``,
columns ``4(b mod 8)`` to ``4(b mod 8) + 3``. In ``pix_data``, pixel ``p``
(0 to 3, leftmost first) occupies bits ``[64p+63:64p]`` and its channel ``c``
(R, G, B, A for ``c`` = 0 to 3) occupies bits ``[64p+16c+15:64p+16c]`` as an
IEEE 754 half-precision number.

The first beat after the end of a core reset is beat 0 of a tile.

Blocks and samples
------------------

A tile holds 8x8 blocks of 4x4 pixels. Block ``n`` (0 to 63) covers block
column ``n mod 8`` and block row ``n div 8``, and the blocks of a tile are
coded and sent in that order, tile after tile. Within a block, pixel ``p = 4y +
x`` sits at row ``y`` and column ``x`` (0 to 3), and sample ``i = 4p + c`` is
channel ``c`` of pixel ``p``. The 2x2 quad of pixel ``p`` is ``q = 2(y div 2) +
(x div 2)``.

Sample values
-------------

Every input sample ``h`` is first clamped: if its exponent field
``h[14:10]`` is 31 (an infinity or a NaN), it is replaced by the largest
finite value of its sign, ``{h[15], 15'h7BFF}``. All later steps see only
clamped samples. Of a clamped sample we use:

============================ ======================================================
Name                         Definition
============================ ======================================================
sign ``s``                   ``h[15]``
magnitude code ``a``         ``h[14:0]``, 0 to 31743
sign-ordered value ``v``     ``a`` if ``s`` = 0, ``-a`` if ``s`` = 1 (so -0 and +0 are both 0)
effective exponent ``e``     ``max(h[14:10], 1)``, 1 to 30
significand ``g``            ``h[9:0]`` if ``h[14:10]`` = 0, else ``1024 + h[9:0]``
============================ ======================================================

The sample's magnitude is ``g * 2^(e-25)``, and ``a = 1024(e-1) + g`` for
every finite half.

Two helper functions are used below. ``rne(x, k)`` divides the non-negative
integer ``x`` by ``2^k`` and rounds to the nearest integer, ties to even:
with ``t = x >> k`` and ``r = x mod 2^k``, the result is ``t + 1`` when
``k > 0`` and either ``r > 2^(k-1)``, or ``r = 2^(k-1)`` and ``t`` is odd,
and ``t`` otherwise. ``norm(g, e)`` turns a significand and exponent into a
magnitude code: while ``g < 1024`` and ``e > 1``, double ``g`` and decrement
``e``; the result is ``1024(e-1) + g``. It is exact for ``g < 2048``.

Range analysis
--------------

For each channel ``c`` over the block's 16 samples of that channel:

- ``E[c]``, the largest effective exponent;
- ``Q[c][q]``, the largest effective exponent within quad ``q``;
- ``L[c]`` and ``H[c]``, the smallest and largest sign-ordered value.

Modes
-----

Each mode codes every sample and reconstructs it. The reconstruction of a
sample has a sign and a magnitude code ``a'``, or a sign-ordered value ``v'``.

Mode 0, block exponent
  Each channel keeps ``E[c]``. A sample with exponent ``e`` keeps its sign
  ``s`` and ``m = min(63, rne(g, E[c] - e + 5))``. The reconstruction is
  ``a' = norm(32m, E[c])`` with sign ``s``.

Mode 1, quad exponents
  Each quad uses ``F = max(Q[c][q], E[c] - 3)`` and stores the offset
  ``d = E[c] - F`` (0 to 3). A sample keeps ``s`` and
  ``m = min(63, rne(g, F - e + 5))``, and ``a' = norm(32m, F)`` with sign ``s``.

Mode 2, base and shift
  Each channel keeps the base ``L[c]`` and a shift ``k[c] = max(0, n - 6)``,
  where ``n`` is the bit length of ``H[c] - L[c]`` (0 for 0). A sample keeps
  ``o = min(63, rne(v - L[c], k[c]))``, and ``v' = min(L[c] + o * 2^k[c], 31743)``.

Mode 3, rounded fallback
  A sample keeps ``s`` and ``u = min(61, rne(a, 9))``, and ``a' = 512u`` with
  sign ``s``. This is the half value rounded to one fraction bit, ties to
  even, saturated at the largest finite value that has one fraction bit.

Error and decision
------------------

The error of a mode is the sum over the 64 samples of ``|v - v'|``. In modes
0, 1 and 3 the reconstruction has the sample's own sign, so the term is
``|a - a'|``, and both magnitude codes lie between 0 and 31743. In mode 2 the
term is less than ``2^k[c]``, which is at most 1024. A term is therefore at
most 31743, so a sum fits in 21 bits.

The decision considers the modes whose bit is set in the applied mode mask
(bit 3 is always set) and picks the one with the smallest error. On equal
errors the lower mode wins.

Code words
----------

Every word carries its mode in bits ``[1:0]``, and bits above a mode's last
field are 0. A per-sample field of sample ``i`` sits at ``base + width * i``.
Signed fields are two's complement.

==== =========== ====== ==================================================
Mode Bits        Width  Field
==== =========== ====== ==================================================
0    [21:2]      5 x 4  ``E[c]`` at ``2 + 5c``
0    [469:22]    7 x 64 ``{s, m}`` of sample ``i`` at ``22 + 7i``
1    [21:2]      5 x 4  ``E[c]`` at ``2 + 5c``
1    [53:22]     2 x 16 ``d`` of channel ``c`` and quad ``q`` at ``22 + 2(4c + q)``
1    [501:54]    7 x 64 ``{s, m}`` of sample ``i`` at ``54 + 7i``
2    [81:2]      20 x 4 ``{k[c], L[c]}`` at ``2 + 20c``, with ``L[c]`` in the low 16 bits (signed) and ``k[c]`` in the upper 4
2    [465:82]    6 x 64 ``o`` of sample ``i`` at ``82 + 6i``
3    [449:2]     7 x 64 ``{s, u}`` of sample ``i`` at ``2 + 7i``
==== =========== ====== ==================================================

Within each ``{s, x}`` field the sign is the top bit.

Code-word beats
---------------

Each word leaves as four beats, lowest bits first: beat ``k`` carries word
bits ``[128k+127:128k]``, and ``out_last`` is high with beat 3. Words leave
in block order, and with ``out_ready`` high a word's four beats leave in
consecutive cycles. While ``out_valid`` is low, ``out_data`` and ``out_last``
hold the value of the last beat sent (all zero after a core reset).

Throughput and latency
----------------------

Each mode codes ``LANES`` samples in one cycle, so a block takes ``C = 64 /
LANES`` cycles. ``LANES`` is 8 in this block (it may be 8 or 16), so ``C`` is
8: with ``pix_valid`` and ``out_ready`` held high, the block codes one block
every 8.0 cycles, takes a tile's 256 pixel beats in 512 cycles and sends one
code-word beat in every other cycle on average.

The tile buffer has room for two tiles, and a tile's blocks are read from it
one at a time, every ``C`` cycles. Let ``T`` be the edge at which a tile's
last pixel beat is transferred. Its first block is read at edge ``T + 2``,
or ``C`` cycles after the previous tile's last block read if that is later.
A read waits while the output queue has no free slot for its word.

The latency from a block's read to its first beat is ``12 + C`` cycles (20)
while ``out_ready`` is high: for a block read at edge ``R``, ``out_valid``
rises just after edge ``R + 12 + C``, so the first beat can be taken at edge
``R + 13 + C``. With the receiver stalling, a word waits in the queue and the
latency grows by the stall.

``pix_ready`` is high whenever the tile buffer has room for the next beat and
the core is out of reset, and low otherwise. A set whose tile's last block is
read at edge ``R`` takes beats again from edge ``R``, and is written from the
cycle after.

Register map
------------

Each register is 32 bits at a word address on ``cfg_addr``. Reserved bits
read 0 and ignore writes. Addresses not listed read 0 and ignore writes.

======= ================== ====== ========== =========================================
Address Name               Access Reset      Function
======= ================== ====== ========== =========================================
0       ``MODE_MASK``      RW     0x0000000F bit ``m`` allows mode ``m``; bit 3 reads 1 and ignores writes
4       ``BLOCK_COUNT_0``  RO     0          blocks coded in mode 0, wrapping at 2^32
5       ``BLOCK_COUNT_1``  RO     0          blocks coded in mode 1
6       ``BLOCK_COUNT_2``  RO     0          blocks coded in mode 2
7       ``BLOCK_COUNT_3``  RO     0          blocks coded in mode 3
======= ================== ====== ========== =========================================

A block is counted in the cycle its mode is decided, whether or not its word
is later sent. The counters are reset by ``rst_n`` alone.

Register handshake
------------------

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
stable, and holds them until ``cfg_ack`` rises. The block raises ``cfg_ack``
when the access is done, with ``cfg_rdata`` valid for a read. The host then
lowers ``cfg_req``, and the block lowers ``cfg_ack`` at the first ``cfg_clk``
edge at which ``cfg_req`` is low. The host may raise ``cfg_req`` again in the
cycle after it sees ``cfg_ack`` low.

A write, and a read of ``MODE_MASK`` or of an unlisted address, completes in
the ``cfg_clk`` domain within 3 ``cfg_clk`` cycles. A read of a counter asks
the core for a snapshot of that counter and takes 3 ``cfg_clk`` cycles plus
the two crossings (at most 8 ``cfg_clk`` cycles while ``rst_n`` is high).
The value returned is one that the counter held at some edge of ``clk``
between the rise of ``cfg_req`` and the rise of ``cfg_ack``; which one is
free.

Mode mask
---------

The core keeps its own copy of the mask, the applied mask, and loads it from
``MODE_MASK`` at the first block read of each tile. A block is always coded
with the mask that its tile's first read loaded, so a tile never sees a
mixture of two masks. A write to ``MODE_MASK`` reaches the core as a whole
word. It applies to every tile whose first block is read at the eighth or a
later ``clk`` edge after ``cfg_ack`` rises for the write, and to no tile whose
first block is read before ``cfg_req`` rises. For a tile read in between,
either mask may apply.

Resets
------

``rst_n`` resets the core (everything on ``clk``), and ``cfg_rst_n`` the
register port. Both are asynchronous at the pins. Each is synchronized in its
own domain: assertion acts at once, and release takes effect two edges of
the domain's clock after the pin rises.

While ``rst_n`` is low, ``pix_ready`` and ``out_valid`` are low from the
moment the pin falls, with or without ``clk``. While ``cfg_rst_n`` is low,
``cfg_ack`` is low in the same way. No port accepts a transfer while the
logic behind it is in reset. After ``rst_n`` rises, ``pix_ready`` rises just
after the fourth edge of ``clk``.

A core reset alone drops every tile not yet read completely, every block in
flight and every word not yet sent completely, and clears the counters. The producer and the
receiver restart at a tile boundary and at a word boundary. ``MODE_MASK``
keeps its value, and the port sends it to the core again when the core
leaves reset, so the first tile after a core reset uses the mask that the
register reads. A counter read that is waiting when ``rst_n`` falls, or is
raised while it is low, completes within 10 ``cfg_clk`` cycles after ``rst_n``
rises and returns the count at that time. A counter read whose acknowledge is
already on its way is not disturbed, because the snapshot register is not
reset.

A register-port reset alone sets ``MODE_MASK`` to its reset value and ends
any access. The host lowers ``cfg_req`` during the reset. The core keeps
coding with its applied mask while ``cfg_rst_n`` is low, and takes the reset
value of ``MODE_MASK`` for every tile whose first block is read at the eighth
or a later ``clk`` edge after the fourth ``cfg_clk`` edge at which
``cfg_rst_n`` is high.

Both resets together clear everything to the values above.

=============== ======================================================== ============================
Reset           Minimum low time                                         Covers
=============== ======================================================== ============================
``rst_n``       32 ``clk`` cycles (30 ns) and 4 ``cfg_clk`` edges        synchronizer, reset pipeline,
                                                                         clock gates, a counter
                                                                         snapshot on its way
``cfg_rst_n``   4 ``cfg_clk`` cycles (20 ns) and 8 ``clk`` edges         synchronizers in both
                                                                         domains, the mask toggle
=============== ======================================================== ============================

Both clocks must run during a reset of the minimum length. A reset may start
and end in any cycle. In the first cycle after a reset ends, a transfer
offered on any port is simply not accepted until the port's ready or
acknowledge says so.

Outside a reset, ``cfg_clk`` may stop while no register access is under way,
and ``clk`` while every tile taken has been sent. The block carries on when
the clock runs again. After a core reset, ``cfg_clk`` must keep running until
its sixth edge at which ``rst_n`` is high, because the port sends the mask to
the core again by that edge.

Where requests meet
-------------------

========================================== =============================================
Requests                                   Outcome
========================================== =============================================
mask write and a tile's first block read   the tile uses the old or the new mask whole, as `Mode mask`_ says
counter read and a block decided           the count read includes the block or not; order free
read and write of one tile-buffer set      cannot meet, as `Throughput and latency`_ says
core reset and a pixel beat                the beat is dropped if ``rst_n`` is low at its edge
core reset and a code-word beat            the beat counts as sent only if ``rst_n`` is high at its edge; the rest of the word is dropped
register reset and a register access       the access is dropped; the host lowers ``cfg_req`` and restarts it after the reset.
                                           A ``MODE_MASK`` write whose ``cfg_ack`` the host has not sampled high when
                                           ``cfg_rst_n`` falls may be lost, and the core keeps the old or the new mask,
                                           whole; one whose ``cfg_ack`` it has sampled applies as `Mode mask`_ says,
                                           until the reset value replaces it as `Resets`_ says
core reset and a counter read              the read waits for the core, or completes undisturbed, as `Resets`_ says
========================================== =============================================

Scan
----

In functional operation ``scan_en`` is 0 and ``scan_in`` is ignored;
``scan_out`` is 0 in the RTL and becomes the 16 chain outputs in the
netlist. In shift mode both clocks come from the tester at 100 MHz, the
resets are held high and ``scan_en`` is 1.

Hand-off views of the fourth block
==================================

The views of the fourth routed block (timing ECO of commit bd5dd86), built
from its final database with ``make views`` at 2 threads: the abstract and
the ``func`` constraints in one session (83 s, 3.3 GB), the ``shift``
constraints in another (66 s), and one session for the model at each corner
(about 55 s and 1.4 GB each). A second build gave the same files.

The model as OpenSTA writes it
------------------------------

The first trial took OpenSTA's model as ``write_timing_model`` gives it,
with the block's derates applied at the top to its delay arcs. Against the
flat block in the top of two instances it was off by tens of picoseconds.
The writer times the block with its clocks alone: the setup and hold times
at the inputs carry no derate, and each output has one delay, that of its
latest path, so hold at an output is timed on the longest path.

OpenSTA gives no way to hand its model writer the derates, so the views step
annotates the block's own delays (SDF written on the routed parasitics,
derated as the functional constraints derate them, read back) before the
writer runs. Three details had to be found on the way:

- A model written after a timing update on the parasitics keeps the ports'
  loads: every input pin 5 fF too large, the clock latency 13 ps and each
  clock-to-output delay about 40 ps too long. The model is now written
  with the inputs' loads removed and the delays annotated again.
- The SDF's delay on the net from an input holds the neighbor's driver with
  the net's resistance, while the top times that driver into the pin's
  capacitance as one lump. With that net's delay taken from an ideal source
  instead, ``pix_valid`` (30 ps of wire to its first buffer) came out 9.7 ps
  off for hold at SS. The net now keeps its delay less the top's lumped
  driver delay.
- Setup and hold times annotated from the SDF came out up to 3.4 ps off the
  block's at the register port's inputs, since the SDF's
  conditional checks are read differently; the checks are now left to the
  Liberty tables.

Each output's late and early delays are set to the block's latest and
earliest arrival under the constraints' 5 fF, in the two views.

Worst disagreement by port group, slack through the model less the block's,
in ps:

============ ============ ============ ========== ========= ========== =========
Port group   Trial, SS    Trial, SS    Final, SS  Final, SS Final, FF  Final, FF
             setup        hold         setup      hold      setup      hold
============ ============ ============ ========== ========= ========== =========
cfg_ack      -13.9        +46.9        -0.01      +0.00     +0.00      +0.01
cfg_addr     +34.1        -8.2         +0.01      +1.42     +0.00      +0.52
cfg_rdata    -13.9        +23.8        -0.01      +0.01     -0.01      +0.01
cfg_req      +23.5        -5.5         +0.01      +0.00     +0.00      -0.01
cfg_wdata    +24.6        -7.0         +0.00      +0.00     +0.01      -0.01
cfg_we       +25.8        -4.2         +0.01      +0.00     +0.01      +0.00
out_data     +8.1         +23.3        -0.01      -0.01     +0.01      -0.01
out_last     -0.1         +19.7        +0.00      +0.00     +0.00      -0.01
out_ready    +34.0        +15.9        +0.19      +1.06     +0.25      +1.17
out_valid    -1.8         +78.9        +0.00      -0.01     +0.00      -0.01
pix_data     +24.6        +38.5        +0.01      +0.01     -0.01      +0.01
pix_ready    -0.2         +37.8        +0.00      -0.01     +0.00      +0.00
pix_valid    -22.4        +53.9        +0.00      +0.00     +0.00      +0.00
scan_in      +27.6        +35.1        +0.04      +0.01     -0.01      +0.01
scan_out     +22.2        +22.2        +0.00      -0.01     +0.01      -0.01
============ ============ ============ ========== ========= ========== =========

Insertion delay through the model, against the routed block, in ps:

===== ====== ============== ============== ================ ================
Clock Corner Latest, model  Latest, block  Earliest, model  Earliest, block
===== ====== ============== ============== ================ ================
clk   SS     341.3          341.2          237.9            237.9
clk   FF     241.0          241.0          169.5            169.6
===== ====== ============== ============== ================ ================

``rst_n``, ``cfg_rst_n`` and ``scan_in[0]``, ``[4]`` and ``[8]`` end their
worst path under a bound that ignores clock latency; the model has those
paths, and their figures are not compared.

Constraints
-----------

The constraints written before carried ``set_input_transition 0`` on every
input, left from the model's session, over the neighbors' driving cell, and
a date in their header. Their reference registers were chosen before the
parasitics were read, unlike sign-off's: read that way on the flat block,
``scan_in[1]`` shows a hold slack of -2.1 ps at SS in ``func`` where
sign-off finds +7.2 ps. The constraints are now written from their own
session with the parasitics of all three corners read first.

Checks
------

======== =================================================== ============================================
Check    Result on the fourth block                          Failing input
======== =================================================== ============================================
names    0 collisions among 119,590 names                    2 collisions in ``names_bad.v``
abstract die 140.40 x 276.48 um, 499 ports, M1 to M9 covered ``pix_valid`` 2.16 um north: 1 port mismatch
models   920 slacks a side at SS and FF within 2 ps          setup arc of ``pix_valid`` dropped: no path
======== =================================================== ============================================

Not run: a full ``signoff run`` with the ``rebuilt`` entries (``--only
rebuilt`` passes, 9 of 9 views equal), and ``make check-fails`` as a whole;
the three new ``-fails`` targets were run alone.

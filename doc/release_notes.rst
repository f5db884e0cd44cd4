Saltpeter-FBC release 1.0
=========================

Release 1.0 is the ``fbc`` hard block: the fixed-ratio 2:1 HDR frame-buffer
compressor, one flat ASAP7 block at 1066.67 MHz with eight
``fakeram7_64x256`` SRAMs and a 200 MHz register port, signed off in ``func``
and ``shift`` at SS, TT and FF. The block was built from an empty build
folder by ``make signoff`` and signed off with the release bars at commit
ca4a500 (run record Release 1.0 rebuild and sign-off).

Contents
--------

=============================== ================================================================
Part                            Where
=============================== ================================================================
RTL, frozen at commit 31429ec   rtl/, design.json
testbenches and reference model tb/, tests/checks/, model/, tests/cases/
flow and constraints            flow/, constraints/, Makefile
hand-off views                  views/: abstract LEF, constraints of ``func`` and ``shift``, and
                                a late and an early Liberty model at SS, TT and FF, committed as
                                generated files; netlist, DEF, GDS and SPEF are rebuilt by
                                ``make handoff`` into build/fbc/handoff/
sign-off configuration          signoff/: the locked limits, the design's checks, twelve faults
                                taken from the design review, and the views that sign-off
                                rebuilds and compares
project checks                  scripts/, ``make check-targets`` and ``make check-fails``
documents                       doc/: the plan, the interface specification, the design review
                                and the hand-off notes
=============================== ================================================================

Figures
-------

All from the release run unless the row says otherwise.

================================= ========================= =====================================
Figure                            Value                     Run
================================= ========================= =====================================
setup, ``func`` at SS             +11.0 ps                  sign-off
hold, worst of SS, TT, FF         +0.6 ps at FF             sign-off
throughput, latency               8.0 cycles a block, 20    sign-off goals, workload run
                                  cycles read to first beat
insertion delay, skew of ``clk``  341.3 ps, 64.6 ps routed; ``make check-clock-tree``
at SS                             344.2 ps, 62.8 ps on the
                                  clock-tree database
static IR drop                    1.35% VDD, 1.32% VSS      sign-off
power at TT, workload run         91.1 mW (64.1 mW SRAMs)   sign-off
idle, quarter load                10.9%; 33.0% at one beat  ``make check-power``
                                  in eight, 55.1% at one
                                  input beat in four
gated flops, SLVT share           97.97%, 3.45%             ``make check-gating``, ``check-slvt``
utilization at the start          54.17%                    ``make check-utilization``
die                               140.40 x 276.48 um        sign-off
DRC, LVS                          0 markers beyond a stock  sign-off
                                  block's, clean
faults                            12 of 12 caught           sign-off faults
================================= ========================= =====================================

Open items
----------

============================= ===================== ==================================================
Item                          Figure                Reason
============================= ===================== ==================================================
quarter load at one input     55.1% against 40%     at 8 lanes one input beat in four is half of full
beat in four                                        load; the run at a quarter of full load gives
                                                    33.0% (signoff/pending)
surviving mutant              19 of 20 caught       the register port's resend flag reset to 1
                                                    re-announces a mask that the core already holds,
                                                    which no port or register shows
============================= ===================== ==================================================

Known limits
------------

- The SRAM has a typical timing and power view only, derated by 10%, and no
  layout; its real views must replace the abstract before tape-out, and
  timing, power and IR drop must then be checked again (hand-off notes,
  section SRAM model).
- No capture mode is constrained. A capture with both clocks pulsed
  together sees about 200 ps of skew between the trees on the functional
  crossings; the hand-off notes give the capture protocol.
- Neither mode times ``scan_en`` changes; the hand-off notes give the
  measured window.
- The kit has one set of extraction rules, so one SPEF serves every corner,
  and its LEFs carry no antenna rules, so sign-off's antenna check has
  nothing to judge.
- The timing models must be read with ``-max`` (late view) and ``-min``
  (early view).

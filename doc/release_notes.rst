Saltpeter-FBC release notes
===========================

Both releases are the ``fbc`` hard block: the fixed-ratio 2:1 HDR
frame-buffer compressor, one flat ASAP7 block at 1066.67 MHz with eight
``fakeram7_64x256`` SRAMs and a 200 MHz register port, signed off in
``func`` and ``shift`` at SS, TT and FF.

Release 1.1
-----------

Release 1.1 was built from an empty build folder at commit 3918111, and
passed sign-off with ``--record`` at commit 7593876 (run record Route
a058b8f). Built again from an empty build folder at commit 19c2a7c, with
the same figures, it passed sign-off with the release bars at that commit.
It differs from release 1.0 in
these parts:

=============================== ================================================================
Change                          Where
=============================== ================================================================
each reset reaches the          RTL of commit da00513, design review R23: the core's mask load,
registers that it leaves in     the register port's toggle and resend flag, and its two clock
place only through a            gates take a synchronized copy of the reset, so that a
synchronizer                    register-port reset inside the setup window of the mask flops
                                can no longer load part of an announced mask
a register-port reset swept     ``+test=mask_reset`` in tb/fbc_tb.sv, and the thirteenth fault,
across a mask write             ``r23_mask_load_under_config_reset``, which it catches when built
                                with the probe of the mask's load enable
scan chains by clock branch     flow/scan.tcl: 110 of 11,970 scan hops between branches, against
                                7,507 of 11,964 in release 1.0
layout flow                     the ``out_ready`` paths repaired with 20 ps of setup to spare,
                                slew and capacitance with 20% at global route, and an ECO that
                                repairs by threshold voltage before it places a cell (1 slew
                                swap and 15 hold swaps here, no cell placed, no wire removed)
=============================== ================================================================

The RTL, frozen at commit da00513, is in rtl/ and design.json; the hand-off
views in views/; the sign-off configuration, with thirteen faults, in
signoff/; the project checks in scripts/.

All figures are from the sign-off runs unless the row says otherwise.

================================= ========================= =====================================
Figure                            Value                     Run
================================= ========================= =====================================
setup, ``func`` at SS             +38.4 ps                  sign-off
hold, worst of SS, TT, FF         +1.3 ps at FF             sign-off
throughput, latency               8.0 cycles a block, 20    sign-off goals, workload run
                                  cycles read to first beat
insertion delay, skew of ``clk``  327.0 ps, 64.5 ps routed; ``make check-clock-tree``
at SS                             335.1 ps, 66.0 ps on the
                                  clock-tree database
static IR drop                    1.35% VDD, 1.30% VSS      sign-off
power at TT, workload run         90.5 mW (64.1 mW SRAMs)   sign-off
idle, quarter load                11.1%; 33.2% at one beat  ``make check-power``
                                  in eight, 55.1% at one
                                  input beat in four
gated flops, SLVT share           97.92%, 3.76%             ``make check-gating``, ``check-slvt``
utilization at the start          54.26%                    ``make check-utilization``
placed cells                      50,765, 1,864 of them     sign-off, ``make report-cells``
                                  hold buffers
die                               140.40 x 276.48 um        sign-off
DRC, LVS                          0 markers beyond a stock  sign-off
                                  block's, clean
faults                            13 of 13 caught           sign-off faults
mutants                           29 of 30, control 19 of   sign-off mutants, ``--record``
                                  20, with every bench;
                                  28 of 30, control 17 of   sign-off mutants, ``--release``
                                  20, by the design's own
                                  bench alone
================================= ========================= =====================================

Open items
~~~~~~~~~~

============================= ===================== ==================================================
Item                          Figure                Reason
============================= ===================== ==================================================
quarter load at one input     55.1% against 40%     at 8 lanes one input beat in four is half of full
beat in four                                        load; the run at a quarter of full load gives
                                                    33.2% (signoff/pending)
surviving mutants             29 of 30, control 19  the register port's resend flag reset to 1
                              of 20 caught          re-announces a mask that the core already holds,
                                                    which no port or register shows; the register-port
                                                    reset's ``clk`` synchronizer with the second
                                                    flop's asynchronous set tied off asserts one
                                                    ``clk`` edge late, which no test shows at the
                                                    ports; by the design's own bench alone three
                                                    more control mutants survive, each holding a
                                                    clock gate's enable high
``mask_reset`` outside the    --                    sign-off's bench allows twelve runs and
bench                                               design.json holds twelve, so the test runs only
                                                    as the check of fault r23
============================= ===================== ==================================================

Release 1.0
-----------

Release 1.0 was built from an empty build folder by ``make signoff`` and
signed off with the release bars at commit ca4a500, from the RTL of commit
31429ec (run record Release 1.0 rebuild and sign-off): setup +11.0 ps at SS,
hold +0.6 ps at FF, IR drop 1.35% VDD and 1.32% VSS, 91.1 mW at TT, 58,604
placed cells, 12 of 12 faults caught. Its open items were the quarter load
at one input beat in four (55.1%) and the resend-flag mutant. Its RTL has
the register-port reset fault that release 1.1 mends (design review R23).

Known limits
------------

- The SRAM has a typical timing and power view only, derated by 10%, and no
  layout; its real views must replace the abstract before tape-out, and
  timing, power and IR drop must then be checked again (hand-off notes,
  section SRAM model).
- No capture mode is constrained. A capture with both clocks pulsed
  together sees about 170 ps of skew between the trees on the functional
  crossings; the hand-off notes give the capture protocol.
- Neither mode times ``scan_en`` changes; the hand-off notes give the
  measured window.
- The kit has one set of extraction rules, so one SPEF serves every corner,
  and its LEFs carry no antenna rules, so sign-off's antenna check has
  nothing to judge.
- The timing models must be read with ``-max`` (late view) and ``-min``
  (early view).

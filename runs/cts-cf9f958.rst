Clock tree with the padding below the gates (commit cf9f958)
============================================================

The flow's clock-tree stage at commit cf9f958, on the placement of the
floorplan of commit 86af839 (SRAMs of a column 0.96 um apart). The skew
padding, which had stood above the clock gates and ran while the block was
idle, now sits between each gate and its own buffers or registers, in
``BUFx4f`` SLVT buffers with a ``BUFx12f`` last where a chain drives more than
eight registers. Only the padding of ungated registers and of the SRAMs runs
all the time. The "before" column is the stage of commit 86af839 on the same
placement. Power is at TT with placement parasitics, from the project's
power check (``make check-power CHECK_STAGE=cts``); the other figures are the
stage log's and the project's clock-tree check's.

==================================== ============== ==============
Figure                               86af839        cf9f958
==================================== ============== ==============
idle power, share of full load       19.6% (5.70 mW) 10.0% (2.62 mW)
quarter load, share of full load     39.5% (11.50 mW) 32.3% (8.44 mW)
full-load standard-cell power        29.11 mW       26.13 mW
pad buffers above gates              393 BUFx12f    0
pad buffers below gates              55 BUFx12f     360 BUFx4f
pad buffers, ungated registers       --             147 BUFx4f, 7 BUFx12f
insertion delay, clk SS (ps)         348.1          345.2
skew with SRAM pins, SS (ps)         62.8           66.1
skew over registers, SS (ps)         28.9           25.3
setup WNS, SS and FF (ps)            +26.2          +12.9
hold WNS, SS and FF (ps)             +0.4           +1.7
worst clock-pin slew, SS (ps)        32.9           32.5
==================================== ============== ==============

Moving delay below a gate brings the gate's own clock earlier, so its enable
has less time: the counter snapshot gate's clock moved from 264 to 209 ps
and its enable slack from 146.8 to 109.5 ps. The worst gate enable, the
pixel register's, keeps 58.1 ps. Setup repair treats these as any other
path. The worst setup path of the stage is now out_ready to an output
register.

What still runs while idle (TT, placement parasitics): the ungated trunk,
upper tree and SRAM taps 0.74 mW, the ungated padding 0.56 mW, hold
buffers 0.39 mW and flops 0.37 mW, mostly leakage, and the SRAM clock
buffers 0.19 mW; the padding below the gates 0.01 mW.

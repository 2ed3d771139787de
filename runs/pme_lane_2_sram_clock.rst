Lane run 2: SRAM clocks on the register tree
============================================

This run brought in the clock tree and repair settings: both corners with the SRAM views in
each, LVT and SLVT, a hold margin of 10 ps, clock wires estimated on M5, timing repaired after
the tree with the constraints read again, and the SRAM clock pins taken off the clock net before
the tree is built. You can repeat it with the Makefile's flow command line and a scratch
WORK_HOME.

In the first try the post-tree hook connected each SRAM clock pin to the nearest ungated leaf
net. Nearly all registers sit behind clock gates, so the nearest ungated leaf drivers were 18
to 72 um from the macros, and four pins shared one leaf. The macros were clocked far too late::

    472.81 source latency u_transpose.g_bank[0].u_regfile.u_macro/rclk ^
   -204.52 target latency u_transpose.g_pad[1].data[107]$_DFF_P_/CLK ^
    284.65 setup skew

Every SRAM input then needed hold buffers, and repair added 5,421 of them after the tree and
2,709 more after global routing.

The hook now places a buffer of the leaf buffers' kind beside each macro's clock pins, fed
from the net that feeds the nearest ungated leaf buffer, so that the macro is clocked at the
same level as the registers. The worst pair in the skew report is then a clock gate against its
own registers (159 ps, the gating check), and the SRAMs no longer appear in it.

============================== ============ ============
figure at global route         leaf net     own buffer
============================== ============ ============
worst setup slack (ps)         26.2         30.6
worst hold slack (ps)          10.0         10.0
hold buffers                   8,130        4,941
overflow (tracks)              3            5
cells and macros (um2)         9,767        9,499
============================== ============ ============

Most of the remaining hold buffers sit on the scan paths (SI pins), which the flow repairs
because scan_en is left free in its constraints. The overflow was left for the next run.

Top run 1: clock tree on the routed lane
========================================

This run brought in the top's clock and repair settings: both corners with the store and
lane views in each, LVT and SLVT, a hold margin of 10 ps, clock wires estimated on M5, a skew
bound of 50 ps for the tree builder, and timing repaired after the tree with the constraints
read again. The lane views are those of the routed lane, whose Liberty gives an internal clock
latency of 173 to 298 ps at SS. You can repeat it with the Makefile's flow command line and a
scratch WORK_HOME.

The first repair after the tree stopped early, because its worst path could not be closed::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: apb_slverr (output port clocked by pclk)
    -4599.70   slack (VIOLATED)

The flow times ``scan_en`` and ``test_mode`` from the clock edge, so the scan enable's tree
into the gated scan outputs (-985 ps) and ``test_mode`` into the APB outputs against the
crossing bound were both setup paths. A tester changes these inputs only between shift and
capture, so the post-tree hook now leaves their setup paths out and keeps their hold.

The store macros were first hung on the leaf level of the register tree. Their inputs then
needed about 50 ps of hold each, and repair added 4,097 hold buffers after the tree. Fed from
two levels above the nearest leaf, the macros are clocked about 40 ps ahead of their
registers, with over 300 ps of setup slack left on both sides of the macros.

Timed flat with the lane netlist, the lane registers sat about 20 ps ahead of the top's own,
so the flat mean arrival lay before the top's input registers and port hold at FF read short
(``field_ready`` into ``u_assembler.out_valid``). A buffer in front of each lane clock pin
moved the lane pins from 115 to 155 ps to 135 to 176 ps at SS.

=============================== ============= ============= =============
figure                          store on leaf two levels up lane buffers
=============================== ============= ============= =============
hold buffers after the tree     4,097         3,639         2,817
top registers at SS (ps)        376 to 408    319 to 378    312 to 368
store clock pins at SS (ps)     364 to 424    294 to 349    289 to 336
flat hold at FF (ps)            not run       -4.0          -0.9
flat skew at SS (ps)            not run       70.0          64.7
=============================== ============= ============= =============

The tree builder also uses inverters (``CKINVDC``), so the hook now follows each net's phase
when it walks up the tree and places a buffer, never an inverter, in front of a macro.

The buffers halved the flat hold miss but did not clear it: seven input paths (``field_ready``
into the sequencer, ``spec_data`` into the store's write data) still miss by up to 0.9 ps in
functional mode and 4.1 ps in shift mode at FF. Sign-off, which counts the port delays from
the top's own registers, passes them.

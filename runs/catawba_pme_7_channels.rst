Top run 7: channel plan and the 112,900 um2 die
===============================================

The top was rebuilt on the 148.608 um lane. With four narrower lanes the die came to
720.576 x 153.408 um, and global routing was read after each change: the congestion reports
of every repair step, and the nets that cross a cut through each channel, traced back
through repeaters to the pins they join. All runs used ``THREADS=8``; runs t1 to t3 were on the
RTL of ``dc4e656``, t4 to t6 on ``8a081ed``.

Channel use
-----------

The outer lanes' buses can cross the inner lanes only in the north and south channels, since
the top's only layer above the lanes (M7) runs north-south. In run t1 the north channel
beside lane 1 carried 318 nets and the south one 109::

   ('N', 205.0) 318 [('u_lane0.lo_data', 128), ('u_lane0.li_data', 60), ('PIN.apb_rdata', 27), ...
   ('S', 205.0) 109 [('u_lane0.li_data', 68), ('PIN.scan_out', 16), ...

Half of lane 0's inbound bus took the north channel. Its pins spread over the southern half of
the lane's edge, and the crossbar registers that drive it stand in the middle of the central
region, 62 to 111 um up, so a pin high in that half was as near the north channel as the south
one. The APB bus, whose pins were at the north end of the west edge, added 41 nets to the north.

The inbound pins now take the southern quarter of the lane's edge and the outbound pins the
northern quarter, and the APB pins moved to the south end of the west edge, scan to the north
end (run t3)::

   ('N', 205.0) 220 [('u_lane0.lo_data', 128), ('PIN.scan_out', 15), ('u_lane0.lo_tag', 13), ...
   ('S', 205.0) 205 [('u_lane0.li_data', 128), ('PIN.apb_rdata', 21), ('PIN.apb_wdata', 14), ...

Central region
--------------

What was left over capacity then stood in the central region: edges over the store macros,
where M6 is the only free horizontal layer, and the 24.5 um logic column between store macros
1 and 2, through which the four lanes' buses reach the crossbar and the assembler. The
region grew by seven site-and-track periods to 96.768 um, which the die goal leaves room for,
and global routing takes no M6 reserve, as in the lane.

===== ============================================= ========== ============================ =========
run   change                                        die (um)   overflow, first / repaired    setup
===== ============================================= ========== ============================ =========
t1    lane at 148.608 um, buses on halves           720.576    2 edges / 1                  +46.7 ps
t3    buses on quarters, APB south, scan north      720.576    9 edges / not read            +12.5 ps
t4    RTL of 8a081ed                                720.576    0 / 0                        +56.7 ps
t5    lane with M6 reserve 0                        720.576    1 edge / 1, central region   +64.0 ps
t6    central region 96.768 um, M6 reserve 0        732.672    0 / 0, tightest 114%         +71.1 ps
===== ============================================= ========== ============================ =========

Setup is the router's final report after detailed routing, which ended with no violations in
every run. Run t6 was kept: 732.672 x 153.408 um, 112,397.7 um2 against the goal of 112,900.
Its channels hold 220 and 205 nets beside lane 1, and about 150 and 200 beside lane 2.

Cells
-----

The top holds 32,704 placed cells, 10,434 of them repair repeaters. After global routing,
repair found 5,313 nets that enter or cross a lane and need sharper edges, and put 5,772
buffers into 5,322 nets (the design-repair report of the global-route step). These buffer nets that no slew limit binds, so they are left in as a cost of the floorplan,
and counted in the specification's planned size. Hold buffers fell from 5,264 to 2,536 with
the chains ordered by clock net.

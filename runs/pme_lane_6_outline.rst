Lane run 6: chains by clock net and the 50% outline
===================================================

Two changes took the lane from its first outline (160.704 x 129.6 um, 46.3% to 47.1%
utilization) to 148.608 x 129.6 um at 50%. Every run below was made with
``THREADS=8`` (experiments at ``NUM_CORES=4``) and judged at global route or after detailed
routing by the router's own reports. The chain change was made at commit ``4a9eff8`` on the
RTL of ``dc4e656``; the outline runs from ``1c3bc19`` on, and the last two rows on the RTL of
``8a081ed``.

Scan chains by clock net
------------------------

The placed-cell breakdown of the first layout showed 3,239 of the lane's 4,827 hold buffers
on scan inputs alone. Of the scan hops between flops on two different clock gates, 83% needed
hold buffers, against 2% of the hops within one gate, because the tree builder balances gated
branches only coarsely and a Q-to-SI hop has no logic to absorb that skew. The stitch script
now groups the flops of each domain by the clock net that they hang on, orders the groups in
serpentine columns by their centres and each group in the same way inside.

================================== ============ ============== ===============
layout (old outline, routed)       hold buffers scan-SI holds  setup (ps)
================================== ============ ============== ===============
stitched by location               4,827        3,239          +38.5
stitched by clock net, then place  2,782        not counted    +28.5
================================== ============ ============== ===============

On the final layout 6,119 of 6,229 hops stay on one clock net and 110 hold buffers serve scan
inputs alone. The change was kept.

Outline
-------

The first layout left the region north of field macro 0 nearly empty, because the logic
stands east of the macros and timing-driven placement keeps it there. The width came down by
12.096 um, and three macro plans were judged at global route on the same netlist.

===== ============================================ ========= ========== ============ ========
run   transpose macros                             setup     hold bufs  overflow     tightest
===== ============================================ ========= ========== ============ ========
v0    above field macros 1 and 2 (as before)       +17.1 ps  2,272      0            119%
v1    above field macros 0 and 1                   +43.6 ps  1,865      0            119%
v2    both above field macro 0 and its channel     +36.3 ps  2,266      1 edge       118%
===== ============================================ ========= ========== ============ ========

Plan v1 was kept. It fills the empty region with a macro and leaves the region above field
macro 2 to the logic beside it. Routed, it read 50.0% utilization, setup +48.0 ps, no
router violations.

Routing margin
--------------

On the RTL of ``8a081ed`` the same plan left one edge one track over after repair, at the pin
face of field macro 2 (M6 at the platform's reserve cut to 5%). Over the field macros M6 is
the only free horizontal layer, and every row of wires from field macros 0 and 1 crosses
macro 2 on it and drops to the logic at macro 2's pin face.

===== =========================================== ============ ========================
run   change                                      setup (grt)  overflow after repair
===== =========================================== ============ ========================
v4    M6 reserve 5%                               not kept     1 edge (70.7, 73.0 um)
e1    4 um soft blockage at macro 2's pin face    +45.5 ps     1 edge, in channel 1
f1    e1 with 12 um channels                      +40.3 ps     1 edge
e2    M6 reserve 0                                +45.7 ps     0
f2    e1 with M6 reserve 0                        +45.6 ps     0, tightest 118%
===== =========================================== ============ ========================

Plan f2 was kept: the soft blockage moves the hot spot off the macro's pin face, and M6 is
routed without a reserve. The reserve stands for tracks lost to pin access, and over a macro no
cell pin lies below M6. The other layers keep the platform's reserve (25% to 29%), which leaves
the lane's layers at 12% to 27% use. Detailed routing then ends with no violations.

============================ ============ ============
figure                       first layout final
============================ ============ ============
outline                      160.704 um   148.608 um
die area                     20,827 um2   19,259.6 um2
utilization, routed          47.1%        50.1%
placed cells                 28,590       26,528
hold buffers                 4,829        3,027
setup, router's report       +38.5 ps     +47.9 ps
global-route overflow        0 (M6 5%)    0 (M6 0)
router violations            0            0
============================ ============ ============

The final column is the build of commit ``a1ca636`` (figures by the router's final report and
``make cells``); its sign-off figures are in the final sign-off record.

Spare cells run 1: the first bases with spare cells
===================================================

This run puts the spare clusters of release 1.4 into both base levels and
applies ECO 1 again on the new base top. It decided the stage's form and
showed that the new bases do not yet fit the engine goal. The builds are work
copies of main; each rebuilt the lane, the base top and ECO 1 from the
committed RTL with ``make views-top`` and ``make eco1``, on 4 to 8 threads.
Sign-off ran on the taken build (s3) only.

========= ========= ===========================================================================
run       commit    change
========= ========= ===========================================================================
s1        abde00f   ten clusters a lane and 44 at the top, placed after the first placement and
                    moved whole after the second
s1a       (trial)   as s1, with the clusters left where the first placement put them
s2        (trial)   as s1, with each spare flop moved in its chain; the move also took the
                    functional loads of the register before it, which broke the logic of 10
                    lane registers and 48 at the top (fixed in s3)
s3        d511718   as s2, moving only the scan load
s3d       (trial)   as s3, with the spare flops' clock pins left open, to see what the tree costs
s4        6288c94   as s3, with the SRAM clocks aligned to register leaves only; layouts equal s3's
s5        faea673   as s4, with the crosstalk repair after routing held to the steps that change a
                    few cells (taken)
========= ========= ===========================================================================

Placement of the clusters
-------------------------

The first global placement has no pins yet, and the registers move once the
second placement draws them to their pins: at the top the APB register file's
medoid moved from (384, 148) to about (330, 30) um. Clusters placed on the
first placement would stand far from the registers they serve, so the stage
runs again after the second placement and moves each cluster whole to the
centre found there. In s1 the chains were then left as the first placement
stitched them, and spare flops kept scan hops to their old neighbours of up
to 223 um in the lane (``spare_01_flop_clk`` from ``spare_02_flop_clk``).
From s3 each spare flop leaves its chain and enters after the nearest free
register on the same clock net: 31.8 um from it on average in the lane and
7.5 um at the top.

The report of the stage on s3 (``reports/.../spare_cells.rpt``)::

   pme_lane     10 clusters, 110 spare cells
                registers to the nearest cluster: mean 16.1 um, worst 32.4 um
   catawba_pme  44 clusters, 488 spare cells
                registers to the nearest cluster: mean 6.9 um, worst 182.8 um,
                worst 17.8 um outside the kept-out areas
                u_core_config, clk flops nearest its medoid: spare_02_flop_clk 2.0 um,
                  spare_00_flop_clk 2.1 um
                u_core_config, pclk flops nearest its medoid: spare_02_flop_pclk 0.8 um
                u_apb_regs, pclk flops nearest its medoid: spare_00_flop_pclk 23.9 um

The 54 registers with the worst distances stand under the soft blockages of
the top's channels and gaps, where no cluster may stand. The APB register
file's medoid lies in the 6 um channel between two store macros, where a
cluster of 6 um does not fit, so its nearest ``pclk`` flop is 23.9 um away.
ECO 2 needs two ``clk`` flops beside ``u_core_config`` and one ``pclk`` flop
beside ``u_apb_regs``, and these are there.

Cell counts
-----------

Placed cells of the routed lane by class (``scripts/cell_breakdown.tcl``):

==================== ====== ====== ====== ====== ======
class                1.3    s1     s1a    s3     s3d
==================== ====== ====== ====== ====== ======
netlist logic        14,668 15,116 14,641 14,690 15,117
logic rebuilt        276    0      292    251    0
hold, scan inputs    141    179    188    177    166
hold, SRAM inputs    65     56     25     152    82
hold, functional     567    554    884    505    710
repeaters            726    752    748    740    747
clock tree           355    377    443    485    431
spare cells          0      110    110    110    110
placed cells         23,442 23,788 23,975 23,754 24,007
==================== ====== ====== ====== ====== ======

The classes that do not change (scan flops 6,229, clock gates 57, port
buffers 350, scan-out gates 8) are left out. Beyond the 110 spare cells the
lane grew by 236 (s1), 423 (s1a), 202 (s3) and 455 (s3d) cells. The growth
moves between runs that differ only in where ten clusters stand or whether
the spare flops are clocked, so it is not the spares' own cost. It lies in
three places:

* The repair after the tree rebuilds about 250 cones of logic when that
  gains, which saves 170 cells. Release 1.3's run kept the rebuild, s1 and
  s3d took it back (its row is marked as taken back in the repair's table).
* Hold buffers: 773 in release 1.3, 789 to 1,350 in these runs, most of them
  from the crosstalk repair after routing on the lane's ports.
* The tree: 355 cells in release 1.3, 377 to 485 here. The spare flops hang
  on the lane's ungated clock net, which before served a few registers in
  one corner and now reaches ten clusters over the whole lane. In s3 the
  lane's clock latency fell from 211.6 to 223.3 ps (release 1.3) to 178.4 to
  196.2 ps.

At the top, s1 came to 25,169 placed cells (24,621 in release 1.3), 488 of
them spares, and s3 to 27,136. s3's repair after routing added 1,615 cells
for setup under the router's model, where release 1.3's added 342, from about
the same start (-218.9 ps against -199.4 ps). Hold at the lane ports rose
from 47 to 441 cells and at the store's inputs from 181 to 634. The top's
tree and its repairs follow the lane's timing views, whose clock latency fell
by 33 ps.

ECO 1 on the new base tops:

============================ ========== ========== ==========
figure                       1.3        s1         s3
============================ ========== ========== ==========
cone cells added             256        271        271
repair cells                 184        313        379
crosstalk cells              96         130        64
cells removed                133        152        153
spare cells touched          none       0          0
setup under (b), in the flow +9.4       -6.5       -18.2
engine placed cells          118,792    120,883    122,713
============================ ========== ========== ==========

The engine figures of s1 and s3 are the ECO top's placed cells and four
lanes. Both are over the goal of 120,000.

The repair after routing on s5
------------------------------

s3's base top reached the crosstalk repair after routing at -218.9 ps under
the model, about where release 1.3's had (-199.4 ps). Release 1.3's repair
closed it with steps that change a few cells (sizing and one buffer at a
time, 342 cells). On s3, with 20 endpoints and 62 ps of total slack left in
its third round, the repair took its buffering step instead, which rebuffers
the design::

       4b |       0 |    1397 |     1607 |      0 |   106 |    +0.3% |   21.178 |        0.0 |      0 | u_ik.overflow$_DFFE_PP_/D

From s5 the setup step of that repair is held to the few-cell steps. The lane
is unchanged (its repair adds no setup cell, and its GDS equals s3's), and the
base top closes under the model in the flow with 43 setup and 28 hold cells:

========================== ========= ========= =========
figure                     1.3       s3        s5
========================== ========= ========= =========
top placed cells           24,621    27,136    25,014
top repair after routing   674       2,193     71
ECO 1 cone cells added     256       271       257
ECO 1 repair cells         184       379       402
ECO 1 crosstalk cells      96        64        132
ECO 1 cells removed        133       153       119
ECO 1 setup under (b),     +9.4      -18.2     -22.0
in the flow
engine placed cells        118,792   122,713   120,702
========================== ========= ========= =========

s5 is the best of the three attempts at the engine goal, 702 cells over it.
Its engine has 1,910 cells more than release 1.3's: 928 spare cells, 808 more
in the lanes (202 each, most of them hold buffers and tree cells), 95 fewer in
the base top beside its spares, and 269 more from ECO 1, which adds 672 cells
where it added 403 (its repair before routing takes 218 more).

Sign-off of s3
--------------

The lane signed off whole on s3 (``signoff run signoff/pme_lane.toml``)::

   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +44.8 ps and hold +9.7 ps; its equivalence check passed with the
spare cells in the netlist, and so did the project's own equivalence run of
the placed lane (``make equiv-lane``). The crosstalk check on s1's flow
parasitics (``make xtalk-base``, no sign-off extraction) read the lane at
+11.4 / +9.7 ps and the base top at +8.2 / +8.4 ps under (b), and failed flat
by -1.74 ps on 7 endpoints (``u_laneN/u_fft.z_im[43]``).

What is open
------------

* The engine is over its goal of 120,000 placed cells in every run, by 702
  cells at best (s5). Release 1.3 left 1,208 cells; the spares take 928, and
  the rest of the base and of ECO 1 grew by 982 to 3,000 cells with them. The
  growth is traced above, but not cured. The lanes' hold buffers and ECO 1's
  repair before routing are the next to be taken on.
* ECO 1 misses setup under the model (b) in the flow on every new base.
* Sign-off of s5's base top and ECO levels is in the record "Release 1.4
  working build".

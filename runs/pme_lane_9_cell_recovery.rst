Lane run 9: placed-cell recovery
================================

Release 1.0 left the lane at 25,982 placed cells against the requirements'
estimate of 24,000. This record gives the runs that brought it to 23,205 at
the same clock, function and constraints, and the two changes that the final
build, r6, needed after the recovery: stronger drivers in front of the output
buffers and M5 straps every 2.7 um. Every run is on the RTL of ``8a081ed``.
The trials lane1 to lane8 were judged at global route with 3 or 4 threads.
The trials laneV to laneI2 were routed, and runs r1, r2, r5 and r6 were routed
with ``THREADS=8`` in the working build. Placed cells leave out taps, fill and
decap, as the placed-cell breakdown counts them. Setup is the router's worst
slack at global route for lane1 to lane8 and its final report from r2 on.

Cause
-----

The release 1.0 layout, rebuilt with the same GDS (``92b88c6b...``), broke
down as follows:

* 1,496 repair repeaters. Timing-driven global placement kept 1,396 of them
  from its own trial repairs, priced on an estimate made before any net was
  placed. The repair after placement added only 100.
* 2,261 hold buffers: 1,431 on SRAM inputs, 730 functional, 97 on scan
  inputs and 3 on lane ports.
* 350 port buffers and 500 clock tree cells.

The SRAM inputs need about 50 ps of hold. In release 1.0 the macros' clock
root was fed one level above the nearest leaf's feed net, which clocked them
15 to 25 ps after the registers at FF (macros 167 to 175 ps, registers 138.5
to 158.0 ps, median 145.3 ps, placement estimate after the tree). Hold
repair made up all of the 50 ps with chains of small buffers, because the
platform bars every cell with a fractional drive, the kit's delay cells
(``HB1xp67`` to ``HB4xp67``) among them. Global route read +32.4 ps of setup.

Runs
----

====== ========================================================= ======= ========= =========
run    change                                                    placed  hold bufs setup
====== ========================================================= ======= ========= =========
1.0    release 1.0 layout                                        25,982  2,261     +32.4 ps
lane1  the router's noise cures off                              25,982  2,261     +32.4 ps
lane2  delay cells free for the whole flow                       24,509  925       not kept
lane3  SRAM root fed two levels above the leaf's feed net        25,216  1,495
lane4  placement keeps none of its trial repairs                 24,634  1,769     +32.9 ps
lane7  lane4, delay cells for hold only, root two levels up      23,646  646       +32.3 ps
lane8  lane7 with the root three levels up                       23,515  510       +34.4 ps
r1     lane8 routed in the 148.608 um outline                    23,515
r2     lane8 routed in the 143.424 um outline                    23,321  466       +30.6 ps
laneW  r2 with a wire-length limit of 60 um in repair            23,843            +20.4 ps
laneV  r2 with strong drivers in front of the output buffers     23,417            +36.8 ps
r5     the flow of laneV in the working build                                      
laneI1 laneV with M5 straps every 2.7 um                         23,205            +32.6 ps
laneI2 laneV with the SRAM clock buffers 8 um off their macros                     +32.8 ps
r6     final build: the flow of laneI1                           23,205  536       +32.6 ps
====== ========================================================= ======= ========= =========

* lane1 gave the same layout as release 1.0. A lane holds no block, so the
  noise cures had no net to buffer. They stay off at both levels, and the
  top's record gives their effect there.
* lane2 freed the delay cells for the whole flow. The port buffering then put
  an ``HB1xp67`` on all 350 ports, and 135 of the slew repeaters were delay
  cells. It was rejected.
* lane4 stopped timing-driven placement from keeping its trial repairs. The
  repeaters fell to 891 (215 from placement and 676 from the repair after
  placement, which inserted 703 buffers in 331 nets), and setup at global
  route was unchanged, so the 1,400 repeaters had bought no timing.
* lane3, lane7 and lane8 moved the SRAM clock earlier. In lane8 the macros
  stand at 111.5 to 119.4 ps at FF against registers at 119.5 to 130.3 ps
  (median 124.8 ps), about 10 ps ahead, so their clock covers part of the
  input hold and the delay cells cover the rest.

Fix
---

Timing-driven placement keeps none of its trial repairs. Hold repair after
the tree first repairs setup and then hold, with the delay cells freed for the
hold step alone and barred again afterwards. The repair after global routing
mends setup and hold in one call, so the delay cells are freed for that stage,
where slew repair has little left to do. The SRAM clock root is fed three tree
levels above the nearest ungated leaf buffer's feed net (lane8).

Run r1 routed lane8 in the release outline at 48.7% utilization, below the
band of 49% to 51%, and global routing left two edges one track over after
repair. The width lost three 1.728 um periods, to 143.424 um (run r2), which
routed with no overflow and no router violations at 50.5%.

Output drivers
--------------

The own checks on r2, with the top of "Top run 10: placed-cell recovery"
(its run r4) built around it, failed the lane's slow timing model::

   check_timing_model: lo_data[62] output_min: model 398.1 ps, routed lane 409.3 ps
   check_timing_model: lo_data[94] output_max: model 459.6 ps, routed lane 469.9 ps
   check_timing_model: FAIL: 15 arcs of build/pme_lane/views/pme_lane_slow.lib differ from the routed lane (tolerance 10 ps)

The 15 arcs were ``lo_`` clock-to-output arcs, which the model read 10 to
16.3 ps early at SS. Placement no longer keeps its trial repairs, so cells as
small as an ``INVx1`` were left driving up to 140 um of wire to the output
buffers on the pins.

A driver that stands more than 30 um from its output buffer now takes the x4
size of its kind and is kept from later resizing (131 drivers in the lane and
31 at the top). In laneV the ``lo_`` arcs then matched within 1.4 ps, for 96
cells more than r2. laneW left the drivers alone and limited repair to 60 um
of wire a net instead. It placed 23,843 cells, 522 more than r2, and was
rejected. The lane timing model check of r5 passed at SS and FF, the ``lo_``
arcs within 1.4 ps. In r6 the slow model's ``lo_`` arcs read::

   lo_*       output_max  lo_data[4]             456.0     457.1     -1.1
   lo_*       output_min  lo_data[4]             394.5     396.4     -1.9

============================== ======================== ========================
model check, SS                r2                       r6
============================== ======================== ========================
``lo_`` arcs over 10 ps        15, up to 16.3 ps early  0
worst arc of any group         16.3 ps                  1.9 ps
============================== ======================== ========================

Power grid
----------

The whole sign-off run of r5 passed every check but one::

   FAIL  ir           1 of 2 items passed, 421 s
           fail drop/VDD: 0.86214 % (at most 0.8), 6.03 mV at clkbuf_leaf_5_clk (73.764, 84.51)

Three clock buffers stood at the end of a rail segment beside field macro 2,
which one M5 strap fed from its other end. With M5 straps every 5.4 um the
drop along the segment exceeded the lane's share of 0.8%. Two trials were
judged by the sign-off IR check alone:

====== ==================================================== ========== ==========
run    change                                               VDD        VSS
====== ==================================================== ========== ==========
r2     M5 straps every 5.4 um                               0.696%     0.757%
r5     r2 with the strengthened drivers                     0.862%     below 0.8%
laneI1 M5 straps every 2.7 um                               0.468%     0.467%
laneI2 SRAM clock buffers 8 um off their macros (was 3 um)  0.696%     0.757%
====== ==================================================== ========== ==========

Moving the buffers was enough, but left 0.04% of the share free on VSS. The
M5 straps now stand every 2.7 um, which leaves 0.33% free on both rails.
laneI1 routed with no violations and placed the same 23,205 cells as r6, the
final build on the same flow.

Figures
-------

Release 1.0 figures come from its release run (commit ``31b4936``). The r6
figures come from ``make cells`` on r6, from the whole sign-off run with
``--record`` on the same layout and from ``make checks`` after it.

================================ ======================= =======================
figure                           release 1.0             r6
================================ ======================= =======================
outline                          148.608 x 129.600 um    143.424 x 129.600 um
die area                         19,259.6 um2            18,587.8 um2
utilization, routed              49.8%                   50.4%
placed cells                     25,982                  23,205
netlist logic                    15,081                  14,668
logic rebuilt by repair          0                       276
repair repeaters                 1,496                   726
hold buffers, SRAM inputs        1,431                   41
hold buffers, functional         730                     419
hold buffers, scan inputs        97                      76
hold buffers, lane ports         3                       0
clock tree                       500                     355
setup slack, func, SS            +43.9 ps                +37.3 ps
setup slack, shift, SS           +627.8 ps               +600.4 ps
hold slack, FF                   +9.0 ps                 +8.3 ps
clock skew, own level            30.6 ps                 18.7 ps
clock latency, SS                218 ps                  209 ps
static drop, worst rail          0.76% (VSS)             0.47% (VDD, 3.28 mV)
wire length                      252,951 um              240,521 um
power, workload                  53.5 mW                 53.1 mW
================================ ======================= =======================

Power by group, at TT on the workload run (the groups include leakage):

============== =========== ===========
group          release 1.0 r6
============== =========== ===========
clock          1.547 mW    1.368 mW
sequential     3.620 mW    3.689 mW
combinational  3.858 mW    3.491 mW
macros         44.503 mW   44.510 mW
total          53.528 mW   53.058 mW
============== =========== ===========

The worst hold is a lane input, ``ctl_row_beat[1]`` into
``u_input.row_beat[1]``, at +8.3 ps at FF. Scan flops (6,229), clock gates
(57), scan-out gates (8) and port buffers (350) did not change. The GDS of
r6 has the sha256 prefix ``0b01e0fe9a59809e``. The layout figures of r6
read::

   check_figures: PASS utilization  50.4% on the routed lane (cells 4296 um2, macros 4775 um2, core 18003 um2), band 49% to 51%
   check_figures: lane SLVT share 5.5% (1281 of 23205 cells)

Failed or not checked
---------------------

The first whole sign-off run on r2 passed every judged check and failed
``record`` alone, because the recorded figures were still those of release
1.0::

   fail core_area_um2: 18003, recorded as 18663 (within 373)
   fail die_area_um2: 18588, recorded as 19260 (within 385)
   SIGNOFF FAIL pme_lane (not signed off): 28 passed; failed: record

The run with ``--record`` on r2 then passed with 28 checks. The own checks
on r2 failed the slow timing model, and the sign-off run of r5 failed ``ir``,
as above. The whole sign-off run with ``--record`` on r6 gave::

   PASS  ir           2 of 2 items passed, 391 s
   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``rtl`` check notes that 569 of the 19,541 compare points rest on 20,000
random cycles and are not proved, and DRC ran on 39 of the lane's 195
windows. The own checks on r6 (``make checks`` after the record runs)
passed: the yield rules, the placed-cell breakdown, the lane timing models
(within 1.9 ps at SS and 0.9 ps at FF), flat timing, the layout figures,
the four-state reset check, the scan shift through the 8 chains and the
floorplan check of the placed and routed lane. The hold buffers of the
trials laneV to laneI2 were not counted, and r5 was not broken down.

Top run 3: mirrored lanes off the M5 tracks
===========================================

The first top build on the routed lane views stopped at the start of detailed routing::

    [ERROR DRT-0073] No access point for u_lane2/clk (pme_lane). 2 pins have none
    (pme_lane/clk FN: 2).

The lane's clock pin is its only pin on a vertical layer, on M5 at x = 78.444 um, which is
0.012 um past one of the lane's own M5 tracks. Mirrored about the y axis, lanes 2 and 3 put it
half an M5 pitch (0.024 um) off the top's tracks. The lane outline and the gaps are multiples of
1.728 um, which keeps horizontal pins on track but not a vertical pin whose track offset is not
zero or half a pitch.

The top's floorplan hook now checks every lane pin on a vertical layer against the top's
track grid after macro placement, and moves a lane that misses by the remainder toward the
central region. Lanes 2 and 3 moved by -0.024 um, and the gaps beside them are 10.344 um in
place of 10.368 um. Detailed routing then found access to all four clock pins, and the
floorplan check still passes.

======================================== ================= =================
figure                                   before            after
======================================== ================= =================
lane clock pins without an access point  2                 0
x of lane 2 and lane 3 (um)              437.184 608.256   437.160 608.232
router violations after detail           not routed        0
======================================== ================= =================

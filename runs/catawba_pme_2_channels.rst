Top run 2: congestion at the channel corners
============================================

The first top build on the routed lane views left global routing over capacity after repair::

    [INFO GRT-9010] 55 gcell edges exceed the adjusted capacity by 56 tracks
    Tightest area (329.5, 148.2) (331.7, 150.5) um: 101% of what detailed routing can fill

Almost all of the edges lay in the north channel above the north-east corner of lane 1,
where lane 0's outbound bus and the APB bus turn into the central region. The placer had put
logic and clock-gated registers into the channel there, and their pins took the horizontal
tracks that the buses need. In a first step the top's M6 straps were made 0.16 um wide in
place of 0.288 um, which left 2 to 4 edges over. Soft placement blockages now cover the north
and south channels beside the lanes and every gap between a lane and its neighbour, so the
placer keeps out of them while repair may still put buffers there.

=================================== ========== ============= ==============
figure at global route              first      narrow M6     soft blockages
=================================== ========== ============= ==============
edges over after the first route    48         2             3
edges over after repair             55         2 to 4        0 to 2
worst edge                          1 track    1 track       1 track
router violations after detail      0          not run       0
=================================== ========== ============= ==============

Two builds from the same scripts ended with 0 and with 2 edges over by one track each, in the
north channel over lane 1, so the router's own threads decide that last track. The detailed
router cleared every violation in all of these builds. Global routing should end with no
overflow before detailed routing starts, and only one of the two builds met that.

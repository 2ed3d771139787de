Lane run 4: a hold margin of 20 ps
==================================

Hold inside a lane reads a few picoseconds worse when the engine is timed flat, and the first
sign-off timing of the lane left only 5.0 ps of hold at FF. This run raised HOLD_SLACK_MARGIN
from 10 to 20 ps, with all else as in run 3, to see what more room would cost.

Repair added 5,387 hold buffers after the tree and 4,200 after global routing, against about
4,250 and 890 with 10 ps. Many of them went onto paths that setup needs, and setup failed at
global routing and stayed failed after detailed routing, with the scan outputs worst::

   final |   0 |   254 |   0 |   0 |   0 |  +0.0% | -134.832 |   -383.9 |   5 | scan_out[6]

============================== ============ ============
figure at the final report     10 ps        20 ps
============================== ============ ============
worst setup slack (ps)         50.4         -94.7
total negative slack (ps)      0            -187.2
worst hold slack (ps)          7.4          7.8
hold buffers                   5,134        9,587
cells and macros (um2)         9,517        9,888
utilization                    47%          49%
============================== ============ ============

The margin stays at 10 ps. The hand-off build reached 8.6 ps of hold at sign-off with it, and
the flat timing of the engine must confirm that this covers the difference between the levels.

Top run 5: static drop of the top's grid
========================================

The top's share of the static drop is 1.2% (8.4 mV at 0.7 V). Sign-off takes each lane as one
load of 53.6 mW, its own run's power, drawn from the lane's M6 pin straps at the lane's centre
column, so the current of a whole lane, about 77 mA, enters the top's grid through the few
V6 cuts near that column.

The first routed top, fed over its M9 straps as pins, read 3.47%::

    fail drop/VDD: 3.471 % (at most 1.2), 24.3 mV at u_lane3 (688.584, 75.968)

The bump feed points could not be written at first, because the M9 straps missed the pads::

    power_sources: no M9 strap of VDD lies under a bump

The grid started with VSS, so VDD lay at 30 um and VSS at 10 um in each 40 um period, where
the bump plan puts the VDD pads at 20 um and the VSS pads at 40 um. The straps now start with
VDD at 20 um. Three changes then cut the drop at the lane centres:

* M7 lines on the middle free track of every period, not of every tenth, so each rail has a
  line every 0.512 um and five times as many V6 and V7 cuts.
* M8, which carries power alone, as 0.48 um straps every 1.12 um for each rail. Wider M8
  needs 1 um of spacing (the router reported 75 spacing violations at 1.6 um and 0.4 um) and
  breaks the minimum-cut rule for single V7 cuts from 1.805 um on.
* Columns of V6 and V7 cuts along each M7 line, at a 0.078 um pitch, in place of one cut per
  crossing: four V6 cuts on each 0.288 um lane strap and six V7 cuts on each M8 strap. M9 is
  1.96 um wide, just under the deck's 2 um limit.

============================== ========== ========== ============= ============ ==========
figure                         M9 pins    bumps      M7, M8 denser cut columns  M9 1.96 um
============================== ========== ========== ============= ============ ==========
feed                           19 straps  665 points 665 points    665 points   665 points
VDD drop (%)                   3.47       1.67       not run       1.199        0.55
VSS drop (%)                   3.37       1.60       not run       under 1.2    0.64
router violations              0          0          75 (M8)       0            0
============================== ========== ========== ============= ============ ==========

The last column is the hand-off build, judged by the whole sign-off run. Its worst point is
still the load column of a lane, which the model concentrates. The DRC of the cut columns is
judged by that run too (run 6).

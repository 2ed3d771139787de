Lane run 5: hand-off build and sign-off
=======================================

The hand-off lane was built with ``make route-lane THREADS=8`` and its views with
``make views-lane THREADS=8``, with the settings of runs 2 and 3, a hold margin of 10 ps and
the SLVT share checked in the final report. It was rebuilt once after a first sign-off of
timing and layout, to add that check, so the figures below are those of the rebuilt layout.
The whole sign-off run judged that layout.

Figures by stage
----------------

==================== ========== ========= ========== ========== ====== ==============
stage                setup (ps) TNS (ps)  hold (ps)  overflow   DRC    utilization
==================== ========== ========= ========== ========== ====== ==============
detailed placement   35.5       0         ideal      n/a        n/a    45%
clock tree, repaired 21.6       0         10.0       n/a        n/a    n/a
global route         30.4       0         10.0       0          n/a    47%
detailed route       38.5       0         8.8        0          0      47%
sign-off             45.4       0         8.6        n/a        0      47.1%
==================== ========== ========= ========== ========== ====== ==============

Setup is the slow corner, and hold the worst of the slow and fast corners. The clock-tree row
gives setup before that step's hold repair. The sign-off figures are for both modes with
extracted parasitics, and hold is worst at FF in both.

The tree has 11.9 ps of skew and 216 to 228 ps of insertion delay at the registers by the
router's own estimate. Sign-off reads 25.4 ps of clock skew, 208 ps of latency, 24.5 ps of clock
slew and 13.1 ps of skew at the port registers. Of 28,590 placed cells (taps and fill left out),
347 are SLVT (1.2%) and none RVT. The lane holds 4,829 hold buffers, most of them on scan paths.

Own checks on the routed lane
-----------------------------

=============================== ======== ==================================================
check                           result   figure
=============================== ======== ==================================================
yield rules, stage routed       PASS     192 non-leaf clock nets, 0 over the allowance;
                                         0 padding sites taken; 0 M7 shapes
scan shift, routed netlist      PASS     8 chains of 778 or 779 flops, 0 mismatches
SLVT share                      PASS     1.2%, limit 35%
utilization                     PASS     47.1% (cells 4,745 um2, macros 4,775 um2)
floorplan check                 FAIL     22 of 33, every chain item fails
=============================== ======== ==================================================

The floorplan check's chain tracer walks back from each scan_out port through buffers and
scan flops, and stops at the AND gate that the stitch script puts in front of every scan_out::

   check_floorplan: FAIL scan-chain     chain 0: reaches AND2x2_ASAP7_75t_L scan_out_gate_0 after 0 flops

It fails the same way on the placed database, so the fault is in the check and not in the
routed lane. The scan shift simulation of the routed netlist traces and flushes every chain.

Sign-off
--------

The whole run (``signoff run signoff/pme_lane.toml -j 8``) passed every check that it judged.
The verdict was FAIL only because the pending list still held a row for each of gatesim, equiv,
rtl, structure, crossings, drc and lvs, which nothing failed under any more::

   fail pending/*: nothing fails under the pending row pme_lane:drc: remove the row

Those rows, and the rows for the checks that the earlier timing and layout run had passed, are
removed. The check record is open, because runs/signoff.csv has no row for the lane yet, which
needs a whole run with ``--record``. IR drop reads 0.71% against the lane's share of 0.8%, and
power 53.6 mW, both estimates since the SRAMs have typical views and fixed power figures.

Not checked here
----------------

Flat timing of the engine with this lane in place, and the top's hold against the lane's
views, belong to the top. The rtl check's notes say that 570 of 19,541 compare points rest on
random cycles rather than a proof, and drc ran on 45 of the die's 221 windows. The layout
picture is runs/pme_lane_routed.png, drawn by flow/scripts/lane_picture.tcl.

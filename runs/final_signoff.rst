Final sign-off of both levels
=============================

Both levels were rebuilt from the committed files and signed off whole, one
run at a time. The rebuilt layouts were compared with those of the earlier
hand-off builds: the lane's and the top's DEF were identical byte for byte at
eight threads.

Lane
----

``signoff run signoff/pme_lane.toml -j 8 --record`` passed all 27 checks that
it judged and failed only ``record``, because the pending list still held its
row. With the row removed, the next whole run ended::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures: setup +45.4 ps at SS, hold +8.6 ps at FF, clock skew 25.4 ps,
IR drop 0.71% (limit 0.8%), 21,651 synthesized cells, 47.1% utilization.

Top
---

The first whole top run failed ``structure`` (18 APB write-data bits that no
register reads) and ``equiv`` and ``rtl`` (32 lane scan inputs rewired by the
stitch). The configuration now allows the unread bits with the register map's
reason and holds the lanes' scan inputs at 0 for the comparison, as the RTL
ties them. Flat hold at FF missed by 0.9 ps on seven stream inputs, which the
flow now repairs against a clock reference 10 ps earlier.

The second whole run, with ``--record``, passed 28 checks::

   PASS  drc          3 of 3 items passed, 1620 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pme_lane: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL catawba_pme (not signed off): 28 passed; failed: levels

The lane's GDS had been merged again by a views step between the lane's run
and the top's. The layout was the same (identical DEF) but the GDS carries its
write time, so its hash changed. The lane was signed off again on that GDS and
the top run repeated with no layout step in between, which is the order that
``make signoff`` uses. That run passed ``levels`` and failed only the record::

   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 252.14, recorded as 37.758 (within 0.755)
   SIGNOFF FAIL catawba_pme (not signed off): 29 passed; failed: record

Once the lane's own run matched, each lane counted with its own run's power
(4 x 53.6 mW), which the earlier record did not hold. The power figure was
renewed with ``--only power --record``. No whole top run has been made on
the renewed record, so the top is not signed off.

========================= ============ =========== ==========
figure                    limit        lane        top
========================= ============ =========== ==========
setup slack, SS           0 ps         +45.4 ps    +84.0 ps
hold slack, FF            0 ps         +8.6 ps     +7.4 ps
clock skew (own level)    none         25.4 ps     29.2 ps
IR drop                   0.8% / 1.2%  0.71%       0.64%
power, workload           none         53.6 mW     252.1 mW
DRC / router violations   0            0 / 0       0 / 0
========================= ============ =========== ==========

Own checks on the routed levels
-------------------------------

======================= ======= ============================================================
check                   result  figure
======================= ======= ============================================================
flat timing, 4 runs     PASS    setup +45.3 ps (func SS), hold +7.4 ps (FF), skew 65.2 ps
layout figures          PASS    lane 47.1%, SLVT 2.6% of 151,991 cells, channels <= 11.904 um
yield rules, lane       PASS    192 non-leaf clock nets, 0 padding sites taken, 0 M7 shapes
yield rules, top        PASS    97 non-leaf clock nets, 0 padding sites taken, 0 of 510,434
                                M7 shapes on the 3,004 reserved tracks
scan shift              PASS    8 lane chains of 778 to 779 flops, 16 top chains, longest 2,335
reset X check           PASS    no control output unknown after reset
======================= ======= ============================================================

Not checked: DRC ran on a sample of the windows (a fifth at the top), and
570 of the lane's 19,541 compare points in the rtl check rest on 20,000
random cycles rather than a proof.

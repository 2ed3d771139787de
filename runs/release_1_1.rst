Release 1.1
===========

Release 1.1 recovers placed cells at the release 1.0 clock, function and
constraint budgets. Commit ``fa0182d`` was checked out with an empty
``build/`` and built with ``make signoff THREADS=8`` on 2026-12-24:
synthesis, both levels to GDS and their views, ``signoff run
signoff/pme_lane.toml -j 8 --release``, the same for ``catawba_pme``, then
``make checks``. ``signoff/pending`` was empty. Both levels were signed off
with the release bars::

   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS catawba_pme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs compared their figures with ``runs/signoff.csv`` (check
``record``). Those figures were written by whole runs with ``--record`` on
the working build of the same flow inputs (run r6 in the lane and top run
records), whose GDS the release build reproduced byte for byte::

   0b01e0fe9a59809e...  pme_lane/6_final.gds      (working build and release build)
   d9f914f382235aec...  catawba_pme/6_final.gds   (working build and release build)

The commit message of ``fa0182d`` gives these two prefixes the wrong way
round; the lines above are the files' own sums.

Placed cells
------------

Counted by the placed-cell breakdown (``make cells``), taps, fill and decap
aside. Release 1.0 is the layout of ``31b4936``; release 1.1 is run r6, which
the release run rebuilt unchanged.

==================== ======== ======== ======== ========
class                lane 1.0 lane 1.1 top 1.0  top 1.1
==================== ======== ======== ======== ========
netlist logic        15,081   14,668   13,623   13,803
scan flops           6,229    6,229    5,312    5,312
clock gates          57       57       18       18
scan-out gates       8        8        16       16
hold, scan inputs    97       76       382      400
hold, SRAM inputs    1,431    41       418      109
hold, lane ports     3        0        0        22
hold, functional     730      419      486      1,144
port buffers         350      350      457      487
repair repeaters     1,496    726      9,661    1,986
rebuilt logic        0        276      0        0
tie cells            0        0        17       17
clock tree           500      355      430      324
placed cells         25,982   23,205   30,820   23,638
==================== ======== ======== ======== ========

The engine, four lanes and the top, went from 134,748 to 116,458 placed
cells, within release 1.1's target of 120,000. The top's synthesized netlist
grew from 18,971 to 19,151 cells when synthesis read the narrowed crossing
constraints, which no longer show it a ``pclk`` path missed by 3.9 ns.

Changes
-------

================================================ ========================== ==================================================
change                                           run                        figure
================================================ ========================== ==================================================
router's noise cures off at both levels          top1 (global route)        top repair after global routing: 6 buffers, was 5,331
outer lanes' nets held to M4 to M7               top3a, top5                u_lane0 and u_lane3 outputs: 216 repeaters each, was 860 and 870
placement keeps no trial repairs                 lane4, top5                lane repeaters 891, was 1,496; top 24,082 placed
delay cells offered to hold repair only          lane7, top4                lane hold 646 with the SRAM root 2 levels up
SRAM clock root three levels up                  lane8                      lane hold 510, macros 10 ps ahead of registers at FF
lane narrowed by three 1.728 um periods          lane r2                    utilization 48.7% at 148.608 um, 50.5% at 143.424 um
crossing exceptions on the crossing registers    Top run 9                  excepted endpoints 10,994 to 232
top repaired on a trial global route             top9                       23,629 placed, global-route setup +37.1 ps
lanes' clock delay buffers removed, outputs      top r4                     flat hold +8.5 ps at FF, flow parasitics
guarded
setup repair keeps port buffers                  top r1 sign-off            electrical failed on spec_valid before
x4 drivers in front of far output buffers        laneV                      lane model within 1.4 ps on lo_, was 16.3 ps off
M5 straps every 2.7 um in the lane               laneI1                     lane IR 0.468%, was 0.862% with the x4 drivers
================================================ ========================== ==================================================

The causes, the rejected trials and the figures of each run are in the
records "Lane run 9: placed-cell recovery", "Top run 9: crossing exceptions"
and "Top run 10: placed-cell recovery".

Figures of the release run
--------------------------

The release runs gave exactly the figures of the record runs::

   pme_lane     setup_slack_ns=0.037259 hold_slack_ns=0.008348 power_mw=53.058 die_area_um2=18588 cell_area_um2=4205
   catawba_pme  setup_slack_ns=0.050167 hold_slack_ns=0.008633 power_mw=248.02 die_area_um2=1.0922e+05 cell_area_um2=3786.5

=============================== ============= =============== ===============
figure                          limit         ``pme_lane``    ``catawba_pme``
=============================== ============= =============== ===============
setup slack, func, SS           0 ps          +37.3 ps        +50.2 ps
hold slack, worst corner        0 ps          +8.3 ps         +8.6 ps
IR drop, worst rail             0.8% / 1.2%   0.47%           0.92%
die area                        goal          18,587.8 um2    109,216.7 um2
placed cells                    120,000       23,205          23,638
synthesized cells               48,000 / 32k  21,458          19,151
power, workload                               53.06 mW        248.0 mW
excepted endpoints                            0               232
=============================== ============= =============== ===============

Own checks of the release build. The ``make checks`` that ``make signoff``
runs last was ended during the top's yield-rule check, most likely by a kill
meant for the DRC draws below, after both sign-off runs had passed. It was
then run again by hand on the same release build, and ended with::

   own checks passed: yield-lane yield-top cells check-lane-views figures-flat tool-checks

=============================== ======= ===================================================
check                           result  figure
=============================== ======= ===================================================
yield rules, lane and top       PASS    0 clock nets below M5, 0 padding sites taken,
                                        0 M7 shapes on the reserved tracks
placed-cell breakdown           PASS    lane 23,205, top 23,638, all classified
lane timing models              PASS    16 groups at SS and at FF within 10 ps
flat setup                      PASS    +37.0 ps at SS (func)
flat hold                       PASS    +8.7 ps at FF
flat clock skew                 PASS    60.0 ps at SS, 47.2 ps at FF (limit 100 ps)
layout figures                  PASS    lane 50.4%, SLVT 6.2% of the engine,
                                        widest channel 11.904 um
four-state reset check          PASS    no control output unknown after reset
scan shift, routed netlists     PASS    8 lane chains (779 flops), 16 top chains (2,335)
floorplan check                 PASS    placed lane, routed lane and routed top
=============================== ======= ===================================================

Power on the workload run, at TT, before and after:

============== ========= ========= ========= =========
group          lane 1.0  lane 1.1  top 1.0   top 1.1
============== ========= ========= ========= =========
clock          1.547 mW  1.368 mW  1.956 mW  1.745 mW
sequential     3.620 mW  3.689 mW  3.626 mW  3.916 mW
combinational  3.858 mW  3.491 mW  4.498 mW  3.250 mW
macros         44.503 mW 44.510 mW 26.880 mW 26.880 mW
four lanes                         214.1 mW  212.2 mW
total          53.528 mW 53.058 mW 251.1 mW  248.0 mW
============== ========= ========= ========= =========

The 1.0 groups come from ``--only power`` runs on the rebuilt release 1.0
layouts; the 1.1 groups from the record runs of r6. The top's own groups
leave out the lanes, which sign-off counts at the power of the lane's own run.

DRC draws
---------

Sign-off's design rule check runs on a sample of 10 um windows. Beside the
draw of each release run, further draws were run on the working build, whose
GDS equals the release build's, each with ``signoff run ... --only drc
--seed N`` and its own ``--out``. Every draw passed: no marker lay outside
the rules that stock blocks break too. ``scripts/drc_windows.py`` placed the
clips on the window grid.

===================== ======= ============= ============ =============================
level                 seed    clips checked distinct     result
===================== ======= ============= ============ =============================
``pme_lane``          default 39 of 195     39           PASS, 24,699 stock markers
``pme_lane``          2       39            38           PASS, 24,201 stock markers
``pme_lane``          3       39            39           PASS, 22,789 stock markers
``pme_lane``          4       39            39           PASS, 24,077 stock markers
``pme_lane``          all                   85 of 195
``catawba_pme``       default 231 of 1,152  221          PASS, 553,580 stock markers
``catawba_pme``       2       231           221          PASS, 550,111 stock markers
``catawba_pme``       all                   322 of 1,152
===================== ======= ============= ============ =============================

The script places a clip by the centre of its layer 1/0 shapes, and a clip
whose rows are only partly filled can land in its neighbour's window, so the
distinct counts are lower bounds. At the top only one further seed was run.
Seeds 3 and 4 were started beside the release run, but a top draw took
49 minutes on three threads there, and both were stopped after 15 of their
231 clips to land the release; the top's three further draws stay open.

Not done
--------

SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and
the requirements' macro power, so they are estimates. DRC covered only the
sampled windows listed above. 569 of the lane's 19,541 equivalence compare
points rest on 20,000 random cycles and are not proved. The engine's 116,458
placed cells still exceed the requirements' estimate of 112,000.

Release 1.0
===========

Commit ``31b4936`` was checked out with an empty ``build/`` and built with
``make signoff THREADS=8`` on 2026-12-23: synthesis, both levels to GDS and
their views, ``signoff run signoff/pme_lane.toml -j 8 --release``, the same
for ``catawba_pme``, then ``make checks``. ``signoff/pending`` was empty. Both
levels were signed off with the release bars::

   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS catawba_pme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run compares its figures with ``runs/signoff.csv`` (check
``record``, passed at both levels) and may not write it. The figures were
recorded before, by runs with ``--only placement,routing,slack,constrained,
exceptions --record`` on the working build of ``d369f48``, whose GDS equal
the release build's (below); the bench, size and power figures were
unchanged from the record of ``cb7917f`` within its 2%.

DRC ran on a sample of windows, as the command draws them::

   note: the deck ran on 39 of the die's 195 windows; --seed draws others        (lane)
   note: the deck ran on 237 of the die's 1184 windows; --seed draws others      (top)

================================ ============= ============== ===============
figure                           limit         ``pme_lane``   ``catawba_pme``
================================ ============= ============== ===============
setup slack, func, SS            0 ps          +43.9 ps       +42.8 ps
setup slack, shift, SS           0 ps          +627.8 ps      +3,015.9 ps
hold slack, worst corner         0 ps          +9.0 ps        +9.3 ps
clock skew, own level                          30.6 ps        25.9 ps
clock latency                                  218 ps         358 ps
IR drop, worst rail              0.8% / 1.2%   0.76%          0.96%
die area                         goal          19,259.6 um2   112,397.7 um2
placed cells (sign-off count)                  25,982         30,820
synthesized cells                48,000 / 32k  21,458         18,971
power, workload                                53.5 mW        251.1 mW
DRC / router violations          0             0 / 0          0 / 0
mutants, all / control           85% / 70%     96.7% / 70%    96.7% / 80%
line / branch coverage           90% / 90%     100% / 100%    100% / 100%
================================ ============= ============== ===============

Reproducible GDS
----------------

The working build in which the layouts were judged (flow inputs of
``058327a``) and the release build gave the same files::

   92b88c6b1b7f27fc...  pme_lane/6_final.gds      (both builds)
   3cf48608a1ae4f9f...  catawba_pme/6_final.gds   (both builds)

The comment text of the lane's clock-tree hook changed between the two, which
redid both levels from the floorplan in the release build.

Own checks
----------

``make checks`` ran after the two sign-off runs on the same build.

=============================== ======= ===================================================
check                           result  figure
=============================== ======= ===================================================
yield rules, lane and top       PASS    0 clock nets below M5, 0 padding sites taken,
                                        0 M7 shapes on the 2,862 reserved tracks (top)
placed-cell breakdown           PASS    lane 25,982, top 30,820, all classified
lane timing models              PASS    every port arc within 1.2 ps at SS and FF
                                        (tolerance 10 ps), both modes
flat setup                      PASS    +29.2 ps at SS (func), +3,019.7 ps (shift)
flat hold                       PASS    +25.6 ps at SS, +9.0 ps at FF (both modes)
flat clock skew                 PASS    77.2 ps at SS, 52.0 ps at FF (limit 100 ps)
layout figures                  PASS    lane 49.8%, SLVT 5.0%, widest channel 11.904 um
four-state reset check          PASS    no control output unknown after reset
scan shift, routed netlists     PASS    8 lane chains, 16 top chains, longest 2,335
floorplan check                 PASS    placed lane, routed lane and routed top
=============================== ======= ===================================================

The run ended with::

   own checks passed: yield-lane yield-top cells check-lane-views figures-flat tool-checks

The flat skew's ends::

   flat_timing: skew  func slow  77.2 ps over 30152 clock pins (31 of SRAMs), limit 100 ps
       earliest 344.8 ps at u_store.g_macro[2].u_sram.u_macro/clk
       latest   422.0 ps at u_lane2/u_transpose.g_bank[0].u_regfile.u_macro/wclk

The whole ``make signoff`` took 66 minutes on 8 threads.

Not done
--------

SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and
the requirements' macro power. DRC covered the sampled windows only. The
placed cells exceed the requirements' estimate of 112,000 for the engine
(134,748); the specification's size section gives the planned size that
replaces it.

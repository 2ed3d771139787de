Release 1.2
===========

Release 1.2 is functional ECO 1: step markers on both streams, the framing
check, and the wait for the last input plane that mends review row E2, a
fault of releases 1.0 and 1.1. It is built on the routed top of release 1.1
as the level ``catawba_pme_eco1``, and keeps the lanes, the macros, the
outline and every existing pin. Commit ``ef227e6`` was checked out with an
empty ``build/`` and built with ``make signoff THREADS=8`` on 2026-12-24:
synthesis, both base levels to GDS and their views, the ECO stage and its
views, ``signoff run ... -j 8 --release`` for ``pme_lane``,
``catawba_pme`` and ``catawba_pme_eco1`` in turn, then ``make checks``.
``signoff/pending`` was empty. The three levels were signed off with the
release bars::

   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS catawba_pme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS catawba_pme_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The whole run took 102 minutes. The release build reproduced every GDS of the working build byte for byte,
the base levels' also those of release 1.1::

   0b01e0fe9a59809e...  pme_lane/6_final.gds          (release 1.1, working build, release build)
   d9f914f382235aec...  catawba_pme/6_final.gds       (release 1.1, working build, release build)
   2d5df59831b8efdc...  catawba_pme_eco1/6_final.gds  (working builds r2 and r3, release build)

The release runs compared their figures with ``runs/signoff.csv`` (check
``record``), and all three gave exactly the recorded figures. The ECO's
figures there were written by the whole run with ``--record`` on build r2
(record "ECO run 1: step markers on the routed top"), and the base levels' by
the record runs of release 1.1::

   catawba_pme_eco1  setup_slack_ns=0.026388 hold_slack_ns=0.005756 power_mw=248.21 synth_cells=19003 engine_placed_cells=1.1646e+05

The last-plane run
------------------

The testbench's ``last_plane`` run holds ``spec_valid`` low for 1,000 and for
2,000 cycles after beat 511 and checks every step against the model. On the
release 1.1 RTL it fails::

   [258.3 ns] last_plane: scenario 0: spec_valid pause after beat 511, check 0, at beat 511
   [1749.8 ns] last_plane: field beat 0 of step 0 offered after 512 spectrum beats, before beat 575
   BENCH FAIL

With that check taken out, the 2,000-cycle pause shows as ``field data
mismatch`` in the following step, where beats 512 to 575 of the paused step
were taken as beats 0 to 63. On release 1.2 the run passes: the paused steps
take 3,022 and 4,022 cycles and match the model, and the two steps that
follow take 2,334 each.

The ECO's frozen figures
------------------------

From the ECO's release sign-off run (check ``frozen``, start: release 1.1's
routed top):

===================== =======
figure                value
===================== =======
cells added           873
cells removed         872
cells resized         0
cells moved           0
nets rerouted         2,662
===================== =======

The added cells are 593 copied logic cells of the 249 changed and 24 new
cones, 23 flops, 2 port buffers and 255 repair cells (153 for slew and setup,
102 for hold). The removed cells are the base cells of the replaced cones.
The stage routed 1,539 touched nets anew; the frozen check counts every net
whose wiring changed.

Figures before and after
------------------------

Release 1.1 is the release run of ``fa0182d``, release 1.2 the release run
of ``ef227e6``.

============================== ============= =============== ===============
figure                         limit         release 1.1     release 1.2
============================== ============= =============== ===============
setup slack, func, SS          0 ps          +50.2 ps        +26.4 ps
setup slack, shift, SS         0 ps          +3,383.1 ps     +3,381.9 ps
hold slack, worst corner       0 ps          +8.6 ps         +5.8 ps
static IR drop, worst rail     1.2%          0.918%          0.918%
placed cells, top              estimate      23,638          23,639
placed cells, engine           120,000       116,458         116,459
synthesized cells              32,000        19,151          19,003
registers                                    5,312           5,335
power, workload, with lanes                  248.02 mW       248.21 mW
clock skew, own registers                    23.9 ps         30.8 ps
step_cycles, workload          3,200         2,334           2,334
mutants, all / control         85% / 70%     96.7% / 80%     100% / 80%
============================== ============= =============== ===============

Power on the workload run, at TT, of the top's own groups (the four lanes
count at the power of the lane's own run, 53.06 mW each, in both releases):

============== ============ ============
group          release 1.1  release 1.2
============== ============ ============
clock          1.745 mW     1.763 mW
sequential     3.916 mW     3.948 mW
combinational  3.250 mW     3.385 mW
macros         239.11 mW    239.11 mW
total          248.02 mW    248.21 mW
============== ============ ============

The ECO adds 23 flops and about 600 cells of logic on the sequencer and the
store's write data path, which shows in the sequential and combinational
groups.

Own checks of the release build
-------------------------------

``make checks`` ran the base levels' group and the ECO's group side by side
and ended with::

   own checks passed: yield-lane yield-top cells check-lane-views figures-flat tool-checks
   own checks passed: yield-eco1 cells-eco1 figures-flat-eco1 tool-checks-eco1 released-bench-eco1

The flat figures are on the release runs' own parasitics.

=============================== ======= ===================================================
check, ECO level                result  figure
=============================== ======= ===================================================
yield rules                     PASS    0 clock nets below M5, 0 padding sites taken,
                                        0 of 479,814 M7 shapes on 2,781 reserved tracks
placed-cell breakdown           PASS    23,639 placed, all classified, 593 cone cells
flat setup                      PASS    +21.1 ps at SS (func), release 1.1 +37.0 ps
flat hold                       PASS    +5.7 ps at FF, release 1.1 +8.7 ps
flat clock skew                 PASS    60.5 ps at SS, 47.7 ps at FF (limit 100 ps)
four-state reset check          PASS    patched RTL, ``field_first`` included
scan shift, routed netlist      PASS    16 chains, longest 2,335, chain 15 110 flops,
                                        not inverting, 0 mismatches
floorplan check                 PASS    new pins in the central thirds of their edges
released testbench              PASS    10 of 10 runs on the patched RTL, the synthesized
                                        and the routed ECO netlist
=============================== ======= ===================================================

The base levels' checks passed with the figures of release 1.1.

DRC draws
---------

Sign-off's design rule check runs on a sample of 231 of the top's 1,152
windows of 10 um. Beside the draw of the record run, three further draws
were run on the working build, whose GDS equals the release build's, each
with ``signoff run signoff/catawba_pme_eco1.toml --only drc --seed N -j 2``
and its own ``--out``. Every draw passed, with no marker outside the rules
that stock blocks break too. ``scripts/drc_windows.py`` placed the clips on
the window grid.

===================== ======= ============= ============ =============================
level                 seed    clips checked distinct     result
===================== ======= ============= ============ =============================
``catawba_pme_eco1``  default 231 of 1,152  221          PASS, 556,165 stock markers
``catawba_pme_eco1``  2       231           221          PASS, 552,310 stock markers
``catawba_pme_eco1``  3       231           219          PASS, 553,433 stock markers
``catawba_pme_eco1``  4       231           221          PASS, 552,646 stock markers
``catawba_pme_eco1``  all                   472 of 1,152
===================== ======= ============= ============ =============================

The default draw is that of the record run on build r2. The release run's
own draw is the same default draw on the same GDS. The distinct counts are
lower bounds, because the script places a clip by the centre of its shapes.
Each further draw took about 87 minutes on two threads beside other runs.

Not done
--------

SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and
the requirements' macro power, so they are estimates. DRC covered only the
sampled windows above, 472 of the ECO top's 1,152. Crosstalk is not analysed:
the router's noise cures are off at every level, and neither the flow nor
the sign-off command looks at coupling. The engine's 116,459 placed cells
exceed the requirements' estimate of 112,000. 569 of the lane's 19,541
equivalence compare points rest on random cycles, as in release 1.1.

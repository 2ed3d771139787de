Release 1.3, second sign-off
============================

The second sign-off of release 1.3 takes the layouts of the sixth crosstalk
run: each top scan chain takes its lane pieces after its own flops, the top's
repair after routing goes on with the ends it can close, and the top's tree
is bounded at 25 ps of skew. The function, the RTL, the constraints and the
lane are unchanged. Commit ``41b7eea`` was checked out with an empty
``build/`` beside the locked files and built with ``make signoff THREADS=8``
on 2026-12-25: synthesis, both base levels to GDS and their views, the ECO
stage and its views, ``signoff run ... -j 8 --release`` for ``pme_lane``,
``catawba_pme`` and ``catawba_pme_eco1`` in turn, then ``make checks``.
``signoff/pending`` was empty. The three levels were signed off with the
release bars::

   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS catawba_pme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS catawba_pme_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The run rebuilt every GDS of the working build of the sixth crosstalk run
byte for byte. The lane's is that of the first sign-off::

   3bf044e4ba85e9bc...  pme_lane/6_final.gds          (first sign-off: 3bf044e4...)
   5aba5dc8d12b3b21...  catawba_pme/6_final.gds       (first sign-off: a45eb822...)
   6c63df3733c7fedf...  catawba_pme_eco1/6_final.gds  (first sign-off: f9d8c180...)

The release runs compared their figures with ``runs/signoff.csv`` (check
``record``, 15, 16 and 17 items), which the whole runs of ``make record`` on
the working build had written (commit ``41b7eea``)::

   pme_lane          setup_slack_ns=0.050184 hold_slack_ns=0.010004 power_mw=53.06 placed 23,442
   catawba_pme       setup_slack_ns=0.078427 hold_slack_ns=0.010479 power_mw=248.54 placed 24,621
   catawba_pme_eco1  setup_slack_ns=0.052294 hold_slack_ns=0.008472 power_mw=248.72 engine_placed_cells=118486

ECO 1 met its goals: 998 cells added, 901 removed, none moved, 179 resized
(SLVT swaps of base cells), engine 118,486 placed cells against 120,000. Its
frozen check passed with the except list that ``scripts/eco_frozen_except.py``
wrote from the stage's lists (926 names).

The check lines of each level's release run are excerpted in
``runs/release13_second/``.

Own checks
----------

``make checks`` of the release run passed every own check but the ECO's
crosstalk check (``xtalk-eco1``), with the same figures as the working
build's: the yield rules, the placed-cell breakdowns, the lane views' check,
flat timing of both engines (base +50.1 ps at SS and +10.0 ps at FF, skew
69.9 / 53.2 ps; ECO +50.1 / +8.5 ps, skew 73.5 / 55.7 ps), the four-state reset
checks, the scan shift of every chain (16 chains, no mismatch), the
floorplan checks, the released testbench on the ECO, and ``xtalk-base``. The
whole run took 112 minutes.

Crosstalk
---------

Under the router's window-aware model (b), func mode, setup at SS and hold
at FF, from the sixth crosstalk run on the working build, whose GDS equal the
release build's:

============== ============== ============== ======================
level          setup          hold           rule
============== ============== ============== ======================
lane           +21.4 ps       +9.5 ps        met
base top       +18.3 ps       +7.2 ps        met
flat base      +6.0 ps        +7.1 ps        met
ECO top        -88.3 ps (132) +5.5 ps        not met
flat ECO       -73.2 ps (76)  -6.6 ps (24)   not met
============== ============== ============== ======================

DRC
---

Each top's release run drew 231 of the 1,152 windows, and the lane's 39 of
195 (its GDS, and the further draws of the first sign-off, are unchanged).
A further draw with ``--seed 2`` on the working build's GDS passed at each top
(``signoff run ... --only drc --seed 2``, 81 minutes each on 2 threads), so up
to 462 windows of each top were checked; overlap between the two draws was
not counted.

Not run
-------

CI ran on a clean clone of ``90843d0``, whose scripts equal those of
``41b7eea`` (13 of 13 passed). No glitch or noise check was run.

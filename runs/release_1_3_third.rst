Release 1.3, third sign-off
===========================

The third sign-off of release 1.3 takes the lane and the base top of the
second sign-off and ECO 1 as the seventh crosstalk run mends it: the ECO keeps
the base gates of its changed registers where they can stay, repairs before
routing with a setup margin for the crosstalk model, and its crosstalk step
keeps the flow's dont-use list. The function, the RTL, the constraints, the
bench and the locked files are unchanged. Commit ``76e0fb2`` was checked out
with an empty ``build/`` beside the locked files and built with ``make signoff
THREADS=8`` on 2026-12-25 (98 minutes): synthesis, both base levels
to GDS and their views, the ECO stage and its views, ``signoff run ... -j 8
--release`` for ``pme_lane``, ``catawba_pme`` and ``catawba_pme_eco1`` in turn,
then ``make checks``. ``signoff/pending`` was empty. The three levels were
signed off with the release bars::

   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS catawba_pme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS catawba_pme_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The run rebuilt every GDS of the working build byte for byte. The lane's and
the base top's are those of the second sign-off::

   3bf044e4ba85e9bc...  pme_lane/6_final.gds          (second sign-off: 3bf044e4...)
   5aba5dc8d12b3b21...  catawba_pme/6_final.gds       (second sign-off: 5aba5dc8...)
   5caeb9698a175f21...  catawba_pme_eco1/6_final.gds  (second sign-off: 6c63df37...)

The release runs compared their figures with ``runs/signoff.csv`` (check
``record``), whose lane and base-top rows the whole runs of ``make record`` at
``41b7eea`` wrote and whose ECO rows the ECO's whole run on the working build
of ``b7143e6`` wrote (commit ``76e0fb2``)::

   pme_lane          setup_slack_ns=0.050184 hold_slack_ns=0.010004 power_mw=53.06 placed 23,442
   catawba_pme       setup_slack_ns=0.078427 hold_slack_ns=0.010479 power_mw=248.54 placed 24,621
   catawba_pme_eco1  setup_slack_ns=0.078392 hold_slack_ns=0.008797 power_mw=248.611 engine_placed_cells=118792

ECO 1 met its goals: 536 cells added, 133 removed, none moved, 150 resized
(SLVT swaps of base cells), engine 118,792 placed cells against 120,000. Its
frozen check passed with the except list that ``scripts/eco_frozen_except.py``
wrote from the stage's lists (158 names).

The check lines of each level's release run are excerpted in
``runs/release13_third/``.

Own checks
----------

``make checks`` of the release run passed every own check (exit 0): both
crosstalk checks (``CROSSTALK PASS``, with the same figures as the committed
summaries of the sixth and seventh crosstalk runs), the yield rules, the
placed-cell breakdowns, the lane views' check (16 groups of each view within
10 ps), flat timing of both engines (base +50.1 ps at SS and +10.0 ps at FF,
skew 69.9 / 53.2 ps; ECO +50.1 / +8.8 ps, skew 71.6 / 54.3 ps; shift mode
passes too), the four-state reset checks, the scan shift of every chain
(16 top chains and the lane's, no mismatch), the floorplan checks, the
hand-off SDC read-back, and the released testbench on the ECO's patched RTL
and both its netlists (10 of 10 runs each). The ECO stage's endpoint
comparison passed before routing.

Crosstalk
---------

Under the router's window-aware model (b), func mode, setup at SS and hold
at FF, on the release run's own parasitics (``make checks``):

============== ============== ============== ======================
level          setup          hold           rule
============== ============== ============== ======================
lane           +21.4 ps       +9.5 ps        met
base top       +18.3 ps       +7.2 ps        met
flat base      +6.0 ps        +7.1 ps        met
ECO top        +9.4 ps        +7.2 ps        met
flat ECO       +3.8 ps        +6.9 ps        met
============== ============== ============== ======================

Factor 1 and the window-free bound (a), setup / hold in ps, failing endpoints
in brackets: lane +50.1 / +10.0 and +23.1 / -15.4 (130); base top +78.9 /
+10.5 and +16.3 / -27.6 (56); ECO top +78.8 / +8.8 and +17.7 / -31.1 (28);
flat base +50.1 / +10.0 and +12.7 / -50.7 (387); flat ECO +50.1 / +8.8 and
+18.2 / -51.3 (377). The bound is reported and is not the rule.

DRC
---

Each top's release run drew 231 of the 1,152 windows and the lane's 39 of
195. The lane's GDS is unchanged since the first sign-off, whose three further
draws covered 85 of its windows. On the working build's GDS, equal to the
release build's, three further draws ran at each top (``signoff run ...
--only drc --seed N -j 2``, 75 to 77 minutes each), all PASS with no marker
beyond the 15 rules that stock blocks break:

================== ====== ======== ========================= ==================
level              seed   windows  stock markers             GDS
================== ====== ======== ========================= ==================
catawba_pme        2      231      548,690 (second sign-off) ``5aba5dc8...``
catawba_pme        3      231      550,100                   ``5aba5dc8...``
catawba_pme        4      231      549,217                   ``5aba5dc8...``
catawba_pme_eco1   2      231      548,764                   ``5caeb969...``
catawba_pme_eco1   3      231      550,496                   ``5caeb969...``
catawba_pme_eco1   4      231      549,692                   ``5caeb969...``
================== ====== ======== ========================= ==================

``scripts/drc_windows.py`` on the record run's draw and the three further
draws counts 471 distinct windows of 1,152 at each top (221, 220, 219 and 223
at the base top, 221, 220, 220 and 223 at the ECO; a clip is placed by its
shapes, so the counts are lower bounds).

Not run
-------

CI ran on a clean clone of ``76e0fb2`` with an empty ``HOME`` (13 of 13
passed, beside the release run). No glitch or noise check was run.

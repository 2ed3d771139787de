Release 1.3
===========

Release 1.3 analyses crosstalk at every level and adds crosstalk repair to
the flows, with the function unchanged. The lane and the base top take a
repair stage under the router's window-aware model after detailed routing,
and ECO 1 is applied again by its own stage, with a crosstalk step after its
routing, on the new base top. Commit ``4f20018`` was checked out with an empty
``build/`` and built with ``make signoff THREADS=8`` on 2026-12-24:
synthesis, both base levels to GDS and their views, the ECO stage and its
views, ``signoff run ... -j 8 --release`` for ``pme_lane``, ``catawba_pme``
and ``catawba_pme_eco1`` in turn, then ``make checks``. ``signoff/pending``
was empty. The three levels were signed off with the release bars::

   SIGNOFF PASS pme_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS catawba_pme: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS catawba_pme_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The checkout lay where no ``../shared/lock`` was found, so the lane's and the
base top's ``lock`` checks had nothing to compare and were not applicable;
the ECO's run, started after the folder was made visible there, passed it.
``signoff run signoff/LEVEL.toml --only lock`` then passed for the lane and
the base top in the same checkout (3 of 3 items each), and the record runs
of ``make record`` on the working build had passed it at all three levels.

The whole run took 111 minutes, beside DRC draws on other cores. It rebuilt every GDS of the working build of the
fifth crosstalk run byte for byte, and each differs from release 1.2's::

   3bf044e4ba85e9bc...  pme_lane/6_final.gds          (release 1.2: 0b01e0fe...)
   a45eb82243f212d0...  catawba_pme/6_final.gds       (release 1.2: d9f914f3...)
   f9d8c180e4358832...  catawba_pme_eco1/6_final.gds  (release 1.2: 2d5df598...)

The release runs compared their figures with ``runs/signoff.csv`` (check
``record``), which the whole runs of ``make record`` on that working build had
written (commit ``4f20018``)::

   pme_lane          setup_slack_ns=0.050184 hold_slack_ns=0.010004 power_mw=53.06 placed 23,442
   catawba_pme       setup_slack_ns=0.058661 hold_slack_ns=0.010321 power_mw=248.42 placed 25,985
   catawba_pme_eco1  setup_slack_ns=0.04528 hold_slack_ns=0.009868 power_mw=248.68 engine_placed_cells=119879

``make checks`` passed every own check but the two crosstalk checks, which
fail on the rule as the section below gives. Flat timing (``figures-flat``
and ``figures-flat-eco1``), in func mode:

============================ ============ ============ =========================
engine                       setup, SS    hold, FF     clock skew SS / FF
============================ ============ ============ =========================
base                         +50.1 ps     +10.0 ps     68.2 / 55.6 ps
ECO                          +50.1 ps     +9.8 ps      74.8 / 60.8 ps
============================ ============ ============ =========================

The yield rules, the placed-cell breakdowns, the lane views' check, the
four-state reset checks, the scan shift of every chain of the routed
netlists, the floorplan checks and the released testbench on the ECO's
patched RTL and netlists (10 of 10 runs) passed.

The check lines of each level's release run are excerpted in
``runs/release13/``.

The ECO's frozen figures
------------------------

From the ECO's release sign-off run (check ``frozen``, start: the routed base
top of this release; goals from its configuration):

====================== ======= ===============================
figure                 value   goal
====================== ======= ===============================
cells_added            968     at most 1,000
cells_removed          842
cells_resized          2,154   (the swaps to SLVT in place)
cells_moved            0       at most 0
nets_rerouted          2,827
engine_placed_cells    119,879 at most 120,000
====================== ======= ===============================

Crosstalk
---------

From ``make checks`` of the release run (``make xtalk-base``, ``make
xtalk-eco1``), on sign-off's parasitics of that run, worst slack in ps in
func mode with failing endpoints; setup at SS, hold at FF. (a) is the
window-free bound, (b) the router's window-aware model at coupling 2, which
the specification's rule takes. Shift mode meets every reading in setup, and
its hold equals func's.

==================== ======== ========== =========== ======= =========== ========
level                setup f1 setup (a)  setup (b)   hold f1 hold (a)    hold (b)
==================== ======== ========== =========== ======= =========== ========
``pme_lane``         +50.1    +23.1      +21.4       +10.0   -15.4 (130) +9.5
``catawba_pme``      +57.7    -18.5 (9)  -40.4 (13)  +10.3   -26.2 (155) +9.5
``catawba_pme_eco1`` +45.5    -84.7 (89) -97.4 (94)  +9.8    -38.5 (212) +8.2
flat base            +50.1    -65.0 (6)  -122.4 (10) +10.0   -41.2 (496) +9.5
flat ECO             +50.1    -75.2 (73) -125.2 (54) +9.8    -52.9 (590) -3.7 (2)
==================== ======== ========== =========== ======= =========== ========

Against release 1.2 (first crosstalk run): lane (b) +10.9 / -3.3 ps, base
top -156.7 (131) / -2.4 (12), ECO top -257.1 (563) / -3.2 (6), flat ECO
-180.1 (385) / -2.1 (4). The summaries equal those of the fifth run
(``runs/xtalk/summary_base_run5.rpt``, ``summary_eco1_run5.rpt``) line for
line.

Factor 1 equals sign-off's slack within 1.0 ps on every binding figure, and
the model at coupling 1 equals factor 1. The rule is met by the lane and not
by the base top, the ECO top or the flat engines; the fifth crosstalk run
record names the failing endpoints and their causes.

What was fixed
--------------

=================================== ====================================================
class                               change
=================================== ====================================================
lane: hold at its input ports       the lane's stage: 237 cells (delay cells and
                                    buffers) for hold, sizes and threshold swaps for
                                    setup; (b) hold -3.3 to +9.5 ps, setup +10.9 to
                                    +21.4 ps
base top: setup on long crossbar,   the top's stage: 440 cells and resizes after
sequencer and lane-port nets        routing, (b) setup -156.7 to -40.4 ps (131 to 13
                                    endpoints)
base top: hold at the store's SRAM  the same stage, with delay cells: (b) hold -2.4 to
inputs and the stream outputs       +9.5 ps, flat +9.5 ps; the stream outputs held 40 ps
                                    late for flat hold
ECO: the ECO's own cones            sized and buffered under the model, base cells held;
                                    116 cells
ECO: base paths that its cones      2,154 base logic cells swapped from LVT to SLVT in
load                                place; (b) setup -257.1 to -97.4 ps (563 to 94)
ECO: frozen placement               the ECO's repair before routing moved nine base
                                    cells by a site on the new top; its script now puts
                                    them back
clock trunks                        no change: the tree builder's double-spacing rule
                                    stays (specification, "Crosstalk", "Clock trunks")
noise cures                         none; no net needed one where sizing and buffering
                                    served
=================================== ====================================================

No net was given a spacing rule or a shield by the project. The router's
repair buffers and sizes, and within its rounds may route late long nets
again on faster layers; the failing classes that remain are named in the
fifth run's record.

DRC draws
---------

Every GDS changed, so each level got three further draws beside the record
run's, on the working build, whose GDS equals the release build's, each with
``signoff run signoff/LEVEL.toml --only drc --seed N`` and its own
``--out``. Every draw passed, with no marker outside the rules that stock
blocks break too. ``scripts/drc_windows.py`` placed the clips on the window
grid.

==================== ======= ============ ============ ===========================
level                seed    clips        distinct     result
==================== ======= ============ ============ ===========================
``pme_lane``         default 39 of 195    39           PASS, 24,698 stock markers
``pme_lane``         2       39           38           PASS, 24,202 stock markers
``pme_lane``         3       39           39           PASS, 22,791 stock markers
``pme_lane``         4       39           39           PASS, 24,077 stock markers
``pme_lane``         all                  85 of 195
``catawba_pme``      default 231 of 1,152 220          PASS, 552,112 stock markers
``catawba_pme``      2       231          221          PASS, 549,940 stock markers
``catawba_pme``      3       231          221          PASS, 550,426 stock markers
``catawba_pme``      4       231          222          PASS, 549,486 stock markers
``catawba_pme``      all                  471 of 1,152
``catawba_pme_eco1`` default 231 of 1,152 220          PASS, 555,408 stock markers
``catawba_pme_eco1`` 2       231          221          PASS, 553,485 stock markers
``catawba_pme_eco1`` 3       231          220          PASS, 553,374 stock markers
``catawba_pme_eco1`` 4       231          222          PASS, 552,368 stock markers
``catawba_pme_eco1`` all                  473 of 1,152
==================== ======= ============ ============ ===========================

Each further draw of a top took 78 to 81 minutes on two threads, and of the
lane a few minutes on one, beside other runs.

The default draw is that of the record run on the working build. The release
run's own draw is the same default draw on the same GDS. The distinct counts
are lower bounds, because the script places a clip by the centre of its
shapes.

Not done
--------

The crosstalk rule is not met at the base top, the ECO top and the flat
engines, so ``make checks`` fails on its two crosstalk checks. No glitch or
noise check at receivers; no reading of clock crosstalk under (b). DRC covered
only the sampled windows above. SRAM timing, power and IR drop rest on the
kit's typical-only SRAM views and the requirements' macro power, so they are
estimates.

Releases
========

Each release was built by ``make signoff`` from a clean checkout of its commit
with an empty ``build/``, and every level was signed off with the release bars
and ``signoff/pending`` empty. The lane is signed off before the tops, because
their ``levels`` check needs the lane's own run. Every GDS is written with
fixed time stamps, so a rebuild of the same commit at the same thread count
gives the same files.

To rebuild a release, check out its commit and run ``make signoff`` with an
empty ``build/``. The lock check compares the checkout with the current locked
files, which only grow, so first restore from ``main`` every locked file that
the commit lacks (for release 1.3, ``signoff/catawba_pme_eco2.limits.toml``).

======= =========== ========================== ==========================================================
release commit      record                     what it brought
======= =========== ========================== ==========================================================
1.0     ``31b4936`` ``release_1_0.rst``        the lane and the top, signed off for the first time
1.1     ``fa0182d`` ``release_1_1.rst``        placed cells recovered at the clock, function and
                                               constraints of release 1.0
1.2     ``ef227e6`` ``release_1_2.rst``        functional ECO 1 on the routed top of release 1.1, as the
                                               level ``catawba_pme_eco1``
1.3     ``4f20018`` ``release_1_3.rst``        crosstalk timing at every level and repair stages in both
                                               base flows, with the rule met at the lane only
1.3     ``41b7eea`` ``release_1_3_second.rst`` top chains, repair and tree bound of the sixth crosstalk
                                               run, with the rule met at every level but the ECO
1.3     ``76e0fb2`` ``release_1_3_third.rst``  ECO 1 mends its cones in place, and the rule is met at
                                               every level
======= =========== ========================== ==========================================================

Releases 1.0 to 1.2
-------------------

In releases 1.0 and 1.1 window 8 could start, and a step could end, before
the 64 beats of plane kz = 8 had arrived (review row E2). With ``spec_valid``
low for about 1,000 cycles after beat 511 the readout started with input
still open. With about 2,000 cycles the step ended early, beats 512 to 575
were taken as beats 0 to 63 of the next step, and every later step was 64
beats off without an error. Workloads that hold ``spec_valid`` high, like the
sign-off workload, never meet it. Release 1.2 mends it whether or not the
framing check is on, and the testbench's ``last_plane`` run fails on the
release 1.1 RTL and passes on release 1.2.

The RTL, constraints, testbench and cases of release 1.1 stay as released
under ``rtl/``, ``constraints/``, ``tb/`` and ``tests/cases/``, and the
changes of release 1.2 are the patches in ``eco/``. Commits after ``ef227e6``
add the ECO's hand-off views and the crosstalk checks and leave every layout
as it was. From ``e1a8a3c`` on, ``make signoff`` ends with a failed ``make
checks`` until the crosstalk rule is met.

Release 1.3
-----------

Release 1.3 was signed off three times, and the third sign-off is the
release. Its lane and base top are those of the second sign-off byte for byte,
and its ECO differs. The lane is also that of the first sign-off.

==================== =============== =============== ===============
level                first           second          third
==================== =============== =============== ===============
``pme_lane``         ``3bf044e4...`` ``3bf044e4...`` ``3bf044e4...``
``catawba_pme``      ``a45eb822...`` ``5aba5dc8...`` ``5aba5dc8...``
``catawba_pme_eco1`` ``f9d8c180...`` ``6c63df37...`` ``5caeb969...``
==================== =============== =============== ===============

The figures of release 1.2 come from its release run at ``ef227e6`` and those
of release 1.3 from its third sign-off (run ``release13c``). The crosstalk
figures are those of the first, sixth and seventh crosstalk runs.

======================================== ============= ============= ============= ============= =============
figure                                   lane 1.2      lane 1.3      base top 1.3  ECO top 1.2   ECO top 1.3
======================================== ============= ============= ============= ============= =============
checks passed                            29            29            30            31            31
setup slack at SS, func (ps)             +37.3         +50.2         +78.4         +26.4         +78.4
hold slack, worst corner (ps)            +8.3          +10.0         +10.5         +5.8          +8.8
crosstalk under (b), setup / hold (ps)   +10.9 / -3.3  +21.4 / +9.5  +18.3 / +7.2  -257.1 / -3.2 +9.4 / +7.2
flat engine under (b), setup / hold (ps)                             +6.0 / +7.1   -180.1 / -2.1 +3.8 / +6.9
flat clock skew at SS (ps)                                           69.9          60.5          71.6
static IR drop, worst rail               0.47%         0.47%         0.92%         0.92%         0.92%
cells added by the ECO                                                             873           536
placed cells, engine                                                 118,389       116,459       118,792
placed cells, level                      23,205        23,442        24,621        23,639        25,024
power, workload, with the lanes (mW)     53.1          53.1          248.5         248.2         248.6
======================================== ============= ============= ============= ============= =============

The SLVT shares of release 1.3 were read again from the routed DEFs of the
release build with ``scripts/check_figures.tcl`` in the router on 2 threads,
and equal those of the release run's ``make checks``: the lane 1,307 of 23,442
cells, the base top 2,917 of 24,621, the ECO top 3,226 of 25,024, and the
engine 8,145 of 118,389 before ECO 1 and 8,454 of 118,792 after its swaps.

Hand-off views
--------------

``make views`` writes GDS, LEF, netlist, SPEF, the SDC of each mode and
Liberty at SS, TT and FF for both base levels into ``build/<level>/views/``,
and the ECO level's into ``build/catawba_pme_eco1/views/``. They are built and
never committed.

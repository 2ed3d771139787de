Release 1.4 repairs
===================

Four faults of the laid-out levels of release 1.4 were repaired, and the
repairs went into one new layout of release 1.4 rather than an ECO of the
routed levels. The RTL repairs change the base top's logic, so the base top
was laid out again from synthesis, and ECO 1 and ECO 2 were applied again by
their own stages on it. The lane's netlist is unchanged (the repairs there
touch simulation-only checks), and its layout rebuilt to the same GDS.

Repairs
-------

============================================ =========================== ==========================================
fault                                        repair                      test
============================================ =========================== ==========================================
flags lost when an APB reset meets a status  ``371f13f``: a launch also  ``reset_launch``, 21 phases, base 0x0F,
launch                                       needs the synchronized      ECO 1 0x0F and 0x10, ECO 2 0x2F and 0x10
                                             alive flag, on both sides
assertions fire in test mode                 ``4506b58``: checks off     ``scan``, shift and shift/capture bursts
                                             from a shift until a reset  in mid-step, then resets and two steps
                                             of four cycles
base top reads out before beat 575           ``58c91d9``: window 8 waits ``input_pause``, pauses of 2,000 and
                                             for the input count         1,500 cycles before beats 512 and 575
clock-layer rule misses ``pclk`` and the     ``0353bad``, ``c058ff9``:   bad inputs in the record "Clock-layer
lane clock feeds                             every clock port judged,    run 1"
                                             lane clock pins carry the
                                             tree on
============================================ =========================== ==========================================

Each test fails on the RTL of ``e8d3ef0``, before the repairs, and passes
after them (record "Tests 1"). The clock-layer report found no violation at
any level before or after, so no level was routed again for it.

Layout
------

The build was made on commit ``4091862`` with ``make route-top``,
``make eco1`` and ``make eco2`` at 8 threads (ECO 2's stage at 4).

========================================= ============ ============
figure                                    ``a3e6822``  this build
========================================= ============ ============
lane placed cells, GDS                    23,754,      23,754,
                                          ``a04fbe19`` ``a04fbe19``
base top, synthesized cells               19,151       18,736
base top, cells of the crosstalk repair   43 + 28      27 + 744
after routing (setup + hold)
base top placed cells                     25,014       24,730
ECO 1 cone cells added / removed          257 / 119    520 / 709
ECO 1 repair and crosstalk cells          402 + 132    456 + 146
ECO 1 placed cells                        25,686       25,143
engine placed cells                       120,702      120,159
ECO 2 spares taken by the patch           37           36
ECO 2 spares taken by the slew repair     none         2
ECO 2 nets routed anew                    84           82
========================================= ============ ============

The repaired base top synthesizes to 415 cells fewer. The clock-layer rule
gives the four nets into the lanes' clock pins the router's per-net rule,
which moves the global route of the top. Under the crosstalk model after
routing the new layout read -23.7 ps of hold where the old had read -5.8, and
the repair closed every endpoint to about +10 ps with 744 cells. On the
layout of ``a3e6822`` the same rule alone had given 804 hold cells (record
"Clock-layer run 1"), so the growth follows the rule's move of the routes,
not the RTL. The engine is 159 cells over its goal, against 702 on the
layout before, and the miss stands in ``signoff/pending``.

ECO 1 compares its patched netlist with a base netlist that synthesis built
anew, and its cone comparison moves 315 endpoints, against 249 in release
1.2.

ECO 2
-----

On the new base the spare flops change: ``sts_data[33]`` takes
``spare_02_flop_clk``, ``flags_unsent[5]`` takes ``spare_20_flop_clk`` and
``overflow[5]`` keeps ``spare_00_flop_pclk``. The stage's names check
stopped on the old name in the constraint patch and the sign-off
configuration, which were renewed. The cut now reads, for each pin, the
proven copy of its signal nearest it, and the repair treats slew:

* ``spare_32_nand2/B`` read ``net272``, the output of an inverter at the west
  edge 360 um away, at 1,098 ps in the router's estimate. It now reads the
  inverter's input at its copy nearest the spare (``_00006_``) through
  ``spare_32_inv``, at 46 ps.
* ``_07359_``, a net with ten loads driven by an ``OR3x1``, gets
  ``spare_00_buf`` in front of ``eco1_cell_172/B``.
* Every rewired net whose pins span over 100 um (five of them) is held to
  M4 to M7.

Sign-off's first electrical check on this base found 14 pins over the slew
limit, the last four:

::

   fail slew/func/SS: 14 pins over; worst spare_35_nand2/B 0.4466 ns (at most 0.32), _21095_/A1 0.4405 ns (at most 0.32)

With the changes above four remain, all on ``eco1_net_25``::

   fail slew/func/SS: 4 pins over; worst spare_35_nand2/B 0.4285 ns (at most 0.32), _21095_/A1 0.4226 ns (at most 0.32)

That net is driven by ECO 1's ``INVx1`` ``eco1_cell_24`` at x = 235 um, and
the spare NAND2 that reads it stands at x = 338 um. The top's spare clusters
lie between x = 310 and 403 um, so no spare buffer or inverter is within
75 um of the driver, and the net has no proven copy nearer the spare. The
miss stands in ``signoff/pending``.

Sign-off
--------

Each level was signed off on this build with ``signoff run ... --record``,
one level at a time, at 8 threads for the lane and the base top and 12 for
the ECO tops::

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS catawba_pme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL catawba_pme_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN catawba_pme_eco2 (not signed off): 28 passed; open: electrical, goals; not applicable: antenna, rebuilt, faults, record

ECO 1's goals::

   fail cells_added: 1122 (at most 1000)
   fail engine_placed_cells: 1.2016e+05 (at most 1.2e+05) [open: ...]

The engine count stands in ``signoff/pending``. The cell count was not
pending during the run and is added to ``signoff/pending`` after it. ECO 2
adds, removes, moves and resizes no cell, and its frozen check passed 6 of 6.
It is open on the engine count and on the four slew misses, both pending.

========================= ========== ========== ========== ===========
figure                    lane       base top   ECO 1      ECO 2
========================= ========== ========== ========== ===========
setup at SS, ps           +44.8      +88.3      +42.9      +42.5
hold at FF, ps            +9.7       +10.6      +7.5       +7.5
power, mW                 53.2       249.0      249.1      249.1
static IR drop            0.47%      0.92%      0.92%      0.92%
mutants, all / control    96.7 / 70  96.7 / 80  100 / 80   100 / 80
excepted endpoints        0          232        240        244
========================= ========== ========== ========== ===========

Own checks
----------

``make checks-base``, ``checks-eco1`` and ``checks-eco2`` ran on the same
build after the sign-off runs had left their parasitics. The base group passed. ECO 1's group passed but
for ``xtalk-eco1``. ECO 2's group failed ``cells-eco2`` (three hold buffers
reach no sink after the rewiring, cause not traced) and ``xtalk-eco2``, and
passed the others it ran: yield rules, flat timing, the reset X and scan checks, the base testbench on its RTL and netlists, and its own equivalence run (EQUIVALENT).

Crosstalk, worst slack in ps, ``func``, setup at SS and hold at FF, with
sign-off's parasitics:

================ ========== ========== ===============
level and check  factor 1   (b)        (c), failing
================ ========== ========== ===============
lane setup       +44.8      +23.2      -0.7 (1)
lane hold        +9.7       +7.7       -10.9 (125)
base top setup   +89.4      +21.0      -27.8 (60)
base top hold    +10.6      +9.9       -17.6 (39)
flat base setup  +44.8      +11.9      -29.9 (199)
flat base hold   +9.7       +7.7       -34.6 (354)
ECO 1 setup      +42.5      -42.2 (98) -103.4 (190)
ECO 1 hold       +7.5       +5.5       -24.6 (74)
ECO 2 setup      +43.0      -42.1 (97) -106.7 (200)
ECO 2 hold       +7.5       +5.5       -26.2 (92)
flat ECO 1 setup +44.8      -12.7 (27) -90.7 (366)
flat ECO 2 setup +44.8      -13.8 (32) -92.3 (379)
================ ========== ========== ===============

Not run
-------

* No clean release run (``make signoff`` on a fresh checkout with an empty
  ``build/``) was made, and no further DRC draws beyond the sign-off runs'.
* The base top's netlists were not run with the three new testbench runs.
* ECO 1's added cells and the engine count miss their goals, and ECO 2
  misses the slew limit at four pins. These stand in ``signoff/pending``.
* The crosstalk rule (b) is missed at both ECO tops. Their worst endpoints
  are the spectrum store's write data and the sequencer's cycle count, which
  ECO 1's cones rebuild; ECO 1's repair under the model did not close them
  on the new base, and no repair was tried in this session.
* ECO 2's cell breakdown fails on three hold buffers that reach no sink.

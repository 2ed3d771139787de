Release 1.4 ECO mends
=====================

The layout of "Release 1.4 repairs" (runs ``rel14r``, commit ``4091862``)
missed three figures at the ECO tops that the layout before the repairs had
met or stated: ECO 1's added cells, the crosstalk rule (b) at both ECO tops,
and ECO 2's cell breakdown. The mends went into the ECO stages, and both ECO
levels were built again by them on the same base. The lane and the base top
are unchanged: their GDS are those of ``rel14r`` byte for byte
(``a04fbe19``, ``618d5f9c``). Every level was signed off again.

The build was made with ``make eco1`` and ``make eco2`` on the stages of
commit ``734e367`` (4 threads each), on the base of ``rel14r``.

Causes and mends
----------------

ECO 1's added cells
~~~~~~~~~~~~~~~~~~~

On the repaired base, 133 changed registers lost their base gates: synthesis
gave their D input a different top gate in the patched netlist than in the
base (``u_store.write_data``: ``AO32`` in the base, ``AO21`` in the patched
netlist, once the enable moved from ``beat_load`` to ``beat_capture``). The
comparison then rebuilt their cones from the patched netlist and removed
the old ones: 79 changed registers kept their gates, against 212 before the
repairs.

``224f381``: where no known swap serves, the comparison now searches for the
cheapest replacement of one to three leaf signals of the register's own base
cone by signals of its new cone, confirms it on all 512 signature words, and
tries it as a swap on the registers after it. On the listings of ``rel14r``
alone this gave 217 kept registers, 243 cells added and 120 removed.

``91e4f5d`` (tools): the patched sequencer decides both outcomes of each
stream handshake ahead, so that ``spec_valid`` and ``spec_first`` drive only
the last selects, but synthesis merged the selects into chains of up to 17
cells behind ``spec_valid`` (``in_count[8]`` at -110 ps in its own report).
ECO 1's synthesis now holds the ten select nets. In the same report the
worst path from ``spec_valid`` or ``spec_first`` then has +84 ps, and the
patched netlist has 19,103 cells against 19,232.

Crosstalk rule (b) at the ECO tops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the two changes above, the worst endpoint under (b) moved from the
sequencer's cycle count to ``u_sequencer.ik_shift[1]``, behind a net of
eleven base gate pins that the comparison moves onto one new signal. ECO 1's
repair after routing stopped at -67 ps under the router's model with one
change, since at an area price of 20 each further step gained less than it
cost. ``734e367`` (tools): the repair now pays up to 81 (the router's highest
price for a near miss) at high effort, and reached +5.8 ps under the model
with 181 cells.

ECO 2's cells without a sink
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cut rebuilt ``u_apb_regs.rdata_q[5]``'s D input from signals deeper than
its old gates and moved the register's D pin, which left its ``OAI22``, the
``OA332`` before it and the three hold buffers behind it without a load. The
cell breakdown counts only hold buffers, so it named three; the layout of
the first ECO 2 build had left the ``OAI22`` without a load in the same way.

``0dcc9ca``: the cut first tries the same search with the rule that a
replaced leaf keeps a load elsewhere, and rewires only the leaf pins (here
``_21118_/A1`` to ``A3``), so the register keeps its gates and hold cells.
The assign step follows every net that the rewiring frees back through the
cells that lose their last load and stops the stage if it finds one. On the
cut of ``rel14r`` it stops::

   eco2_spares: FAIL: the rewiring leaves 5 cells without a sink: hold20651 (HB3xp67_ASAP7_75t_L), hold20378 (HB2xp67_ASAP7_75t_L), hold20177 (HB1xp67_ASAP7_75t_L), _21120_ (OAI22x1_ASAP7_75t_L), _21118_ (OA332x1_ASAP7_75t_L)

On the new cut it writes ``every cell that had a sink keeps one``.

Figures before and after
------------------------

================================= ================= ================= =================
figure                            before the        ``rel14r``        this build
                                  repairs (s5)
================================= ================= ================= =================
ECO 1 changed registers that      212               79                221 (133 by a
keep their gates                                                      searched swap)
ECO 1 cone cells added / removed  257 / 119         520 / 709         227 / 105
ECO 1 repair / crosstalk cells    402 / 132         456 / 146         197 / 181
ECO 1 cells added (goal 1,000)    791               1,122             605
ECO 1 placed cells                25,686            25,143            25,230
engine placed cells (120,000)     120,702           120,159           120,246
ECO 2 spares in the patch / slew  37 / none         36 / 2            36 / 1
ECO 2 nets routed anew            84                82                77
cells without a sink, ECO 2       not counted       5 (3 hold         0
                                                    buffers)
================================= ================= ================= =================

Crosstalk (b) on one extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures stated before the repairs were read on the flow's extraction
(``6_final.spef``), those of ``rel14r`` on sign-off's. All three layouts were
timed again here on the flow's extraction, ``func`` setup at SS under (b)
(``tools/xtalk.mk``, reading ``aim2``), in ps with the failing endpoints in
brackets. The layout before the repairs is the working build of run s5
(GDS ``def7ffae`` and ``12d2e41b``), kept on this machine. ``rel14r``'s
ECO 2 was built again from its ECO 1 by the stage of ``4091862`` for this
reading, and gave its GDS ``fee5c3cf`` byte for byte.

============= ================= ================= =================
level         before the        ``rel14r``        this build
              repairs (s5)
============= ================= ================= =================
ECO 1         -4.72 (7)         -49.79 (118)      +25.95 (0)
ECO 2         -7.41 (11)        -50.35 (119)      +18.28 (0)
============= ================= ================= =================

On sign-off's extraction, ``rel14r`` read -42.2 (98) and -42.1 (97). This
build's readings on sign-off's extraction are under "Own checks" below.

Sign-off
--------

Each level was signed off with ``signoff run ... --record``, one level at a
time at 8 threads: the lane on commit ``1a5d741`` and the base top on
``0dcc9ca`` (neither commit changes their layouts), and both ECO tops on
``974e448``, with the pending list of ``47282e5``::

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS catawba_pme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN catawba_pme_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN catawba_pme_eco2 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Both ECO tops are open on the engine count alone::

   fail engine_placed_cells: 1.2025e+05 (at most 1.2e+05) [open: 120,246 placed cells against 120,000 ...]

ECO 1's goal of added cells reads 605 and passes, and its frozen check
allows the 105 removed cells, 23 new sinks and 2 new pins. ECO 2 adds,
removes, moves and resizes no cell, passes its frozen check (6 of 6), its
equivalence and its electrical check. Before the full run, a run of
``--only electrical,goals`` on ECO 2 with the slew row still pending
reported ``nothing fails under the pending row catawba_pme_eco2:electrical:
remove the row``, and the row and ECO 1's row of added cells were taken out
of ``signoff/pending`` (``47282e5``).

========================= ========== ========== ========== ===========
figure                    lane       base top   ECO 1      ECO 2
========================= ========== ========== ========== ===========
setup at SS, ps           +44.8      +88.3      +87.6      +86.8
hold at FF, ps            +9.7       +10.6      +7.4       +7.4
power, mW                 53.2       249.0      249.1      249.1
static IR drop            0.47%      0.92%      0.92%      0.92%
mutants, all / control    96.7 / 70  96.7 / 80  100 / 80   100 / 80
excepted endpoints        0          232        240        244
placed cells              23,754     24,730     25,230     25,230
========================= ========== ========== ========== ===========

GDS: lane ``a04fbe19``, base top ``618d5f9c``, ECO 1 ``9d08e7f0``, ECO 2
``29232812``.

Own checks
----------

``make checks-base``, ``checks-eco1`` and ``checks-eco2`` ran on the same
build after each level's sign-off run had left its parasitics, and all three
groups passed::

   own checks passed: yield-lane yield-top cells check-lane-views figures-flat tool-checks xtalk-base
   own checks passed: yield-eco1 cells-eco1 figures-flat-eco1 tool-checks-eco1 released-bench-eco1 xtalk-eco1
   own checks passed: yield-eco2 cells-eco2 figures-flat-eco2 tool-checks-eco2 xcheck-eco2 released-bench-eco2 xtalk-eco2 equiv-eco2

The tests that the issue names, before and after:

================= ===================================== =====================================
test              ``rel14r``                            this build
================= ===================================== =====================================
goal cells_added  1,122 (at most 1,000), FAIL           605, pass
``xtalk-eco1``    FAIL, (b) setup -42.2 ps (98)         PASS, (b) +19.3 / +5.5 ps
``xtalk-eco2``    FAIL, (b) setup -42.1 ps (97),        PASS, (b) +19.1 / +5.5 ps,
                  flat -13.8 ps (32)                    flat +11.4 / +5.5 ps
``cells-eco2``    FAIL, 3 hold buffers reach no sink    PASS, 0 (``hold_unresolved 0``)
================= ===================================== =====================================

Crosstalk, worst slack in ps, ``func``, setup at SS and hold at FF, with
sign-off's parasitics (summaries in ``runs/release_1_4_mends/xtalk``):

================ ========== ========== ===============
level and check  factor 1   (b)        (c), failing
================ ========== ========== ===============
ECO 1 setup      +86.8      +19.3      -31.3 (99)
ECO 1 hold       +7.4       +5.5       -24.6 (43)
ECO 2 setup      +86.6      +19.1      -33.9 (113)
ECO 2 hold       +7.4       +5.5       -26.1 (48)
flat ECO 1 setup +44.8      +11.4      -42.1 (245)
flat ECO 2 setup +44.8      +11.4      -61.4 (244)
flat ECO 2 hold  +7.4       +5.5       -32.2 (322)
================ ========== ========== ===============

The base levels read as in "Release 1.4 repairs" (lane +23.2 / +7.7, base top
+21.0 / +9.9, flat +11.9 / +7.7 ps under (b)). Flat timing of the ECO 2
engine: setup +44.7 ps at SS, hold +7.4 ps at FF, skew 50.4 ps. The clock
layer rule finds no violation at ECO 1 or ECO 2. A scratch walk of both
routed ECO databases from every cell output, not kept in the repository,
found no cell without a load; on ``rel14r``'s ECO 2 it found ``hold20651``.

CI passed 15 of 15 steps on a clean clone of ``974e448`` with an empty HOME
in about 23 minutes (run ``ci26``).

Not run
-------

* No clean release run (``make signoff`` on a fresh checkout with an empty
  ``build/``) was made, and no DRC draws beyond the sign-off runs'.
* The ECO levels' hand-off views (``make views-eco1``, ``views-eco2``) were
  not written again.
* The engine stays 246 placed cells over its goal, pending: the base top's
  hold repair under the crosstalk model after routing (744 cells) is not
  cured, and ECO 1's crosstalk step adds 181 cells.

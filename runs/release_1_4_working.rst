Release 1.4 working build
=========================

This record gives the state of release 1.4 on the working build of commit
``faea673`` (run s5 of the record "Spare cells run 1"). It is not the release
run: that run is ``make signoff`` on a clean checkout, and it has not been
made, because the engine goal is not met. Each level was built with
``make views-top``, ``make eco1`` and ``make eco2`` on 6 to 8 threads, and
signed off one level at a time with ``signoff run ... --record``, which also
renews ``runs/signoff.csv``. The lane's GDS is that of run s3 byte for byte
(``a04fbe19...``), and its sign-off run of s3 stands for it.

Verdicts
--------

::

   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS catawba_pme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN catawba_pme_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL catawba_pme_eco2 (not signed off): 28 passed; failed: electrical; open: goals; not applicable: antenna, rebuilt, faults, record

The lane's line is from its run on s3, whose GDS the lane of s5 equals. The
record runs wrote the figures of the three tops into ``runs/signoff.csv``.

========================= ========== ========== ========== ===========
figure                    lane       base top   ECO 1      ECO 2
========================= ========== ========== ========== ===========
setup at SS, ps           +44.8      +73.8      +74.5      +74.5
hold at FF, ps            +9.7       +8.5       +4.2       +4.2
power, mW                 53.2       248.9      249.0      249.0
excepted endpoints        0          232        240        244
engine placed cells                             120,702    120,702
========================= ========== ========== ========== ===========

ECO 1's goals fail only on the engine count, which stands in
``signoff/pending``. ECO 2 also fails the electrical check::

   fail slew/func/SS: 3 pins over; worst spare_24_aoi21/A1 0.4474 ns (at most 0.32), load_slew13268/A 0.3673 ns (at most 0.32)

Its cut reads ``net13251``, a repeated APB write-data wire in the south
channel, for ``spare_24_aoi21``, and adds about 180 um of wire from the
repeater at x 199 um to the spare at (330, 55) um. The stage's repair checks
setup and hold of the changed endpoints, not slew. Either the cut must take
the equivalent net nearest its spare (the repeater's output, ``net13252``, is
one), or the repair must put a spare buffer in front of a slow load. The miss
stands in ``signoff/pending``. ECO 2's frozen check passed 6 of 6, with no
cell added, removed, moved or resized, and its crossings, exceptions and
equivalence passed.

Figures
-------

WNS in ps, ``func`` mode, setup at SS and hold at FF, with failing endpoints
in brackets. Factor 1 is sign-off's reading. The crosstalk readings (a), (b)
and (c) come from ``make xtalk-base``, ``xtalk-eco1`` and ``xtalk-eco2`` on a
copy of the build without sign-off's parasitics, so they read the flow's
extraction (``6_final.spef``) and are previews of the check on sign-off's.

==================== ============ ================== =================== =========================
level                factor 1     (a) bound          (b) model, the rule (c) clock trees bound
==================== ============ ================== =================== =========================
``pme_lane``         +40.9 / +9.8 +32.3 / -4.2 (3)   +11.5 / +9.5        -2.3 (2) / -1.2 (2)
``catawba_pme``      +71.7 / +8.9 +37.9 / -7.5 (5)   -3.0 (5) / +5.1     -34.1 (119) / -16.3 (83)
flat base            +40.9 / +8.9 +32.3 / -26.6 (82) -45.5 (6) / +5.1    -75.9 (310) / -26.5 (216)
``catawba_pme_eco1`` +71.7 / +4.4 +35.7 / -7.6 (5)   -4.7 (7) / +3.3     -36.2 (101) / -16.3 (84)
flat ECO 1           +40.9 / +4.4 +32.3 / -25.5 (7)  -45.6 (7) / +3.3    -75.9 (333) / -27.0 (122)
``catawba_pme_eco2`` +71.7 / +4.4 +38.0 / -9.8 (5)   -7.4 (11) / +3.3    -40.6 (112) / -16.1 (83)
flat ECO 2           +40.9 / +4.4 +32.3 / -22.1 (6)  -45.6 (8) / +3.3    -76.0 (337) / -29.4 (121)
==================== ============ ================== =================== =========================

The rule under (b) fails at the tops (``u_ik.product_re[36]``,
``product_im[75]``) and flat (``u_lane3/u_input.inbound_tag[10]`` at -45.5 ps,
the lanes' FFT ``y_im[74]``). ECO 2 reads 2.7 ps worse than ECO 1 under (b):
its reroute moved couplings, and it may not size a cell. Reading (c) keeps the
pattern of release 1.3: most of its hold misses are port paths whose reference
register's clock moves with the same tree.

Cells
-----

========================= ======== ======== ============ ============
level                     lane     base top ECO 1 top    ECO 2 top
========================= ======== ======== ============ ============
placed cells              23,754   25,014   25,686       25,686
spare cells               110      488      488          488
spare cells used          0        0        0            37
engine                                      120,702      120,702
========================= ======== ======== ============ ============

GDS
---

========================= ====================
level                     sha256 (first 8)
========================= ====================
``pme_lane``              ``a04fbe19``
``catawba_pme``           ``38e39ffb``
``catawba_pme_eco1``      ``def7ffae``
``catawba_pme_eco2``      ``12d2e41b``
========================= ====================

Every level's GDS changed against release 1.3 (``3bf044e4``, ``5aba5dc8``,
``5caeb969``). No further DRC draw was run on the new GDS; only the draw of
each sign-off run covered it.

Own checks run on this build
----------------------------

* ECO 2 on s5, on a copy of the build with the flow's parasitics: scan shift
  through every chain (SCAN SHIFT PASS, the lengths of the integration
  notes), floorplan checks (FLOORPLAN CHECK PASS), reset X on its RTL and on
  its routed netlist (RESET X PASS), yield rules (YIELD RULES PASS, 48 spare
  flops padded), ``make equiv-eco2`` (EQUIVALENT), and flat timing: setup
  +40.8 ps at SS, hold +4.4 ps at FF, skew 56.0 ps over ``clk`` at SS, SLVT
  8.0% of the engine, lane utilization 50.6%, widest channel 11.904 um
  (FIGURES PASS). The released testbench passes unchanged on ECO 2's RTL,
  synthesized and routed netlists (``make released-bench-eco2``).
* The lane, the base top and ECO 1 on s3, whose lane is s5's: scan shift,
  floorplan checks, reset X on the RTL and yield rules all pass, and ``make
  equiv-lane`` gives EQUIVALENT.
* Crosstalk at every level: CROSSTALK FAIL, as in the table above.
* Not run on s5: flat timing of the base and of ECO 1, the released testbench
  on ECO 1's netlists, the hand-off views of ECO 2 and further DRC draws.

CI (``.ci/run``) passed 15 of 15 on a clean clone of ``8697476`` with an
empty ``HOME``.

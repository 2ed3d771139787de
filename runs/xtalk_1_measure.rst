Crosstalk run 1: measurement of release 1.2
===========================================

This run times the layouts of release 1.2 (commit ``ef227e6``, GDS
``0b01e0fe...``, ``d9f914f3...`` and ``2d5df598...``) with their coupling
capacitance read four ways, at every level and flat. No layout changed. The
inputs are the sign-off run's netlists and parasitics of each level, taken
from a copy of the release run's build; the scripts are those of
``make xtalk-base`` and ``make xtalk-eco1`` at the commit that adds this
record.

Parasitics
----------

Sign-off's SPEF keeps the coupling between nets. Its extraction grounds every
coupling under 0.1 fF and lists the rest as coupling capacitors, and its
timing then reads the file at factor 1, that is with each coupling counted as
ground. One file serves all three corners, since the kit has one set of RC
rules.

========================= ============ ================ ==========================
level                     couplings    net pairs        coupling share of wire C
========================= ============ ================ ==========================
``pme_lane``              657,796      328,898          51.8%
``catawba_pme``           873,700      436,850          50.4%
``catawba_pme_eco1``      937,394      468,697          51.9%
========================= ============ ================ ==========================

Half of every level's wire capacitance is coupling, so no extraction with
couplings kept was needed: the readings below all take sign-off's own files.

Readings
--------

========= ===========================================================================
reading   what is read
========= ===========================================================================
factor 1  every coupling as ground, as the sign-off command times it
(a)       the window-free bound: every coupling at factor 2 on the late side and 0
          on the early side, from two reads of the file (``read_spef -max`` and
          ``-min`` with ``-coupling_reduction_factor``)
(b)       the router's window-aware model at coupling 2 on the same parasitics,
          which counts only neighbours whose timing windows meet the victim
========= ===========================================================================

For (b) every other factor of the model is set to the plain tables of the
sign-off timer (late and early factors 1, no stacked-input, pin, port or
cover terms, fitted terms off, crosstalk terms on), so that it differs from
sign-off's timing by the coupling alone. At coupling 1 it gives factor 1's
slack to 0.06 ps at every level, mode and corner. Each run loads a copy of
the design, and the model's setting is never written to a database.

All readings run in the router's timer. The installed OpenROAD reads
``-coupling_reduction_factor`` but leaves a net's load as it was (20.69 fF on
``load_slew20496`` at factors 1 and 2, against 33.13 fF in the router), so a
first try of (a) there gave the top +21.2 ps where the router gives -22.5 ps.
At factor 1 the router's timer gives sign-off's slack within 0.4 ps on every
binding figure (1.3 ps on the ECO's setup). The lane's shift setup is a
port-to-port scan path with 600 ps in hand, whose clock reference the two
timers take from different registers (567.3 ps here, 600.4 ps in sign-off).

Results
-------

Worst slack in ps, func mode, and failing endpoints in brackets. Setup is
read at SS and hold at FF. Sign-off is the release 1.2 run of ``ef227e6``.

==================== ========== ========= ================= =================
level and check      sign-off   factor 1  (a) bound         (b) model
==================== ========== ========= ================= =================
lane setup           +37.3      +37.0     +13.2             +10.9
lane hold            +8.4       +8.7      -25.3 (197)       -3.3 (2)
base top setup       +50.2      +50.2     -22.5 (21)        -156.7 (131)
base top hold        +8.6       +8.7      -22.1 (30)        -2.4 (12)
ECO top setup        +26.4      +27.7     -142.1 (191)      -257.1 (563)
ECO top hold         +5.8       +5.7      -33.1 (127)       -3.2 (6)
flat setup           (+37.0)    +37.0     -56.1 (51)        -148.4 (77)
flat hold            (+8.6)     +8.7      -19.4 (69)        -2.4 (12)
flat ECO setup       (+21.1)    +21.1     -154.4 (226)      -180.1 (385)
flat ECO hold        (+5.7)     +5.7      -32.4 (172)       -2.1 (4)
==================== ========== ========= ================= =================

Flat figures in brackets come from the own flat check of the release run.
Shift mode gives the same hold figures (one or two more failing endpoints
under (a)) and keeps over 470 ps of setup slack at every level under both
readings. Every level fails the crosstalk rule of the specification, so
release 1.2 is not fit to hand over as it stands.

The delta against factor 1 by class, on the base top, from
``summary_base.rpt`` (largest delta of any endpoint in the class):

=========================== ============ ============ ============ ============
class                       (a) setup    (b) setup    (a) hold     (b) hold
=========================== ============ ============ ============ ============
sequencer and control       -244 ps      -375 ps      -137 ps      -103 ps
channel buses and crossbar  -242 ps      -375 ps      -133 ps      -91 ps
clock-gate enables          -160 ps      -257 ps      -72 ps       -51 ps
scan                        -180 ps      -258 ps      -123 ps      -79 ps
resets                      -130 ps      -249 ps      -71 ps       -90 ps
APB and configuration       -97 ps       -231 ps      -125 ps      -86 ps
macro inputs                -99 ps       -162 ps      -38 ps       -37 ps
=========================== ============ ============ ============ ============

The largest (b) setup deltas fall on long, weakly driven nets. The worst
base-top path runs from ``u_sequencer.row_shift[1]`` through four ``BUFx2``
repeaters with 110 to 170 ps edges to ``u_lane3/cfg_row_shift[1]``; each
stage takes about 150 ps under (b) against 60 at factor 1. The same kind of
chain carries the crossbar's wide selects (``_24491_`` with 39 loads,
``load_slew21423`` and ``load_slew21424``). Under (a) the hold misses come
from the clock tree: factor 0 on the launch branch and 2 on the capture
branch move the two apart. The lane's worst (a) path is a port path
(``scan_in[0]`` to ``u_transpose.g_bank[0].write_slot``) whose clock
reference and capture register sit on different branches, 14.4 ps short.
The (b) hold misses are small: two lane input ports (``ctl_depth_comp[1]``,
``li_valid``), the write data of ``u_store``'s first two SRAMs at the top, and
``u_store.write_data`` registers at the ECO.

Clock
-----

Arrival spread over every clock pin of ``clk``, flat, in ps:

================ ========== ========== ========== ==========
reading          late, SS   mean, SS   late, FF   mean, FF
================ ========== ========== ========== ==========
factor 1         66.8       60.5       52.2       47.7
(a)              78.3       60.8       58.7       48.0
(b)              66.8       60.5       52.2       47.7
================ ========== ========== ========== ==========

These are the ECO engine's; the base engine's differ by under 1 ps. Under
(a) coupling widens the late spread by 11.5 ps at SS, and the midpoint
spread, the figure of the own skew check, stays at 60.8 ps against its limit
of 100 ps. The model of (b) leaves every clock arrival as at factor 1, so it
gives no reading of clock crosstalk.

Sensitive nets
--------------

From ``make -f tools/xtalk.mk xtalk-nets`` (SS, func). The share is coupling
over total capacitance; the largest coupling is one neighbour's sum.

================= ============ ====== ============ ============= =============
level             class        nets   worst share  median share  largest
================= ============ ====== ============ ============= =============
``pme_lane``      clock        413    40.8%        8.4%          1.77 fF
                  reset        9      73.5%        24.6%         3.66 fF
                  scan_en      191    46.1%        4.9%          2.37 fF
                  gate enable  78     73.3%        36.8%         2.37 fF
                  SRAM control 14     51.4%        1.7%          6.17 fF
``catawba_pme``   clock        344    40.6%        6.7%          1.68 fF
                  reset        41     76.6%        23.7%         4.70 fF
                  scan_en      188    83.9%        6.0%          5.34 fF
                  gate enable  26     75.9%        14.8%         1.50 fF
                  SRAM control 9      31.6%        0.7%          1.97 fF
                  into a lane  1,373  80.9%        44.9%         8.04 fF
ECO top           clock        344    41.3%        7.1%          2.02 fF
                  reset        47     76.6%        29.5%         4.70 fF
                  into a lane  1,373  80.9%        45.2%         8.04 fF
================= ============ ====== ============ ============= =============

The noise cures, run under the model in a trial that was taken back, change
nothing in the lane beyond five resized cells. At the top they name 4,203 nets
(RSZ-9972) and change 4,063, 887 of them sensitive: 863 of the lanes' port
nets, 17 reset nets, 6 SRAM control nets and 3 clock-gate enables. No clock
net and no ``scan_en`` net gets a cure. The ECO top gives 4,644 and 4,507.
The cures act in the design repair, so they were neither routed nor timed.

Across the hierarchy
--------------------

``make xtalk-hierarchy`` bounds, rather than extracts, the coupling that
neither level sees, because the extractor cannot take the lane's wiring
into the top four times over. The top routes no signal wire over a lane on
any layer: its only wires inside a lane's box are the pin entries (42 um of
M4), and 3,387 um of wire runs within 0.288 um of a lane's edge, the reach of
the rules' coupling tables. The bound counts every such wire at the densest
capacitance of its layer as coupling to a switching lane net, and the lane's
351 port nets likewise; the top's worst net gains 31.0 fF and the lane's
7.1 fF (``li_tag[12]``). Timed flat with the bound at factor 2 added as load:

========= =============== ============ ============ ===============================
check     level           without      with bound   largest change at an endpoint
========= =============== ============ ============ ===============================
setup SS  base engine     +37.3 ps     +37.3 ps     -306.9 ps (425.7 to 118.8 ps)
setup SS  ECO engine      +20.6 ps     +17.8 ps     -307.3 ps (416.6 to 109.3 ps)
hold FF   base engine     +5.0 ps      +5.0 ps      -44.7 ps (114.7 to 70.0 ps)
hold FF   ECO engine      +6.0 ps      +6.0 ps      -44.9 ps (114.3 to 69.4 ps)
========= =============== ============ ============ ===============================

The bound is timed on top of factor 1, because the timer that runs it leaves
the reading's coupling factor without effect, so its figures are the
boundary's own share and add to the deltas above. For hold the bound takes
away the ground capacitance that would turn into coupling, which a factor 0
reading then drops. The largest changes fall on the lanes' input registers
(``u_lane0/u_input.inbound_data[69]``) and the crossbar registers that drive
them, which have hundreds of ps in hand. Shift mode was not timed.

Clock trunks
------------

No decision on a wider rule for the clock trunks on M5 and above is drawn
from this run. The clock nets are the least coupled class at every level
(median share 6.7% to 8.4%, worst 41%), no noise cure picks a clock net, and
under (a) coupling widens the late arrival spread by 11.5 ps against a skew
of 60.8 ps. The (a) hold misses of the lane, however, come from factor 0 on
one clock branch and 2 on another, and (b) gives no clock reading, so the
trunks' own share of that spread still has to be taken apart before a rule
is chosen.

Review items
------------

* The ECO top's narrowest hold, the scan hop into
  ``u_assembler.g_entry[5].beat_q[250]`` (+5.7 ps), reads -0.4 ps under (a)
  and +3.8 ps under (b). It passes the rule and fails the bound.
* The worst setup path of the ECO, from ``field_ready`` into
  ``u_sequencer.row_count[3]`` (+28.7 ps at factor 1), reads -72.7 ps under
  (a) and -98.6 ps under (b).

Not covered
-----------

No glitch or noise check was run at any receiver. Only the one RC corner of
the kit exists. Couplings under 0.1 fF were grounded by the extraction. The
lane's wires under the top's and the top's over the lanes are not in either
level's extraction; the bound above covers them.

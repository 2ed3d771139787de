Crosstalk run 6: scan chain order and the top's repair
======================================================

This run closes the crosstalk rule at the lane, the base top and the flat base
engine. The lane is unchanged: rebuilt with the new scripts it gave the same
GDS as release 1.3 (``3bf044e4...``). The base top and ECO 1 were rebuilt from
the floorplan on. The figures come from the working build of commit
``90843d0`` (``make views``, then ``make record`` and ``make checks-base`` and
``make checks-eco1`` at ``41b7eea``, which changes only records);
the trials below were made on work copies of the same scripts and are not in
the build.

Causes
------

The fifth run left three classes of setup misses under the model (b) at the
base top and flat:

* Func-mode scan paths from the west edge into the far lanes. Each top chain
  ran from ``scan_in`` into its lane pieces first, so ``scan_in[13]`` crossed
  560 um of the die, through 14 repeater stages on M6 and M7, into
  ``u_lane3/scan_in[3]``. It arrived at 99% of the period after the lane's
  clock pin, and the lane's own input delay cell (``HB1xp67`` driving
  10.4 fF) then took 206 ps at SS. The top read -40.4 ps, flat -122.4 ps.
* Weak drivers on long crossbar and sequencer nets. The path into
  ``u_lane3/li_data[90]`` ran from an ``SDFHx1`` driving 17.8 fF (229 ps slew)
  through an ``INVx2`` and a ``BUFx2`` with 23 to 25 fF each. The repair after
  routing had stopped on ``u_sequencer.slot_phase[0]`` ("further steps gained
  less than they cost") and never reached them.
* Flat, the same drivers into ``u_lane3``'s ``row_y`` and ``inbound_tag``.

Fixes
-----

* The stitcher puts each top chain's own flops first and its lane pieces
  last, and gives every chain with pieces at least one own flop. A lane's
  ``scan_out`` is gated by ``scan_en``, so in func mode the way back to the
  west edge launches nothing, and the hop into a lane starts at a register in
  the centre. Chains 7 and 14, with three pieces, had no own flop in the first
  trial and still missed flat (-69.6 ps into ``u_lane3``).
* The top's setup repair after routing no longer stops where the worst end
  stays out of reach. It goes on to close the ends within reach, keeps those
  that already meet, and lets the worst slack get no worse. The setting is
  taken off before the database is written, so ECO 1's repairs run as before.
* The top's tree builder takes ``-max_skew 25`` in place of 50.
* The crosstalk timing sets ``set_joint_inputs 0``. The router's timer takes
  two inputs of one gate that carry one signal as switching together, and
  sign-off's timing takes them one at a time; an AO32 on the worst path read
  5 ps slower, and factor 1 fell 4.8 ps (base top) and 5.8 ps (ECO top) under
  sign-off's setup slack, which the check's tolerance of 2 ps failed.

The ECO's cone comparison now follows inverter pairs along a chain: with the
pieces last, the chain after a top flop runs through the lanes and through
repair inverters to its ``scan_out`` gate, and the comparison stopped with
"the chain after u_ik.product_re[216] reaches no scan_out gate".

Trials
------

Each line is a rebuild of the base top from the floorplan (about 3 minutes on
8 threads) with the lane of release 1.3, then ECO 1 (about 2 minutes), judged
at the router's log and on sign-off's parasitics.

================================== ============ ============ ============ ==================
trial                              (b) setup    (b) hold     tree hold    cells after route
================================== ============ ============ ============ ==================
run 5 (release 1.3), router        -46.4        +9.8         3,274        8 + 432
pieces last, skew 25, router       +1.7         +9.2         2,492        37 + 587
same, sign-off's parasitics        +1.5         +8.9
same, flat                         -69.6 (1)    --
one own flop per chain, router     +6.8         +8.1         1,729        342 + 332
same, skew 50, router              +10.8        +9.3         1,406        136 + 2,110
================================== ============ ============ ============ ==================

"Tree hold" is the hold buffers of the tree's step, "cells after route" those
of the setup and hold steps after routing. At a skew bound of 50 the top came
to 26,203 placed cells, against 24,628 at 25.

ECO trials on the top of "one own flop per chain" (router's extraction):

================================================= ========== ======== ==============
ECO crosstalk step                                (b) setup  added    note
================================================= ========== ======== ==============
as in release 1.3                                 -125.0     998      taken, 179 swaps
going on past the worst end, both ECO repairs     -172.9     1,138    over the goal
going on past the worst end, after routing only   -125.0     998      233 swaps
without ``-skip_cell_moves``                      -125.0     998      179 swaps
at ``-area_per_period 81``                        -122.2     1,001    over the goal
================================================= ========== ======== ==============

"Added" counts the stage's lists (cone, repair and crosstalk cells). None
closes the ECO. Its worst paths end on cone cells that the ECO placed
in free rows away from their loads (``eco1_cell_141``, an ``OA331x2`` with
14.5 fF and 34 ps of wire to ``u_sequencer.cycles[0]``), and the repair under
the model prices the miss of 13% of the period as out of reach.

Results
-------

Worst slack in ps, with failing endpoints, func mode; setup at SS, hold at FF
(``runs/xtalk/summary_base_run6.rpt`` and ``summary_eco1_run6.rpt``):

=========== ============ ================ ================ ================ ================
level       reading      setup, run 5     setup, run 6     hold, run 5      hold, run 6
=========== ============ ================ ================ ================ ================
lane        factor 1     +50.1            +50.1            +10.0            +10.0
lane        (a) bound    +23.1            +23.1            -15.4 (130)      -15.4 (130)
lane        (b) model    +21.4            +21.4            +9.5             +9.5
base top    factor 1     +57.7            +78.9            +10.3            +10.5
base top    (a) bound    -18.5 (9)        +16.3            -26.2 (155)      -27.6 (56)
base top    (b) model    -40.4 (13)       +18.3            +9.5             +7.2
ECO top     factor 1     +45.5            +52.1            +9.8             +8.5
ECO top     (a) bound    -84.7 (89)       -58.2 (93)       -38.5 (212)      -29.4 (112)
ECO top     (b) model    -97.4 (94)       -88.3 (132)      +8.2             +5.5
flat base   factor 1     +50.1            +50.1            +10.0            +10.0
flat base   (a) bound    -65.0 (6)        +12.7            -41.2 (496)      -50.7 (387)
flat base   (b) model    -122.4 (10)      +6.0             +9.5             +7.1
flat ECO    factor 1     +50.1            +50.1            +9.8             +8.5
flat ECO    (a) bound    -75.2 (73)       -59.0 (94)       -52.9 (590)      -49.8 (456)
flat ECO    (b) model    -125.2 (54)      -73.2 (76)       -3.7 (2)         -6.6 (24)
=========== ============ ================ ================ ================ ================

Run 5's factor 1 and (b) were read with the timer's joint inputs; run 6's
without. Sign-off at factor 1 (``make record``): lane +50.2 / +10.0 ps, base
top +78.4 / +10.5 ps, ECO top +52.3 / +8.5 ps; factor 1 of the check is within
0.5 ps of each. Flat skew over ``clk`` (flat timing at factor 1): 69.9 ps at
SS and 53.2 ps at FF for the base engine, 73.5 and 55.7 ps for the ECO's.

The ECO's worst (b) endpoints are the sequencer's counters and shift
registers and the store's write data (132 in all), on paths from
``spec_valid`` and ``spec_first`` through its cone cells. Flat, the ECO
engine also misses hold on 24 endpoints (-6.6 ps, ``abandon_pending`` and the
store's write data from ``spec_first``): flat timing counts the stream
inputs' delays from a mean clock arrival 12 ps earlier than the top alone
does, and the ECO's repair keeps 5 ps.

Cells: the base top has 24,621 placed cells (25,985 in run 5), the engine
118,389 with the lanes. ECO 1 added 998 cells by sign-off's count (goal
1,000), removed 901, moved none and resized 179 (SLVT swaps); the engine has
118,486 placed cells against its goal of 120,000. The top's tree step put in
1,729 hold buffers (3,274 in run 5).

What it decides
---------------

The new chain order, the top's repair setting and the skew bound stand, and
the lane, base top and ECO were signed off on them by ``make record``. The
rule is met at the lane, the base top and the flat base engine. It is not met
at the ECO top or the flat ECO engine, and ECO 1 has two cells left of its
goal of 1,000.

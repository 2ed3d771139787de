Crosstalk run 5: the repair stages in the flow and in ECO 1
=============================================================

This run puts the crosstalk repair into the flows as stages that make runs,
rebuilds the lane, the base top and ECO 1 from the floorplan on, and times
them with the crosstalk check. It is the working build of commit ``c5a8001``
(stages in ``tools/xtalk_route_repair.tcl``, ``tools/xtalk/eco_repair.tcl``
and ``flow/scripts/eco1_route.tcl``). Sign-off figures at factor 1 come from
``signoff run ... --only slack`` (ECO: ``slack,frozen,placement,goals``) on
that build, and the crosstalk figures from ``make xtalk-base`` and ``make
xtalk-eco1`` on those runs' parasitics. Router figures are from the stage's
own log, on the router's extraction.

The stages
----------

* Lane and base top: after detailed routing (``POST_DETAIL_ROUTE_TCL``) the
  router repairs under its window-aware model at coupling 2, first setup,
  then hold and setup together with the kit's delay cells offered, margins
  5 ps, and takes the model off before the database is written.
* ECO 1: after its incremental routing, the router repairs the ECO's own
  cells under the model with every base cell held; then base logic cells on
  the paths that still miss are swapped from LVT to their SLVT twins in place
  (same footprint, no wire change), and the ECO's cells are repaired once
  more. No base cell moves, and the step stops if one has.

How the stages came to be
-------------------------

Each line is a build of both base levels, judged at the router's log or at
the crosstalk check, in order.

1. One repair of four rounds at the router's default price of area: lane
   +7.1 ps setup and +9.5 ps hold under the model with 238 cells; top 16 ps
   short in setup after 431 cells, its repair stopping with "further steps
   gained less than they cost" and 20,000 um2 of the core free.
2. The same at ``set_opt_config -area_per_period 20``: top +9.9 ps setup and
   +5.2 ps hold on the router's extraction with 1,602 cells; on sign-off's
   extraction the lane read +21.3 / +9.5 ps and the top +21.9 / +5.4 ps
   under (b), but flat timing failed: field_data hold -7.0 ps at factor 1
   (97 outputs) and -9.1 ps under (b), and two lane scan-input paths
   -85.4 ps in setup under (b). The flat mean clock arrival, from which the
   output delays count, lay 37 ps after the top's own at FF, against about
   13 ps in release 1.2; the new top's tree clocked the assembler 18 ps
   earlier.
3. A hold guard of 40 ps on the stream outputs at the tree's step (in place
   of 10 ps): the post-route repair then put 2,008 buffers into hold and
   ended 80 ps short in setup. Taken back.
4. The guard of 40 ps only in the post-route repair, and the lane's scan
   inputs taken at 65% of the period there (the top delivers them at up to
   63% in func mode, where the lane's constraints give 45%): with small
   buffers alone the repair spent 2,884 hold buffers on a top whose outputs
   read -37.9 ps under the model after routing, and setup stayed 72 ps
   short. Taken back.
5. Setup first, then hold with the delay cells offered (the stages as
   committed): lane setup -17.8 to +6.0 ps and hold -3.8 to +9.5 ps with 237
   delay and buffer cells; top setup -255.5 to -45.4 ps and hold -10.5 to
   +9.8 ps with 440 cells, the setup repair ending on
   ``u_sequencer.slot_phase[0]`` with too little gain a round.

ECO trials on the top of line 1 (work copies, not in the build):

============================================ ========= ========== =========== ===========
ECO step after routing                       ECO cells (b) setup  (b) hold    note
============================================ ========= ========== =========== ===========
own cells, default price                     978       -159.9     +1.0        router
own cells, price 20                          976       -169.7     +0.8        router
same, without hold repair before routing     935       -149.6     -3.0        router
own cells, then SLVT swaps (1,043), again    994       -126.6     +1.4        router
same, setup repair before routing under (b)  1,352     -87.8      +4.5        over goal
============================================ ========= ========== =========== ===========

The ECO's own cells cannot close the rule: the failing paths run through base
cells that the frozen placement holds, whose loads the ECO's cones raise (on
the worst crossbar path ``u_sequencer.slot_phase[0]`` went from 4 to 7 loads
and ``_21299_`` from 1 to 5, 100 ps at factor 1), and through new cones placed
in free rows away from their loads. Swaps to SLVT in place add no cell; a
repair before routing under the model closes more but takes the ECO over its
goal of 1,000 added cells.

Results
-------

Worst slack in ps, with failing endpoints, func mode; setup at SS, hold at FF:

=========== ============ ================ ================ ================ ================
level       reading      setup, 1.2       setup, this run  hold, 1.2        hold, this run
=========== ============ ================ ================ ================ ================
lane        factor 1     +37.0            +50.1            +8.7             +10.0
lane        (a) bound    +13.2            +23.1            -25.3 (197)      -15.4 (130)
lane        (b) model    +10.9            +21.4            -3.3 (2)         +9.5
base top    factor 1     +50.2            +57.7            +8.7             +10.3
base top    (a) bound    -22.5 (21)       -18.5 (9)        -22.1 (30)       -26.2 (155)
base top    (b) model    -156.7 (131)     -40.4 (13)       -2.4 (12)        +9.5
ECO top     factor 1     +27.7            +45.5            +5.7             +9.8
ECO top     (a) bound    -142.1 (191)     -84.7 (89)       -33.1 (127)      -38.5 (212)
ECO top     (b) model    -257.1 (563)     -97.4 (94)       -3.2 (6)         +8.2
flat base   factor 1     +37.0            +50.1            +8.7             +10.0
flat base   (b) model    -148.4 (77)      -122.4 (10)      -2.4 (12)        +9.5
flat ECO    factor 1     +21.1            +50.1            +5.7             +9.8
flat ECO    (b) model    -180.1 (385)     -125.2 (54)      -2.1 (4)         -3.7 (2)
=========== ============ ================ ================ ================ ================

Sign-off's own slack at factor 1 on this build: lane +50.2 / +10.0 ps, base
top +58.7 / +10.3 ps, ECO top +45.3 / +9.9 ps. The crosstalk check's factor 1
is within 1.0 ps of them (2.3 ps on the lane's shift setup, which is not
binding).

The lane meets the rule. The base top misses it on 13 endpoints: the scan
input ``u_lane3/scan_in[3]`` (-40.4 ps) and three crossbar outputs into
``u_lane3`` (``li_data[90]`` -26.9 ps), all into the far lane from the west
edge; ``field_ready`` into ``u_sequencer.slot_phase[0]`` (-25.0 ps, an
``OA21x2`` at its largest size driving 21.6 fF); and five clock-gate enables
of the assembler (-8.3 ps at most). Flat, the worst are lane scan-input
paths in func mode into ``u_lane3`` and ``u_lane2`` (-122.4 ps), whose lane
part crosses an ``HB1xp67`` input buffer with 10.4 fF of wire. Hold meets the
rule at every level but the flat ECO (two ``u_store.write_data`` registers,
-3.7 ps). ECO 1 misses setup on 94 endpoints in the sequencer and the store's
write data (-97.4 ps), against 563 in release 1.2.

Cells and counts
----------------

* Lane: 23,442 placed cells (23,205 in release 1.2); the stage added 237.
* Base top: 25,985 placed cells (23,638); the stage added 440. The tree's
  hold repair (``top_cts_post.tcl``, unchanged) put 3,274 hold buffers into
  this top against 1,488 in release 1.2; at its start hold read -168.5 ps
  (TNS -130.9 ns) against -84.9 ps. The cause is not traced; the lane's views
  changed with the lane's stage, and the top was placed and its tree built
  anew against them.
* ECO 1: 968 cells added by sign-off's count (the stage's lists: 618 cone
  cells, 236 repair cells before routing, 116 crosstalk cells), 842 removed, 0 moved, 2,154 base cells swapped to SLVT; engine
  119,879 placed cells against the goal of 120,000.
* The ECO's repair before routing had moved nine base cells by one site on
  this top; its script now puts every base cell back before legalizing its
  own cells, and the frozen check passes.

What it decides
---------------

The stages stand as committed, and release 1.3 is signed off with them. The
lane passes the crosstalk rule; the base top, the ECO top and both flat
engines do not, and stay open in the release record with the classes above.

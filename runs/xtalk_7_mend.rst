Crosstalk run 7: ECO 1 mends its cones in place
===============================================

This run closes the crosstalk rule at the ECO top and the flat ECO engine.
The lane and the base top are those of the sixth crosstalk run and of the
second sign-off of release 1.3, byte for byte (``3bf044e4...``,
``5aba5dc8...``); only ECO 1's stage changed, so only its GDS changed
(``6c63df37...`` to ``5caeb969...``). The figures of the taken build come
from the working build of commit ``b7143e6`` (``make views``, the ECO's
whole run of ``make record``, then ``make xtalk-eco1`` and ``make
checks-eco1``); the trials below were made on work copies of the same base
and are not in the build.

Causes
------

The sixth run left the ECO top 88.3 ps short of setup under the model (b) on
132 endpoints, and the flat ECO engine 6.6 ps short of hold on 24. Three
causes were found in the paths and the ECO's lists:

* The ECO rebuilt every changed register's cone from the new netlist. The
  store's 128 write-data registers changed only in their write enable, yet
  each lost its AO21 and OA21 and the two or three hold cells that the base
  flow had put on its path from ``spec_data``, and the ECO's repair had to
  put hold cells back, bit by bit (97 of the step's hold cells ended on
  ``u_store.write_data``). Hold took 240 of the 380 repair and crosstalk
  cells, and the 1,000-cell goal left none for setup.
* The new cells were first placed at the mean of all the pins of their nets.
  A wide base net with nine anchors outweighed the cell's own output wire to
  its register: ``eco1_cell_141`` stood 52 um from ``u_sequencer.cycles[0]``
  and ``eco1_cell_398`` 84 um from ``u_sequencer.row_shift[3]``, the two
  worst paths. The cone nets' boxes summed to 35,765 um.
* The repair before routing met setup with 22 ps to spare on wires without
  coupling; the model after routing then added up to 150 ps on the ECO's
  paths from ``spec_valid`` and ``spec_first``, where the crosstalk step may
  only size and buffer the ECO's cells.

Fixes
-----

* The cone comparison mends a changed register in place where it can. Where
  the base gate that drives it has the new gate's function (under the pin
  swaps that keep it) and serves that register alone, the gate stays with its
  place, wires and hold cells, and only its inputs whose signals changed move
  onto new logic; the same is tried one level further up. Where synthesis
  built the new gate differently (bit 29 of the write data is an OA21 on an
  AO21, bit 9 an AO21 on an OA21), the register's own base cone stays when
  swapping the old signals for the new ones that the other moves took them
  to gives the new function on every signature. 212 of the 249 changed
  registers keep their gates, 506 base pins move, the edit adds 256 cells
  (618 before) and removes 133 (901). The base nets whose signal changes
  (639) are not reused for new logic, and both repairs may buffer them.
* The new cells are first placed with each of their nets weighing one in
  all (the clique model): 10,013 um of net boxes.
* The repair before routing keeps 120 ps of setup margin, and 25 ps of hold
  guard on the stream inputs (10 ps before), since flat timing takes them
  from a mean clock arrival about 12 ps earlier than the top alone.
* The crosstalk step of the ECO now sets the flow's dont-use list, which it
  had lacked since it reads the routed database without the flow's loading
  step; in the first build of this run its repair had used three
  ``INVxp33`` cells.

The mended netlist was compared with the patched synthesis endpoint by
endpoint by the stage (``CHECK PASS``), and proved equivalent to the patched
RTL by sign-off's ``equiv`` check in the ECO's whole run and by ``make
equiv-eco1`` ("EQUIVALENT", with ``scan_en`` at 0). The first work copy of
the mending reused a base net by its old signature after a move had changed
its signal, and tied an inverter's input to its own output; the stage's
endpoint comparison stopped there ("50 gates never evaluated (a loop or an
undriven input)"), and nets whose signal changes are now kept out of reuse.

Trials
------

Each line is ECO 1's stage on the base top of ``41b7eea`` (about 2 minutes on
8 threads), judged by ``make xtalk-eco1`` on the flow's own extraction of the
ECO (the work copies had no sign-off run of the ECO), func mode, (b) setup at
SS and hold at FF, worst ps with failing endpoints; "--" marks a hold figure
that was not read before the next trial overwrote it. "Cells" is edit +
repair before routing + crosstalk step.

======================================== ================ ========= ================ =========== ==================
trial                                    ECO top setup    hold      flat setup       flat hold   cells
======================================== ================ ========= ================ =========== ==================
clique placement only                    -57.0 (89)       +7.0      -37.1 (4)        +2.5        618 + 304 + 286
+ gates kept where the function matches  -93.2 (69)       --        -73.9 (12)       --          292 + 101 + 39
+ setup margin 60 ps                     -34.6 (12)       --        -49.6 (3)        --          292 + 140 + 34
+ setup margin 120 ps                    -41.3 (11)       +7.0      -4.2 (1)         -7.0 (2)    292 + 182 + 31
+ changed nets open, guard 25, margin 60 -37.0 (19)       +7.5      -50.8 (3)        +3.0        292 + 192 + 59
same at margin 120                       -35.3 (7)        +7.0      +1.3             +2.3        292 + 258 + 52
+ cones kept under signal swaps, 60      -1.8 (1)         +6.9      +1.2             +2.5        256 + 175 + 144
same at margin 120                       +5.9             +7.0      +1.3             +2.4        256 + 184 + 83
same, dont-use list in the step (taken)  +2.5             +7.0      +1.4             +2.9        256 + 184 + 96
======================================== ================ ========= ================ =========== ==================

The step of the sixth run read -125.0 ps on the same extraction in its own
log. With the gates kept but without the margin, the worst paths ran from
``spec_valid`` through the ECO's new enable logic into kept base gates that
drive long base wires (``_30459_``, an ``AO32x2`` 43 um from
``u_sequencer.ik_shift[1]``), which no repair may touch; the margin and the
opened nets buffer them. At margin 120 without the signal swaps, the five
write-data bits that were still rebuilt needed hold cells at their D pins,
which then stood on the setup path of the enable (``write_data[29]``, three
``HB1xp67`` in series).

Results
-------

Worst slack in ps, with failing endpoints, func mode; setup at SS, hold at
FF, on the parasitics of the ECO's whole run of ``make record``
(``runs/xtalk/summary_eco1_run7.rpt``; run 6 from
``summary_eco1_run6.rpt``):

=========== ============ ================ ================ ================ ================
level       reading      setup, run 6     setup, run 7     hold, run 6      hold, run 7
=========== ============ ================ ================ ================ ================
ECO top     factor 1     +52.1            +78.8            +8.5             +8.8
ECO top     (a) bound    -58.2 (93)       +17.7            -29.4 (112)      -31.1 (28)
ECO top     (b) model    -88.3 (132)      +9.4             +5.5             +7.2
flat ECO    factor 1     +50.1            +50.1            +8.5             +8.8
flat ECO    (a) bound    -59.0 (94)       +18.2            -49.8 (456)      -51.3 (377)
flat ECO    (b) model    -73.2 (76)       +3.8             -6.6 (24)        +6.9
=========== ============ ================ ================ ================ ================

Shift mode meets the rule too (ECO top (b) hold +7.2 ps, flat +6.9 ps). Sign-off
at factor 1 (the ECO's record run): setup +78.4 ps, hold +8.8 ps; the check's
factor 1 is within 0.4 ps of it. The crosstalk check reads the flat late
clock spread over ``clk`` at 77.2 ps at SS and 58.1 ps at FF at factor 1,
76.3 and 57.9 ps under (a).

The ECO's (b) setup paths now end on the sequencer's shift registers from
``spec_valid``, with +9.4 ps at the top and +3.8 ps flat; the window-free
bound (a) meets setup at both and misses hold, as it does at every level.

Cells: ECO 1 adds 536 cells by sign-off's count (goal 1,000): 231 copied
logic cells, 23 flops, 2 port buffers, 184 repair cells before routing (69
delay cells, the rest buffers and inverters) and 96 in the crosstalk step (78
delay cells); it removes 133, moves none and swaps 150 base cells to SLVT. The
engine has 118,792 placed cells against its goal of 120,000 (118,486 in
run 6).

What it decides
---------------

The mending of changed cones, the clique placement, the repair margins and
the dont-use list of the crosstalk step stand. The crosstalk rule is met at
every level and flat. ECO 1 adds 536 cells (goal 1,000), removes 133, moves
none and swaps 150 base cells to their SLVT twins.

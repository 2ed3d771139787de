Crosstalk run 8: the clock trees under the bound
================================================

This run adds reading (c) to the crosstalk check and times it on the build of
the third sign-off of release 1.3 (commit ``76e0fb2``, GDS ``3bf044e4...``,
``5aba5dc8...`` and ``5caeb969...``), on the parasitics of its sign-off runs.
No layout changed. The figures come from ``make -f tools/xtalk.mk xtalk`` with
the levels of ``make xtalk-base`` and of ``make xtalk-eco1``, four threads a
run and two runs at a time (about 2.5 minutes each).

Reading (c)
-----------

Reading (b) leaves every clock arrival as at factor 1, and (a) doubles the
data nets too. Reading (c) traces the nets of the ``clk`` and ``pclk`` trees
from the ports through buffers, inverters and the clock pins of the clock
gates (413 nets in the lane, 447 at both tops), splits each level's
parasitics into the clock tree's sections and the rest, and reads the rest as
(b) does and the clock part with ``-coupling_reduction_factor`` 2 on the late
side and 0 on the early side. The constraints are read with the clock part at
factor 1, so their reference pins are those of (b). Each run checks itself
twice:

* Its clock arrivals equal those of (a) at every sink: the flat late spread
  over ``clk`` reads 56.9 ps under both at FF.
* With the clock part read again at factor 1, its worst slacks equal those of
  (b) to 0.01 ps at every level, mode and corner.

Each failing path is then reported under (c) and again under (b), and the
summary takes the lost slack apart by clock net (``clock_misses_base.tsv`` and
``clock_misses_eco1.tsv`` under ``build/xtalk``, of which
``runs/xtalk`` keeps the first 79 rows).

Results
-------

Worst slack in ps, func mode, failing endpoints in brackets; setup at SS,
hold at FF (``summary_base_run8.rpt``, ``summary_eco1_run8.rpt``):

=========== =========== ============ ============ ============= =============== ===============
level       check       factor 1     (a) bound    (b) model     (c) clocks      (c), reference
                                                                                paths as in (b)
=========== =========== ============ ============ ============= =============== ===============
lane        setup       +50.1        +23.1        +21.4         +10.2           
lane        hold        +10.0        -15.4 (130)  +9.5          -9.4 (157)      -0.7 (1)
base top    setup       +78.9        +16.3        +18.3         -43.0 (199)     -18.0 (88)
base top    hold        +10.5        -27.6 (56)   +7.2          -24.0 (80)      -8.2 (19)
ECO top     setup       +78.8        +17.7        +9.4          -56.3 (199)     -25.5 (93)
ECO top     hold        +8.8         -31.1 (28)   +7.2          -29.8 (45)      -7.8 (19)
flat base   setup       +50.1        +12.7        +6.0          -47.4 (372)     -47.4 (210)
flat base   hold        +10.0        -50.7 (387)  +7.1          -41.1 (483)     -26.4 (116)
flat ECO    setup       +50.1        +18.2        +3.8          -49.8 (449)     -49.8 (289)
flat ECO    hold        +8.8         -51.3 (377)  +6.9          -45.8 (491)     -26.7 (80)
=========== =========== ============ ============ ============= =============== ===============

Shift mode misses hold on the same endpoints (flat ECO 490) and keeps at
least 486 ps of setup. Hold at SS under (c) misses only on port paths, and
with the reference paths as in (b) only ``scan_in[9]`` into
``u_sequencer.row_rot[0]`` flat (-0.1 ps). The rule of (b) holds at every
level (``CROSSTALK PASS``).

Two lines of the base summary::

   func  hold  fast: 483 misses, worst -41.06 ps (165 input port, 256 output port, 62 register to register, 116 down to -26.35 ps with the reference paths as in (b))
       -8.21 ps (b +7.22): lost 15.5 = clock 33.1 + crpr -17.8 + register 0.2 + data 0.1; u_store.g_macro[2].u_sram.u_macro/wd_in[26] from u_store.write_data[26]$_DFF_P_/QN; clknet_3_0_0_clk +4.1 (26%), clknet_8_11_0_clk +2.4 (16%), clknet_7_1__f_clk +1.6 (11%)

Causes
------

Most misses are port paths, whose budget counts from a reference register of
the level without pessimism removal, so the whole tree's crosstalk on the
reference path (up to 24 ps at the top, 28 ps flat) counts against the port.
The neighbour's clock does not run through this tree, and with the reference
path as in (b) these misses pass. The rest are the top's SRAM write data,
whose macro clock leaves the tree two levels above the registers' leaves
(``clknet_3_0_0_clk`` and five more nets of 1 to 4 ps each), scan inputs and
stream inputs whose capture register sits far down the tree, and, flat only,
paths between the lanes and the crossbar, whose launch and capture part at
the root.

Trials with some clock nets left at factor 1 (as a shield would leave them),
flat and at the base top, func mode:

==================================================== ================ ================ ================ ================
nets at factor 1                                     top setup        top hold         flat setup       flat hold
==================================================== ================ ================ ================ ================
none (reading (c))                                   -43.0 (199)      -24.0 (80)       -47.4 (372)      -41.1 (483)
upper 15 of the top (``clk``, ``pclk`` to level 3)   -2.2 (4)         -2.4 (8)         -9.6 (67)        -18.9 (82)
same and the lane's 7 trunk nets                     -2.2 (4)         -2.4 (8)         -5.8 (17)        -9.7 (10)
every net with a non-default rule (153 and 7)        +17.4            +6.6             -5.5 (17)        +0.1
==================================================== ================ ================ ================ ================

The 15 upper nets of the top run 1.5 mm on M5 and M6, and the lane's 7 trunk
nets 0.46 mm in each lane. With them at factor 1 the top's setup misses only
through the reference register, and the flat engine misses on 17 paths of the
lanes' FFT pipelines, where the launching flop's clock-to-output and the data
path under the model take about 15 ps beside the clock.

What it decides
---------------

Reading (c) is reported and is not the rule. Its hold misses that pass with
the reference path as in (b) cannot occur and get no fix. The others are
repaired at the endpoint in the new base with the guards of the
specification's section on crosstalk, because their causes are spread over
many nets and shields on the upper trees would still leave the store's write
data and ``scan_in[9]``. Setup under (c) stays open.

Not covered
-----------

The clock part of (c) is window-free: no clock net's neighbours are checked
for switching at its edge. The lane-level trials of the table used the top's
net list for the lane's own file and were not repeated. The guards were not
tried in a repair.

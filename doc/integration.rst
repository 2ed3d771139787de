Catawba-PME integration
=======================

Catawba-PME is a strip of 711.936 x 153.408 um with its long axis east-west.
You place it between the force interpolation block to the north and the
forward transform and influence stage to the south. The spectrum enters
through the south edge and the fields leave through the north edge, both in
the central third, so the two stream neighbours connect straight across. The
top level, ``catawba_pme``, holds four instances of the hardened transform
lane, ``pme_lane``, and the central region between them. You receive views of
both levels, but you place only the top, whose GDS already contains the four
lanes. The behaviour at the ports and the register map are given in the
document Catawba-PME interface.

Outline
-------

All coordinates are in um from the lower-left corner of the die, which is the
origin of both the GDS and the LEF. From west to east the die holds lane 0,
lane 1, the central region, lane 2 and lane 3. Every lane stands between a
south and a north routing channel of 11.904 um that run the full width.
Lanes 2 and 3 are mirrored about the y axis, so the bus edge of every lane
faces the central region.

=============== ===================== ===================== ==============
object          x                     y                     orientation
=============== ===================== ===================== ==============
die             0 to 711.936          0 to 153.408
south channel   0 to 711.936          0 to 11.904
north channel   0 to 711.936          141.504 to 153.408
lane 0          0 to 143.424          11.904 to 141.504     N
lane 1          153.792 to 297.216    11.904 to 141.504     N
central region  307.584 to 404.352    0 to 153.408
lane 2          414.696 to 558.120    11.904 to 141.504     FN (mirrored)
lane 3          568.488 to 711.912    11.904 to 141.504     FN (mirrored)
=============== ===================== ===================== ==============

The width is four lanes of 143.424 um, four gaps of 10.368 um and a central
region of 96.768 um. The height is a lane of 129.600 um and two channels of
11.904 um. Every lane dimension and gap is a whole multiple of 1.728 um, the
common period of the placement site and the M1 to M7 tracks, so a lane placed
or mirrored at such a position keeps its pins on the top's tracks. The only
exception is the mirrored pair. Mirroring puts the lane's M5 clock pin half an
M5 pitch off the top's tracks, so lanes 2 and 3 are moved 0.024 um west. The
gap west of lane 2 is therefore 10.344 um, and lane 3 ends 0.024 um short of
the east edge of the die.

The lanes are 50.4% utilized. Inside a lane the three field macros stand along
the south edge and the two transpose macros along the north edge. The three
store macros of the central region stand on the south channel, under the
spectrum pins.

Pins
----

The top's signal pins are placed as follows. Every pin stays inside the
region given in the table, and the last column gives the span that the
routed layout actually uses.

======================================= ===== ===== ======= ===================== ====================
pins                                    count edge  layer   region (um)           drawn (um)
======================================= ===== ===== ======= ===================== ====================
``spec_*``                              131   south M5      x 241.312 to 470.624  x 324.684 to 358.284
``field_*``                             259   north M5      x 241.312 to 470.624  x 342.252 to 389.772
``clk``                                 1     south M5      x 353.968 to 357.968  x 357.900
``apb_*``, ``pclk``, ``preset_n``       83    west  M4      y 1.000 to 10.904     y 1.068 to 10.860
``scan_*``, ``test_mode``, ``rst_n``    35    west  M4      y 142.504 to 152.408  y 142.572 to 152.364
======================================= ===== ===== ======= ===================== ====================

The table gives release 1.2, built by ECO 1 on the layout of release 1.1,
which had no ``spec_first`` and no ``field_first`` and otherwise the same
pins in the same places. The ECO placed the two new pins on M5 beside the
valid pin of their stream, at the spacing of their neighbours: ``spec_first``
at x = 358.092, 0.096 um from ``spec_valid``, and ``field_first`` at
x = 384.396, 0.192 um from ``field_valid``. Each has a buffer on its pin like
every other port.

The stream regions are the central third of the edge less 4 um at each end.
The west-edge pins stay within the height of the channels, because lane 0
covers M1 to M6 of the west edge between them. ``pclk`` is at y = 4.812 and
``rst_n`` at y = 152.268.

Every output of both levels is driven by a buffer that stands on its pin, so
the wire that you attach is driven directly and the Liberty views' output
arcs hold the whole path inside the block.

The lane's pins are listed below for lanes 0 and 1. In lanes 2 and 3 the bus
edge is the west edge of the lane, at the same heights.

=========================================== ===== ===== ===== ================== ===================
pins                                        count edge  layer region (um)        drawn (um)
=========================================== ===== ===== ===== ================== ===================
``li_*``                                    142   east  M4    y 2.0 to 32.4      y 18.828 to 32.364
``ctl_*``, ``cfg_*``, ``scan_*``, ``rst_n`` 66    east  M4    y 54.8 to 74.8     y 54.828 to 74.796
``lo_*``                                    142   east  M4    y 97.2 to 127.6    y 97.260 to 127.596
``clk``                                     1     south M5    x 69.712 to 73.712 x 69.804
=========================================== ===== ===== ===== ================== ===================

The pin plan follows the channels. The outer lanes' buses can pass the inner
lanes only in the channels, because M7 is the top's only layer over a lane and
it runs north-south. The central region's logic stands between the two
channels, so each outer lane's inbound bus takes the south channel and its
outbound bus the north channel, and the pins stand in the quarter of the
lane's edge nearest their channel. The APB bus runs in the south channel and
the scan nets in the north one, which is why APB sits at the south end of the
west edge and scan at its north end. Beside lane 1 the south channel carries
about 205 nets and the north channel about 220.

Reserved M7 tracks
------------------

One M7 track in four across the whole die is kept free for chip nets that
cross the engine between its northern and southern neighbours. M7 is
vertical with a pitch of 0.064 um, and the die's first M7 track is at
x = 0.016. The reserved tracks are at x = 0.016 + 0.256 k for k = 0 to 2780
(2,781 tracks, the last at x = 711.696), each over the full height of the die.
The engine draws nothing on them, power included.

To use a reserved track, you draw the chip net at the M7 minimum width
(0.032 um) centred on the track and run it straight across the die. The
engine's own M7 signals may stand on the neighbouring tracks at the normal
track pitch, so a minimum-width net on the track meets the spacing rule. Do
not place vias inside the outline, because M6 and below belong to the engine
and M8 and M9 carry its power mesh. The net must change layer outside the die.

The other three tracks of each 0.256 um period are the engine's. The middle
free track carries an M7 power line and the other two carry signals.

Note that the top's LEF covers the whole of M7 with one obstruction, as it
does M1 to M9. A router that reads the abstract alone will not use the
reserved tracks. You must either cut the obstruction at the reserved tracks
or route the chip nets against the top's GDS.

Power
-----

The engine has one supply, VDD, and one ground, VSS, at a typical 0.7 V.

======== ====== ======= ===================================================================
level    net    layer   pins
======== ====== ======= ===================================================================
lane     VDD    M6      24 horizontal straps, 0.288 um wide, from x 1.08 to 142.344,
                        every 5.4 um from y = 1.964
lane     VSS    M6      24 horizontal straps as for VDD, from y = 1.580
top      VDD    M9      54 vertical straps, 1.96 um wide, full height, at x = 14 + 40 i,
                        20 + 40 i and 26 + 40 i for i = 0 to 17
top      VSS    M9      51 vertical straps as for VDD, at x = 34 + 40 i, 40 + 40 i and
                        46 + 40 i for i = 0 to 16
======== ====== ======= ===================================================================

The top's LEF also lists short pieces of its M1, M2, M6 and M8 supply wires
where they meet the die edge. You connect the engine on M9 only.

The top's grid is drawn as follows. The M1, M2, M5 and M6 wires stop at the
lane outlines, and the lanes are fed from the M7 lines through V6 cuts onto
their M6 straps.

======= ========== ========== =================================================
layer   direction  width (um) pitch per rail
======= ========== ========== =================================================
M1, M2  horizontal 0.018      rails on the cell rows of the top's own regions
M5      vertical   0.120      5.4 um, top's own regions only
M6      horizontal 0.160      5.4 um, top's own regions only
M7      vertical   0.032      0.512 um, VDD and VSS lines alternating every 0.256 um
M8      horizontal 0.480      1.12 um, a VDD and a VSS strap in each period
M9      vertical   1.960      40 um, three straps 6 um apart, VDD centred on x = 20
                              and VSS on x = 40 of each period
======= ========== ========== =================================================

The M7 lines are single-cut wide, so V6 and V7 stand in one column of cuts
along each line.

The static drop analysis assumes a bump array of 40 um pitch for each rail,
with pads of 16 um. The VDD bumps are at (20 + 40 i, 20 + 40 j) and the VSS
bumps half a pitch away, at (40 + 40 i, 40 + 40 j), so each pad covers three
M9 straps of its rail. On the 711.936 um die that gives 72 VDD bumps
(i = 0 to 17, j = 0 to 3) and 51 VSS bumps (i = 0 to 16, j = 0 to 2). Each
bump feeds each of its three straps at one point every 4 um under its pad,
five points a strap, so the sign-off configuration holds 1,080 VDD and 765
VSS feed points. Your bump plan must be at least this dense over the engine.
The release 1.0 die, 20.736 um wider, had a further column of VSS bumps
(810 VSS points).

The static drop of 2% per rail is shared out as 0.8% inside a lane (5.6 mV)
and 1.2% in the top (8.4 mV). The figures below come from the sign-off runs
with ``--record`` on the working build of main at ``fa0182d`` (run r6
of each level): the lane at 53.1 mW with its 24 M6 pin straps of each rail
held at the ideal supply, and the top at 248.0 mW with the lanes inside, fed
at the bump points above. The top's figure is the drop over the top's own grid to the worst lane
pin, and a lane's own drop comes on top of it.

===== ============== ============== ============== ============
rail  lane, measured lane, limit    top, measured  top, limit
===== ============== ============== ============== ============
VDD   3.28 mV, 0.47% 5.6 mV, 0.8%   6.43 mV, 0.92% 8.4 mV, 1.2%
VSS   3.27 mV, 0.47% 5.6 mV, 0.8%   6.19 mV, 0.88% 8.4 mV, 1.2%
===== ============== ============== ============== ============

The worst points are the transpose macros of the lane and the centres of
lanes 3 (VDD) and 1 (VSS) at the top. The lane's M5 straps stand every
2.7 um, half the pitch of release 1.0. Release 1.0 read 4.87 mV (VDD) and
5.30 mV (VSS) in the lane, and 5.97 mV and 6.73 mV at the top on the wider
die.

Clocks
------

``clk`` enters at the middle of the south edge. Its tree runs east and west
in the south channel to the lanes' clock pins at the middle of each lane's
south edge, and every clock net from the root to the last buffer level is
routed on M5 and above, the nets into the lanes' clock pins included.
``pclk`` enters on the west edge, and its tree keeps to the same layers. The two clocks are
asynchronous and need no phase relation.

======== =========================================== ==========================
clock    period                                      port
======== =========================================== ==========================
``clk``  0.952 ns in functional mode, 10 ns in shift south edge, x = 357.900
``pclk`` 10 ns                                       west edge, y = 4.812
======== =========================================== ==========================

The insertion delays below are read from the Liberty views of each level
(``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge, at an
input transition of 0 ps). The skew of the core domain must stay within
100 ps, measured flat across both levels over every register and SRAM clock
pin. Run r6 of release 1.1 reads 60.0 ps at SS and 47.2 ps at FF (flat
timing in ``make checks``, on sign-off's parasitics, record "Top run 10:
placed-cell recovery"). Release 1.0 read 77.2 ps and 52.0 ps.

============================ ============= ============= =============
clock pin                    SS (0.63 V)   TT (0.70 V)   FF (0.77 V)
============================ ============= ============= =============
``pme_lane`` ``clk``         158 to 220 ps 121 to 167 ps 101 to 140 ps
``catawba_pme`` ``clk``      273 to 344 ps 221 to 320 ps 186 to 308 ps
``catawba_pme`` ``pclk``     151 to 160 ps 120 to 129 ps 103 to 113 ps
============================ ============= ============= =============

The lane's shortest path now ends at its SRAM clock pins, which are clocked
ahead of its registers (Catawba-PME specification, Clock tree). The lanes'
clock pins are fed straight from the top's tree, with no delay buffer in
front of them.

The port budgets below are the time outside the engine, each way, counted
from the mean clock arrival at the engine's registers. The constraints
place them on the ports with that reference.

=============== ============== ========
interface       clock          outside
=============== ============== ========
spectrum        ``clk``        380 ps
field           ``clk``        430 ps
APB             ``pclk``       5 ns
scan, in shift  both, 10 ns    5 ns
=============== ============== ========

The field budget leaves the least room inside. In release 1.3 the path from
``field_ready`` through the step end into ``u_sequencer.row_count[3]`` of the
shipping top has 88.4 ps of setup slack at SS without crosstalk and 16.9 ps
under the router's crosstalk model (fifth crosstalk run), so a field
neighbour that takes more than its 430 ps eats into that first.

Resets
------

``rst_n`` resets the core domain and ``preset_n`` the APB domain. Each must be
held low for at least 50 ns with both clocks running.

From release 1.2 on, both streams carry a step marker. Drive
``spec_first`` high with beat 0 of every step and turn the framing check on
by writing 1 to FRAMING (0x020). A spectrum neighbour on a reset of its own
is then resynchronized by the engine: after a core reset its unmarked beats
are dropped until its next marked beat, and a marked beat in the middle of a
step abandons that step and starts a new one. Each such event sets
OVERFLOW[4]. The force interpolation block can frame the fields by
``field_first``, which is high with field beat 0 of every step.

A neighbour that has no marker must tie ``spec_first`` low and leave FRAMING
at its reset value of 0. The engine then frames the spectrum by counting, as
release 1.1 did, and both stream neighbours must take the same core reset as
the engine: after a core reset the engine expects beat 0 of a new step, both
neighbours must restart at beat 0 before ``spec_ready`` rises, and a
neighbour that keeps its position misframes every later step without any
error flag. The simplest way is to drive ``rst_n`` of all three blocks from
one source. Never turn the check on with ``spec_first`` tied low, because
every beat would then be dropped.

Scan
----

The engine is full scan with 16 chains, ``scan_in[i]`` to ``scan_out[i]``.
You shift at 10 ns on both clocks. The test inputs must be held as follows.

========== ============= =========== ===========================================
mode       ``test_mode`` ``scan_en`` note
========== ============= =========== ===========================================
functional 0             0           ``scan_out`` is held low
shift      1             free        1 to shift, 0 for capture, timed at 10 ns
========== ============= =========== ===========================================

In shift mode ``scan_en`` is timed in a path group of its own, so its change
between the last shift edge and capture settles within the shift period at
every scan flop, clock-gate test enable and ``scan_out`` gate. Each
``scan_out`` is gated by ``scan_en``, so the rise of ``scan_en`` at the start
of a load reaches the outputs. Your tester must raise ``scan_en`` at least one
shift period (10 ns) before the first ``scan_out`` strobe. The constraints
give that path two shift periods on this rule.

Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``. Chain 15 holds only
``pclk`` flops: the 110 APB flops and the four spare ``pclk`` flops of the
top, and its ports are timed against ``pclk``. No lockup latch joins the
``pclk`` flops to a ``clk`` chain, so the chains are not of nearly equal
length. Chains 0 to 14 hold the 32 lane chains as whole pieces and the top's
own ``clk`` flops, the 44 spare ``clk`` flops among them. Each lane's ten
spare flops are in its chain 2. A spare flop is a scan flop like any other,
and a metal-only ECO that uses one leaves the chains as they are. ASAP7 scan
flops drive only QN, so every stage inverts, and a chain of odd length
returns its input inverted.

The lengths below are those of release 1.4's working build (run s5 of the
record "Spare cells run 1", whose lane and base top chains are those of run
s3), from the scan shift simulation of each routed
netlist, which shifted walking ones, walking zeros and random bits through
every chain with no mismatch. The shipping top is ``catawba_pme_eco2``, whose
chains are those of ``catawba_pme_eco1``, because ECO 2 changes metal alone.

========== ======== ====== ================================================ ==================================
level      chains   clock  length (flops)                                   inverting
========== ======== ====== ================================================ ==================================
lane       0 to 7   clk    780 (chains 0 to 6), 779 (chain 7)               chain 7
base top   0 to 14  clk    1,963, 1,963, 1,964, 1,963, 1,964, 1,964,        chains 0, 1, 3, 9, 10, 12 and 13
                           1,964, 2,340, 1,964, 1,959, 1,965, 1,962,
                           1,969, 1,961, 2,340
base top   15       pclk   111                                              yes
ECO top    0 to 14  clk    1,963, 1,964, 1,965, 1,965, 1,965, 1,966,        chains 0, 2, 3, 4, 10, 12 and
                           1,966, 2,340, 1,964, 1,968, 1,965, 1,962,        13
                           1,969, 1,963, 2,340
ECO top    15       pclk   114                                              no
========== ======== ====== ================================================ ==================================

ECO 1 puts its 20 new ``clk`` flops and its 3 new ``pclk`` flops into the
chains, each beside the nearest flop of its clock, so every chain that gains
an odd number of flops changes its inversion. Release 1.3's lengths are in
the run records of its sign-offs.

The state after a shift is arbitrary, so you must apply both resets before
you start a step.

SRAM views
----------

The kit's SRAM macros (``fakeram_256x128`` and ``fakeregfile_128x64``) have a
typical Liberty view only and no layout. The following therefore rests on
typical data and is an estimate:

* SRAM timing at SS and FF, taken from the typical view with a derate of 10%
  each way in place of the 5% OCV of the logic,
* the SRAM power, taken as 6 mW for each 256x128 macro and 3 mW for each
  128x64 macro at full rate,
* the static drop figures, which include that power,
* the Liberty views of both levels, whose arcs through the SRAMs come from
  the derated typical view.

The macros are empty cells in both GDS views, because the kit gives them no
layout. DRC and LVS of the chip need the real macros merged in their place.

Hand-off views
--------------

Each level is handed off as GDS, LEF, netlist, SPEF, constraints for each
mode and Liberty at three corners. The SPEF in the views folder comes from
the layout flow. The SPEF at the SS and FF corners come from the sign-off
run's extraction of the same layout. The kit has one set of extraction rules,
so the SS and FF files are the same extraction.

The table below was printed by ``python3 scripts/views_manifest.py`` on the
working build of main at ``fa0182d``, after both levels' sign-off runs
with ``--record`` had passed. The script checks that each view is present and
is a copy of its flow result, that each Liberty view is at its corner, and
that the sign-off SPEF was extracted from the present layout, and it fails
otherwise. The top's LEF is the router's abstract with a channel opened
around each reserved M7 track. The lane's Liberty views below match the
routed lane timed alone on every port arc that the check compares, within
1.9 ps at SS and 0.9 ps at FF (``make check-lane-views`` in ``make checks``,
tolerance 10 ps). The clock-to-output arcs of the lane's views are written
without on-chip variation, so your timer's cell derate applies to them as to
any cell's, as it does in the top's own constraints.

========== =============================================== =================================== ================
view       file                                            source run                          sha256
========== =============================================== =================================== ================
GDS        build/pme_lane/views/pme_lane.gds               layout, 6_final.gds                 0b01e0fe9a59809e
LEF        build/pme_lane/views/pme_lane.lef               abstract                            71d958e936983ba8
netlist    build/pme_lane/views/pme_lane.v                 layout, 6_final.v                   5efb3b7bee98028e
SPEF       build/pme_lane/views/pme_lane.spef              layout, 6_final.spef                fd7ea177b4ca4184
SPEF SS    build/signoff/pme_lane/parasitics/SS.spef       sign-off, build/signoff/pme_lane    482d05bff1696c98
SPEF FF    build/signoff/pme_lane/parasitics/FF.spef       sign-off, build/signoff/pme_lane    482d05bff1696c98
SDC func   build/pme_lane/views/pme_lane_func.sdc          handoff_sdc.tcl                     a17d3e3a7b70ad27
SDC shift  build/pme_lane/views/pme_lane_shift.sdc         handoff_sdc.tcl                     9ef16a708684acdc
Liberty SS build/pme_lane/views/pme_lane_slow.lib          abstract at SS                      fa717391f1a7bcd0
Liberty TT build/pme_lane/views/pme_lane_typical.lib       abstract at TT                      c487eeb45e1e868e
Liberty FF build/pme_lane/views/pme_lane_fast.lib          abstract at FF                      c64762b17d935bfb
GDS        build/catawba_pme/views/catawba_pme.gds         layout, 6_final.gds                 d9f914f382235aec
LEF        build/catawba_pme/views/catawba_pme.lef         abstract, reserved M7 tracks opened 0a4868b04e4e314b
netlist    build/catawba_pme/views/catawba_pme.v           layout, 6_final.v                   a56c5e8a542967de
SPEF       build/catawba_pme/views/catawba_pme.spef        layout, 6_final.spef                c0c83ddfdc1ca1ae
SPEF SS    build/signoff/catawba_pme/parasitics/SS.spef    sign-off, build/signoff/catawba_pme bdc8d039e9885119
SPEF FF    build/signoff/catawba_pme/parasitics/FF.spef    sign-off, build/signoff/catawba_pme bdc8d039e9885119
SDC func   build/catawba_pme/views/catawba_pme_func.sdc    handoff_sdc.tcl                     90cc187a62f9b648
SDC shift  build/catawba_pme/views/catawba_pme_shift.sdc   handoff_sdc.tcl                     0f174954c28586ff
Liberty SS build/catawba_pme/views/catawba_pme_slow.lib    abstract at SS                      76e78415185ef0fb
Liberty TT build/catawba_pme/views/catawba_pme_typical.lib abstract at TT                      a74f2cd85f16e1a5
Liberty FF build/catawba_pme/views/catawba_pme_fast.lib    abstract at FF                      f0c8ebf826f06e58
========== =============================================== =================================== ================

After ``make signoff`` you refresh the table with
``python3 scripts/views_manifest.py``, which takes the sign-off SPEF from
``build/signoff/<level>/parasitics``.

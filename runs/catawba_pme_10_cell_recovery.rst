Top run 10: placed-cell recovery
================================

Release 1.0 left the top at 30,820 placed cells and the engine at 134,748,
against the requirements' estimate of about 112,000. This record gives the
runs that brought the top to 23,638 and the engine to 116,458 at the same
clock, function and constraints' budgets. Every run is on the RTL of
``8a081ed``. The trials were judged at global route, top1 to top9 on the
release 1.0 constraints and tB to tE on the narrower crossing exceptions of
"Top run 9: crossing exceptions". Runs r1, r4 and r6 were routed with
``THREADS=8`` on the 711.936 um die, r1 and r4 around the lane of "Lane run
9: placed-cell recovery" (its run r2) and r6 around its final build (its run
r6). Placed cells leave out taps, fill and decap.

Cause
-----

The release 1.0 layout, rebuilt with the same GDS (``3cf48608...``), held
9,661 repair repeaters, 7,120 of them ``BUFx2``:

* 5,331 buffers on 4,874 nets came from the repair after global routing. The
  router's noise cures buffer every net into or over a hardened block against
  crosstalk, and its report counted 5,045 such nets. No limit of the
  specification asks for crosstalk buffering, and slew, load and timing
  needed 6 of these buffers (run top1).
* By name, 3,028 were kept by timing-driven global placement from its trial
  repairs, 6,610 came from slew and load repair and 23 from the length
  limit.
* The outputs of lanes 3 and 0 carried 870 and 860 repeaters, over spans of
  386 um and 278 um, and ``scan_en`` 432. The long nets of the routed top
  (40 um or more) ran 39,824 um on M2, 20,975 on M3, 48,219 on M4, 36,437 on
  M5, 45,958 on M6 and 20,500 on M7.

Timing-driven placement also read a worst slack of -4.3 ns. ``test_mode``,
which the flow leaves free, reached the APB outputs under the clock-wide
``clk`` to ``pclk`` bound, so the placer drew the core reset gate (the AND of
the reset synchronizer and ``test_mode``) to (6.2, 6.2) um, the die's
south-west corner, far from its loads. After the tree, setup read -479 ps at
``u_lane3/rst_n`` and ``field_valid``, and repair spent buffers on it.

Runs
----

===== ================================================================== ======= =========
run   change                                                             placed  setup
===== ================================================================== ======= =========
1.0   release 1.0 layout                                                 30,820
top1  noise cures off at global route only, on the release placement     25,434
top2  noise cures off from the floorplan                                 26,838
top3a top2 with the outer lanes' nets held to M4 to M7                   25,456
top4  top3a with the delay cells for hold                                25,208  +18.7 ps
top5  top4, placement keeps none of its trial repairs                    24,082  +29.0 ps
top6  top5 without setup repair after the tree                           22,878  -83 ps
top8  flow constraints with the test inputs' setup cut                           
top9  top8 with setup and hold repaired on a trial global route           23,629  +37.1 ps
r1    the flow of top5, routed                                           24,547
tB    narrower exceptions, no trial route                                25,398
tC    narrower exceptions, setup repair may remove buffers               24,959
tD    narrower exceptions, no lane clock delay buffers                   24,664
tE    narrower exceptions, neither trial route nor lane delay buffers    25,498
r4    flow of ``e20ec58``, routed                                        24,800  +45.2 ps
r6    r4 with strong drivers before the output buffers, around lane r6   23,638  +51.0 ps
===== ================================================================== ======= =========

Setup is the router's worst slack at global route, and for r4 and r6 its
final report.

* top1 turned the noise cures off for the repair after global routing alone.
  That repair then inserted 6 buffers where it had inserted 5,331. With the
  cures off from the floorplan on (top2), placement differed, with more
  placement repeaters and 2,400 hold buffers. The setting is still made
  before the floorplan, and every later stage keeps it, so that no stage
  adds these buffers.
* top3a held the outer lanes' nets to M4 to M7. The repeaters on the outputs
  of lanes 3 and 0 went from 457 and 434 on the release placement (top1) to
  216 each (top5).
* top5 stopped placement from keeping its trial repairs. The setup miss after
  the tree (-479 ps) remained, and the repair after the tree inserted 1,927
  buffers for it.
* top6 skipped setup repair after the tree and left -83 ps at global route.
  It was rejected.
* top8 cut the test inputs' setup paths in the flow's constraints. The reset
  gate went back to the centre, (327.9, 63.2) um, the setup miss after the
  tree fell to -114 ps, and that repair used 273 rebuffering buffers where it
  had used 1,967. Global routing then read hold short again, and 1,526 hold
  buffers went in after it.
* top9 repaired setup and hold after the tree on the parasitics of a trial
  global route, so that the hold it mends there still holds after routing.

The crossing exceptions of "Top run 9: crossing exceptions" landed next. The
flow now times the test inputs from each domain's own clock, so the path
from ``test_mode`` to the APB outputs no longer falls under the ``clk`` to
``pclk`` bound, the cause that top8 removed in its own way. The top's netlist grew from 18,978 to 19,158
cells, and hold repair after global routing then padded about 2,600
endpoints at the 10 ps margin. Runs tB to tE tried the parts of the final
flow on that netlist.

Run r1
------

Run r1 routed the flow of top5 (commit ``9546beb``). Its whole sign-off run
passed every check but three::

   FAIL  electrical   12 of 13 items passed, 257 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: spec_valid
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  record       13 of 16 items passed, 0 s

Setup repair after global routing had removed the port buffer of
``spec_valid``. ``levels`` failed because the lane's run had failed on its
record, and ``record`` because the recorded figures were those of release
1.0. Flat timing on the flow's parasitics read +5.2 ps of setup, +4.0 ps of
hold at FF and 63.3 ps of skew at SS. On sign-off's parasitics the stream
outputs missed hold at FF::

   flat_timing: hold  func fast  worst -3.6 ps  WNS -3.6 ps  TNS -86.5 ps  51 failing endpoints
          -3.61  u_assembler.out_data[21]$_DFF_P_/QN -> field_data[21]

The lanes' registers now stood a few picoseconds behind the top's port
registers, and the flat mean arrival, from which the port budgets count,
takes them in. The top's flow had guarded the stream inputs' hold by 10 ps
but not the outputs'.

Fix
---

The flow of r4 (commit ``e20ec58``) keeps the changes of top3a, top5 and
the trial global route of top9, on the constraints of Top run 9, and adds
three more:

* The delay buffers in front of the lane clock pins are gone, since the lanes'
  registers no longer lie ahead of the top's.
* The stream outputs get the same 10 ps hold guard as the inputs, against an
  arrival 10 ps late.
* Setup repair removes no buffer, so every port keeps its own.

Run r4 passed its whole sign-off run with ``--record``. Its own checks failed
the lane's slow timing model, whose ``lo_`` arcs read up to 16.3 ps early
(Lane run 9). The fix was made in the script that moves the output buffers
onto their pins, which both levels share. A driver more than 30 um from its
output buffer takes the x4 size of its kind and keeps it, and at the top 31
drivers took it in r6. The lane of r6 also has M5 straps every 2.7 um.

Between r4 and r6 the top lost 1,162 placed cells, nearly all hold buffers
(2,846 to 1,675). Its flow did not change apart from the 31 drivers, so the
difference comes from those and from the new lane's timing views. It was
not analysed further.

Figures
-------

Release 1.0 figures come from its release run (commit ``31b4936``). The r6
figures come from ``make cells`` on r6, from the whole sign-off run with
``--record`` on r6 and from ``make checks`` after it.

================================ ======================= =======================
figure                           release 1.0             r6
================================ ======================= =======================
die                              732.672 x 153.408 um    711.936 x 153.408 um
die area                         112,397.7 um2           109,216.7 um2
placed cells, top                30,820                  23,638
placed cells, engine             134,748                 116,458
synthesized cells                18,978                  19,158
repair repeaters                 9,661                   1,986
hold buffers                     1,286                   1,675
port buffers                     457                     487
clock tree                       430                     324
setup slack, func, SS            +42.8 ps                +50.2 ps
setup slack, shift, SS           +3,015.9 ps             +3,383.1 ps
hold slack, FF                   +9.3 ps                 +8.6 ps
clock skew, own level            25.9 ps                 23.9 ps
clock latency, SS                358 ps                  324 ps
static drop, worst rail          0.96% (VSS)             0.92% (VDD, 6.43 mV)
wire length                      471,697 um              468,308 um
DRC windows, markers             237 of 1,184, 0         231 of 1,152, 0
flat setup, SS                   +29.2 ps                +37.0 ps
flat hold, FF                    +9.0 ps                 +8.7 ps
flat skew, SS and FF             77.2 and 52.0 ps        60.0 and 47.2 ps
SLVT share                       5.0%                    6.2% of the engine
power, workload, engine          251.1 mW                248.0 mW
================================ ======================= =======================

Both columns of flat figures were taken on sign-off's parasitics. The setup
in shift mode of release 1.0 became +3,153.7 ps with the narrower
exceptions, on the same layout (Top run 9).

Power at TT on the workload run, by group. Sign-off counts each lane at the
power of the lane's own run (the four lanes row). The top's macro group
holds the rest of the macros' power, the store macros and the lane views.

==================== =========== ===========
group                release 1.0 r6
==================== =========== ===========
clock                1.956 mW    1.745 mW
sequential           3.626 mW    3.916 mW
combinational        4.498 mW    3.250 mW
macros               26.880 mW   26.880 mW
four lanes           214.1 mW    212.2 mW
engine               251.1 mW    248.0 mW
==================== =========== ===========

The hold buffers of r6 split into 1,144 functional, 109 on SRAM inputs, 400
on scan inputs and 22 at the lane ports. Flat timing of r6 on sign-off's
parasitics read::

   flat_timing: setup func slow  worst 37.0 ps  WNS 0.0 ps  TNS 0.0 ps  0 failing endpoints
   flat_timing: hold  func fast  worst 8.7 ps  WNS 0.0 ps  TNS 0.0 ps  0 failing endpoints
            8.65  u_assembler.g_entry[3].beat_q[220]$_DFF_P_/QN -> u_assembler.g_entry[3].beat_q[97]$_DFF_P_/SI
   flat_timing: skew  func slow  60.0 ps over 30152 clock pins (31 of SRAMs), limit 100 ps

The worst flat hold is a scan hop in the output assembler, and the stream
outputs are not among the ten worst hold paths.

Failed or not checked
---------------------

The whole sign-off run with ``--record`` on r6 passed every judged check::

   PASS  ir           2 of 2 items passed, 607 s
   PASS  drc          3 of 3 items passed, 1100 s
           note: the deck ran on 231 of the die's 1152 windows; --seed draws others
   SIGNOFF PASS catawba_pme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its ``rtl`` check proved every output, register and macro input of the top
and gave no note of compare points left to random cycles. The runs that
failed are named above: top6 on setup, r1 on the port buffer of
``spec_valid`` and on flat hold at FF on sign-off's parasitics, and the own
checks of r4 on the lane's timing model. No placed-cell count of top8 is
kept. The own checks on r6 (``make checks`` after the record runs) passed:
the yield rules at both levels (0 clock nets below M5, 0 padding sites
taken, no M7 shape on the 2,781 reserved tracks), the placed-cell
breakdown, the lane timing models, flat timing in both modes, the layout
figures (channels of at most 11.904 um), the four-state reset check, the
scan shift through all 16 chains and the floorplan check. The DRC deck
covered a sample of 231 windows of 1,152. The GDS of r6 has the sha256
prefix ``d9f914f382235aec``.

Own checks on bad inputs
========================

Each check that the project writes was run once on an input made to break it,
to show that it can fail. The inputs were made in scratch folders under
``build/`` and are not kept.

======================================= =============================================== ==========================================================
check                                   bad input                                       what it printed
======================================= =============================================== ==========================================================
``model/check_float.py``                model copy with one twiddle sign flipped        ``0 passed, 7 failed``, exit 1
``model/gen_cases.py --check``          one line of ``distinct/fields.hex`` changed     ``distinct: differs in fields.hex``, ``1 failed``, exit 1
``model/gen_cases.py``                  depth case driven 40 times harder               ``FAIL sets flags 0xf``, exit 1
testbench                               stub with one wrong data bit                    beat number, expected and actual data, ``BENCH FAIL``
testbench                               stub with ``spec_ready`` not gated in reset     failure at the initial reset
testbench                               cases whose ``saturate_row`` flags read 6       ``sets flags 6, only 4 is needed``, ``BENCH FAIL``
``tb/pme_reset_x_tb.sv``                RTL copy without the FIFO count's reset term    ``field_valid`` unknown from 53.3 ns, ``RESET X FAIL``
``scripts/scan_shift/``                 netlist with two chain links swapped            ``chain 0: reaches port scan_in[1]``, 990 mismatches
``scripts/scan_shift/``                 missing netlist                                 ``FAIL``
``scripts/check_floorplan.tcl``         18 broken copies of both levels                 each fails its own item (utilization 55.8%, macro 10 um
                                                                                        off the edge, pin on the wrong edge, wire on M7, broken
                                                                                        chain, chain ending on a synchronizer's first stage, ...)
``scripts/check_floorplan.tcl``         top pin ``spec_valid`` moved to the north edge  ``FAIL pin-edge ^spec_: 130 pins, 1 off the south edge's
                                                                                        central third``
``scripts/check_floorplan.tcl``         routed lane die widened to 168.608 um           ``FAIL utilization 44.3%``, routed, band 49.0% to 51.0%
``scripts/check_floorplan.tcl``         placed lane with rows removed                   ``FAIL utilization 51.7%``, placed, ceiling 51.0%
``scripts/check_floorplan.tcl``         a pin renamed ``dbg_valid``                     ``FAIL pin-edge 1 pins match no rule``
``scripts/check_yield_rules.tcl``       routed lane, non-leaf clock net                 ``clock net clknet_2_0_0_clk: 47.28 um below M5 for 5
                                        ``clknet_2_0_0_clk`` moved from M5 and M6 to M4 pins``, ``YIELD RULES FAIL``, exit 1
``scripts/check_yield_rules.tcl``       routed lane, inverter ``_23386_`` moved next to ``... (SDFHx1_ASAP7_75t_L) has _23386_ (INVx1_ASAP7_75t_L)
                                        the scan flop ``side_held[0]``                  in its right padding site``, ``YIELD RULES FAIL``, exit 1
``scripts/check_yield_rules.tcl``       routed lane, 2 um M7 segment added to net       ``_01610_: M7 shape 64.0 66.984 64.032 69.016 on reserved
                                        ``_01610_`` on the reserved track x 64.016 um   track at 64.016``, ``YIELD RULES FAIL``, exit 1
``scripts/check_yield_rules.tcl``       routed top, 2 um M7 segment added to net        ``_02810_: M7 shape 358.4 139.984 358.432 142.016 on
                                        ``_02810_`` on the reserved track x 358.416 um  reserved track at 358.416``, ``YIELD RULES FAIL``, exit 1
``scripts/check_yield_rules.tcl``       unmodified routed lane and top                  ``0 over the pin allowance``, ``0 padding sites taken``,
                                                                                        ``0 on reserved tracks``, ``YIELD RULES PASS`` at both
                                                                                        levels
``scripts/cell_breakdown.tcl``          DEF with one instance renamed ``spare_cell_1``  ``1 instances unclassified``, ``CELL BREAKDOWN FAIL``
``scripts/cell_breakdown.tcl``          missing netlist                                 ``cannot read ...``
``scripts/cell_breakdown.tcl``          the other level's netlist                       8,788 cells unclassified
``scripts/gds_timestamp.py``            a DEF given as the GDS                          ``does not begin with a GDSII HEADER record``
``scripts/gds_timestamp.py``            GDS cut at 1 MB                                 ``runs past the end of the file``
``scripts/gds_timestamp.py``            GDS with 4 bytes after ENDLIB                   fails
``scripts/check_timing_model.py``       ``li_data[5]`` setup table scaled by 1.5        flagged at -33.4 ps
``scripts/check_timing_model.py``       timer log cut short                             ``the timer stopped before the last port``
``scripts/check_timing_model.py``       Liberty table without values                    fails
``scripts/check_timing_model.py``       top constraints without the late cell derate    ``no global late cell derate``
``scripts/check_timing_model.py``       ``lo_data[0]`` clock arc tables scaled by 1.1    flagged at +38.8 ps (shortest arc)
``scripts/check_timing_model.py``       shift-mode timer log cut short                  ``the timer stopped before the last port``
``scripts/handoff_sdc.tcl``             missing netlist                                 ``FAIL cannot read ...missing.v``
``scripts/handoff_sdc.tcl``             SDC with an incomplete command                  ``FAIL Error 341 ... incomplete command``
``scripts/lef_reserved_tracks.py``      DEF with one wire moved onto the reserved       ``lies in the channel of track x 388.88``
                                        track x 388.88 um
``scripts/lef_reserved_tracks.py``      LEF without an M7 obstruction                   ``no M7 obstruction``
``scripts/lef_reserved_tracks.py``      its own output given as the input LEF           ``the M7 obstruction covers no reserved track``
``scripts/views_manifest.py``           shift SDC missing                               ``SDC shift: ... is missing``
``scripts/views_manifest.py``           fast Liberty linked as the slow one             ``is at 0.77 V and 0.0 C``
``scripts/views_manifest.py``           unfinished sign-off run                         ``has no report.json``
``scripts/flat_timing.tcl``             the top's parasitics given as the lane's        ``describes catawba_pme, not pme_lane``, exit 1
``scripts/flat_timing.tcl``             clock tightened to 900 ps                       setup -40.2 ps, ``FAIL``
``scripts/check_figures.tcl``           top DEF with lane 1 moved                       channel of 13.824 um, ``FAIL``
``flow/scripts/lane_vt_share.tcl``      SLVT limit set to 2%                            fails the final report
CI placed-design check                  missing output delays, a port that does not     each reported as a failure
                                        exist, a cut VDD pin, overlapping macros
``scripts/released_bench.py``           RTL copy with bit 0 of ``field_data`` inverted  ``10 of 10 runs failed``, exit 1
``scripts/released_bench.py``           ECO netlists with ``spec_first`` left open      every run stopped on the lanes' FFT assertion, exit 1
``scripts/eco_frozen_except.py``        configuration with one removed cell renamed     ``the except list ... is not that of ...``, exit 1
``--check``
``scripts/eco_cones.py --check``        the base top's listing against the patched      ``CHECK FAIL, the database differs from the synthesized
                                        synthesis                                       netlist``, exit 1
``tools/equiv_eco1.sh``                 the base top's routed netlist                   ``REJECTED (exit 3)``, the port ``spec_first`` is missing
``scripts/cell_breakdown.tcl``          ECO top with only the ECO's synthesis           867 instances unclassified, ``CELL BREAKDOWN FAIL``
``scripts/xtalk_summary.py``            clock net list of a ``clockbound`` run removed  ``reading (c): missing clock net list ...``,
                                                                                        ``CROSSTALK FAIL``, exit 1
``scripts/xtalk_summary.py``            ``clockbound`` log without its (b) figure       ``no xt_hold_worst_clock1_ps in the shift fast log``,
                                                                                        ``CROSSTALK FAIL``, exit 1
``scripts/xtalk_summary.py``            (b) path report of a run cut to one path        ``... has no path ctl_row_y[1] to u_input.row_y[1]...``,
                                                                                        ``CROSSTALK FAIL``, exit 1
``scripts/xtalk_timing.tcl``            lane SPEF without the section of                ``1 clock tree nets have no section in ..., such as
                                        ``clknet_1_0_0_clk`` (``clockbound``)           clknet_1_0_0_clk``, ``XTALK TIMING FAIL``, exit 1
``scripts/xcheck_netlist.py``           routed ECO 2 netlist with the data input of     ``apb_rdata is ...``, ``control outputs unknown
                                        ``spare_00_flop_pclk`` set to ``1'bx``          after reset``, ``RESET X FAIL``, exit 1
======================================= =============================================== ==========================================================

The yield-rule inputs were made from the current routed lane and top by
editing copies of their final DEF. Moving the inverter leaves its wires where
they were, which the report does not look at. The report takes about a minute
on the lane and about 13 minutes on the top, most of it in the M7 rule, which
compares each of the top's 483,386 M7 shapes with its 2,862 reserved tracks.

The last three timing-model rows were made on the SS view of the lane's run s5
("Lane run 8: SRAM clocks and output buffers at their pins"), which passes
unchanged, with the timer logs of that run reused.

The rows of release 1.2 were made on the ECO level's first routed build. The
second row of ``released_bench.py`` was not made on purpose: it was the first
run of the check on the ECO, before the wrapper that ties ``spec_first``
low. The equivalence script's bad input shows only that a missing port is
rejected, not that a logic difference is found.

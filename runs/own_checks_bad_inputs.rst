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
``scripts/check_yield_rules.tcl``       the stock flow's routed example design          2 non-leaf clock nets below M5, 50 padding sites taken,
                                                                                        ``YIELD RULES FAIL``
``scripts/flat_timing.tcl``             the top's parasitics given as the lane's        ``describes catawba_pme, not pme_lane``, exit 1
``scripts/flat_timing.tcl``             clock tightened to 900 ps                       setup -40.2 ps, ``FAIL``
``scripts/check_figures.tcl``           top DEF with lane 1 moved                       channel of 13.824 um, ``FAIL``
``flow/scripts/lane_vt_share.tcl``      SLVT limit set to 2%                            fails the final report
CI placed-design check                  missing output delays, a port that does not     each reported as a failure
                                        exist, a cut VDD pin, overlapping macros
======================================= =============================================== ==========================================================

The yield-rule report has not yet been run on a layout with a shape on a
reserved M7 track. The floorplan check's wire-on-M7 copy covers the same
geometry.

Top run 9: crossing exceptions
==============================

The exceptions between ``clk`` and ``pclk`` were rewritten and judged on the
routed top of release 1.0, commit ``31b4936`` rebuilt unchanged. Its GDS
files equal those of the release record (``3cf48608a1ae4f9f...`` for the top,
``92b88c6b1b7f27fc...`` for the lane). Nothing was laid out again, so every
figure below comes from the same layout and only the constraints differ.
The runs were ``signoff run signoff/catawba_pme.toml -j 4 --only
exceptions,constrained,sdc,slack`` before the change and ``--only
slack,exceptions,constrained,sdc,clocks --record`` after it.

Cause
-----

The exception audit of the release constraints gave::

   covers  set_max_delay   constraints/catawba_pme_shift.sdc:74  5289
   covers  set_false_path  constraints/catawba_pme_shift.sdc:75  5289
   covers  set_max_delay   constraints/catawba_pme_shift.sdc:76  143
   covers  set_false_path  constraints/catawba_pme_shift.sdc:77  143
   covers  set_max_delay   constraints/catawba_pme_func.sdc:87   17
   covers  set_max_delay   constraints/catawba_pme_func.sdc:89   36
   figures: ... exceptions=20 excepted_endpoints=10994
   note: timed by set_max_delay alone, with no port budget: preset_n, rst_n, scan_en

Each crossing pair was written from one whole clock to the other. In
``shift`` mode ``scan_en`` has an input delay on both clocks, so those pairs
also took every path of ``scan_en`` into the other domain. An OpenROAD
session on sign-off's database and SS parasitics listed the endpoints:

=========== ================================================================ =====
pair        endpoints                                                        count
=========== ================================================================ =====
pclk to clk ``scan_en`` into SE pins of ``clk`` scan flops                   5,223
pclk to clk ``scan_en`` through the lanes' gated chain ends into SI pins       30
            and lane ``scan_in`` pins
pclk to clk ``scan_en`` into ``scan_out[14:0]`` and the lanes' ``scan_en``     19
            pins
pclk to clk handshake flags and configuration payload                          17
clk to pclk ``scan_en`` into SE pins of the 107 ``pclk`` flops                107
clk to pclk ``scan_en`` into ``scan_out[15]``                                   1
clk to pclk handshake flags and status payload                                 35
=========== ================================================================ =====

In ``func`` mode the 36th ``clk`` to ``pclk`` endpoint was ``scan_in[15]``
into the SI pin of ``u_apb_regs.u_sync_sts_req.stage1``, because chain 15,
which holds the ``pclk`` flops, was timed against ``clk`` in that mode. Of
the 10,994 excepted endpoints, 10,864 came from these two pairs, and only 104
of those were the handshake that their comment describes. The hold check of
``scan_en`` into the other domain was not made anywhere.

Fix
---

Each crossing pair now runs from the launching registers to the receiving
data pins, both found by cell name, in both modes: the request, alive and
acknowledge flags into the first stages of the three synchronizers on each
side, the configuration payload into the shadow register and the status
payload into the step, cycle and overflow registers. Chain 15 is timed against
``pclk`` in ``func`` too, with a tenth of the ``pclk`` period. The
specification's section on timing exceptions lists each command's paths and
endpoints.

The flow reads the ``func`` file with ``scan_en`` and ``test_mode`` free and
timed them from ``clk`` alone, so the narrower pairs would have left their
paths into the ``pclk`` domain timed against ``clk``. The two periods share
no edge within reach, and the flow's timer then placed the capture 8 ps after
the launch. Both inputs now take a zero delay from each clock in the flow, and
a false path from each clock through them into the other domain lets each
domain time them from its own edge. Sign-off does not read these lines.

Results
-------

Sign-off after the change::

   pass reasons: 0 of 28 exceptions have no reason
   pass paths: 0 of 28 exceptions match no path in any mode
   pass setup/shift/SS: 3.1537 ns (at least 0), scan_en to u_ik.product_re[225]$_DFFE_PP_/SI
   pass hold/shift/FF: 0.009284 ns (at least 0), u_assembler.g_entry[4].beat_q[111]$_DFF_P_/QN to u_assembler.g_entry[4].beat_q[226]$_DFF_P_/SI
   note: timed by set_max_delay alone, with no port budget: preset_n, rst_n
   figures: ... exceptions=28 excepted_endpoints=232

Excepted endpoints of each command, as the audit counts them:

============================== ========== ========== =========== ===========
exception                      func       func       shift       shift
                               before     after      before      after
============================== ========== ========== =========== ===========
``rst_n``, ``preset_n`` pairs  1 each     1 each     1 each      1 each
pclk to clk, whole clocks      17         none       5,289       none
clk to pclk, whole clocks      36         none       143         none
flags to the core              none       3          none        3
configuration payload          none       14         none        14
flags to the APB side          none       3          none        3
status payload                 none       32         none        32
``scan_out`` gates             none       none       16          16
all commands                   110        108        10,884      124
============================== ========== ========== =========== ===========

Shift-mode timing on the same layout. The ``scan_en`` rows are the worst
paths of the ``scan_enable`` path group, and the other cross-domain figures
come from the OpenROAD session at SS:

============================================ ======================== ========================
figure                                       before                   after
============================================ ======================== ========================
setup, SS / TT / FF                          +3,015.9 / +3,574.7 /    +3,153.7 / +3,675.8 /
                                             +3,888.2 ps              +3,965.8 ps
hold, SS / TT / FF                           +25.6 / +15.0 / +9.3 ps  unchanged
``scan_en`` hold, SS / TT / FF               +198.9 / +141.1 /        +112.7 / +78.5 /
                                             +108.9 ps, into          +58.2 ps, from ``pclk``
                                             ``pclk`` flops           into ``u_lane0/scan_en``
``scan_en`` setup, ``pclk`` into ``clk``, SS under the 10 ns bound    +3,315.0 ps
``scan_en`` setup, ``clk`` into ``pclk``, SS under the 10 ns bound    +3,265.3 ps
``scan_en`` hold, ``clk`` into ``pclk``, SS  not checked              +329.0 ps
flat setup at SS, flat hold at FF            +3,016.4 ps, +9.3 ps     +3,141.6 ps, +9.3 ps
============================================ ======================== ========================

Before the change the worst shift setup was ``scan_en`` from ``pclk`` under the
clock-wide bound, which ignores clock latency. It is now the path from
``clk`` to the same pin, and ``scan_en`` is held to its port budget from both
clocks, where sign-off noted it as bounded by a maximum delay alone. Functional timing did not move (setup +42.8 ps at SS,
hold +9.3 ps at FF). The flat figures come from ``make -f tools/figures.mk
flat-timing`` with the top on sign-off's netlist and parasitics and the lane
on the flow's SPEF, so they are not the release record's. The other checks of
the run (constrained, sdc, clocks) passed, and ``--record`` renewed
``exceptions`` and ``excepted_endpoints`` in ``runs/signoff.csv``.

On the synthesized netlist, the flow's timer with the release constraints
found 92 ``clk`` to ``pclk`` endpoints, the worst at ``-4,102.5 ps``
(``test_mode`` to ``apb_ready``, the 952 ps bound less the 5 ns output
delay). With the new constraints it finds the 35 of the status handshake, the
worst at +819.7 ps, and synthesis no longer reports ``pclk`` as missed. The
early run on that netlist (``--early build/catawba_pme/synth/catawba_pme.v``)
counts 3, 14, 3 and 32 endpoints for the four pairs in both modes. The
hand-off constraint script, run into a scratch folder, wrote and read back
both modes with equal slacks (shift setup +3,087.5 ps, where the release
views give +2,956.2 ps).

Not run
-------

- No layout, synthesis or view was rebuilt into ``build/``. A rebuild with
  these constraints will synthesize another netlist: a scratch synthesis gave
  19,158 cells against the present 18,978, and its worst path now lies inside
  ``clk`` where it ran from ``test_mode`` to ``apb_ready``.
- The early run fails its exception check on the ``scan_out`` maximum delay,
  which matches no path in the synthesized netlist because the chains are not
  stitched there. The release constraints fail it the same way, so
  ``make early-top``, which CI runs, fails with or without this change. It is
  not mended here.
- The whole sign-off, ``make checks`` and the lane were not run. The lane's
  constraints have no crossing.

Sign-off of commit cb7917f
==========================

This is the record of the clean build before release 1.0. Its three open
items were closed afterwards (record "Lane run 8: SRAM clocks and output
buffers at their pins"), and the release run has a record of its own.

Commit ``cb7917f`` was cloned into an empty folder with an empty ``build/``
and built with ``make signoff THREADS=8``: synthesis, both levels to GDS and
their views, ``signoff run signoff/pme_lane.toml -j 8 --record``, then the
same for ``catawba_pme``, then ``make checks``. Both levels were signed off::

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS catawba_pme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not judged in a run that writes the record, and the figures it
wrote are in ``runs/signoff.csv``. DRC ran on a sample of windows, as the
command draws them::

   note: the deck ran on 39 of the die's 195 windows; --seed draws others        (lane)
   note: the deck ran on 237 of the die's 1184 windows; --seed draws others      (top)

================================ ============= ============== ===============
figure                           limit         ``pme_lane``   ``catawba_pme``
================================ ============= ============== ===============
setup slack, func, SS            0 ps          +53.4 ps       +77.7 ps
setup slack, shift, SS           0 ps          +634.6 ps      +2,639.8 ps
hold slack, worst corner         0 ps          +9.6 ps        +7.6 ps
clock skew, own level                          22.9 ps        25.5 ps
clock latency                                  251 ps         456 ps
IR drop                          0.8% / 1.2%   0.76%          0.96%
die area                         goal          19,259.6 um2   112,397.7 um2
utilization                      49% to 51%    50.1%          n/a
placed cells                                   26,528         32,780
synthesized cells                48,000 / 32k  21,458         18,971
power, workload                                53.5 mW        251.3 mW
DRC / router violations          0             0 / 0          0 / 0
mutants, all / control           85% / 70%     96.7% / 70%    96.7% / 80%
================================ ============= ============== ===============

Reproducible GDS
----------------

Both GDS files now carry fixed time stamps. The hand-off build made in the
working tree (commits ``a1ca636`` to ``7430a23``, the same flow inputs) and
the clean build above gave the same files::

   1339531a3b689934...  pme_lane/6_final.gds      (both builds)
   a3ecccfdfc82bcfe...  catawba_pme/6_final.gds   (both builds)

Own checks
----------

``make checks`` ran after the two sign-off runs on the same build.

=============================== ======= ===================================================
check                           result  figure
=============================== ======= ===================================================
yield rules, lane and top       PASS    0 clock nets below M5, 0 padding sites taken,
                                        0 M7 shapes on the 2,862 reserved tracks
placed-cell breakdown           PASS    lane 26,528, top 32,780, all classified
lane timing models              FAIL    clock-to-output arcs optimistic by up to 80 ps
flat setup                      PASS    +33.1 ps at SS (func), +2,640 ps (shift)
flat hold                       FAIL    -15.7 ps at FF on 157 stream inputs
flat clock skew                 FAIL    168.7 ps at SS, 93.0 ps at FF (limit 100 ps)
layout figures                  not run skipped after the flat-timing failure
four-state reset check          PASS    no control output unknown after reset
scan shift, routed netlists     PASS    8 lane chains, 16 top chains, longest 2,335
floorplan check                 PASS    placed lane, routed lane and routed top
=============================== ======= ===================================================

The flat figures::

   flat_timing: hold  func fast  worst -15.7 ps  WNS -15.7 ps  TNS -951.6 ps  157 failing endpoints
          -15.72  spec_data[120] -> u_store.write_data[120]$_DFFE_PP_/D
   flat_timing: skew  func slow  168.7 ps over 30152 clock pins (31 of SRAMs), limit 100 ps
       earliest 373.4 ps at u_lane1/u_fft.u_corner_turn.read_mode$_DFFE_PP_/CLK
       latest   542.1 ps at u_lane0/u_transpose.g_bank[0].u_regfile.u_macro/wclk

The skew comes from transpose bank 0, which the new outline put in the
lane's far west corner. Its clock buffer hangs on the net that feeds the
nearest ungated leaf buffer, which is far from it, and each level's own
sign-off, which judges registers, does not see the macro's late clock. The
hold miss is on the stream inputs, which the top's flow repairs against a
reference 10 ps early. Flat timing reads the port reference with the lanes'
registers in it, later than the top alone does. Both stand in
``signoff/pending`` and were not mended before landing.

Not done
--------

The release runs (``--release``) were not made: the open items
``flat_skew``, ``flat_hold`` and ``lane_timing_model`` in ``signoff/pending``
would fail them. The lane's
Liberty views are optimistic by up to 80 ps on clock-to-output arcs, so a
chip integrator must not time the lane from them.

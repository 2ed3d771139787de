Lane run 8: SRAM clocks and output buffers at their pins
========================================================

The final build of ``cb7917f`` left three items open: the core domain's flat
skew (168.7 ps at SS against 100 ps), flat hold on 157 stream inputs at FF
(-15.7 ps), and the lane's Liberty views, whose clock-to-output arcs were up to
80 ps optimistic. This record gives the runs that closed them. Every layout was
built by ``make route-lane`` or ``make route-top`` at ``THREADS=8`` on the RTL
of ``8a081ed``, and every figure names the run that gave it. Arrival times are
the clock's arrival at a pin at SS, midway between its early and late arrival
as the flat timing script takes them, unless a column says "late"; lane-alone
figures come from the timer on the flow's own netlist and SPEF of that run.

Cause
-----

Flat timing of ``cb7917f`` (sign-off parasitics) put the lane's registers at
373 to 419 ps and its macros at 448 to 542 ps, and the top's registers at 450
to 467 ps. Two causes lay behind it:

- The post-tree hook hung each SRAM on a buffer of the nearest leaf buffer's
  own kind, fed from that leaf's feed net and placed at the macro. For the far
  transpose bank the nearest leaf buffer was a BUFx2, which drove the bank's
  two clock pins (25 fF each) and 55 um of wire with a 312 ps slew and a
  154 ps delay. Timed alone, the lane's registers stood at 242 to 266 ps and
  its macros at 318 to 389 ps, and its view gave a ``max_clock_tree_path`` of
  366 ps.
- The top's tree balances the lane clock pins by that view, so the late macro
  pulled the lanes' registers ahead of the top's, and the flat mean arrival,
  from which the stream inputs' port delays count, lay before the top's input
  registers. That is the flat hold miss.

The model's output arcs had a cause of their own: the flow's output buffers
stood next to the logic that drives them, a median of 99 um and at most
138 um from their pins (``lo_``), and the timing model gives the buffer's delay
into the load at the pin without the wire before it.

Runs
----

======= ================================================================================== =============== =============== ============
run     SRAM clock                                                                         lane registers  lane SRAMs      hold buffers
======= ================================================================================== =============== =============== ============
cb7917f buffer of the leaf's kind at the macro, from the leaf's feed net                   259 to 285 late 338 to 412 late not counted
s1      BUFx12f beside the leaf buffer, from the leaf net                                  226 to 248 late 278 to 317 late not counted
s2      BUFx12f at the macro, from the leaf net                                            227 to 263 late 279 to 314 late not counted
s3      BUFx12f at the macro, from the leaf's feed net                                     211.5 to 249.7  246.7 to 269.1  not counted
s4      BUFx12f root amid the macros from the leaf's feed net, and a BUFx12f at each macro 212.5 to 228.4  249.6 to 262.3  2,045
s5      as s4, the root fed from the net above the leaf's feed net                         211.0 to 239.4  232.1 to 244.8  1,616
======= ================================================================================== =============== =============== ============

- s1 moved the long wire after the buffer: 40 ps of wire delay into the
  bank's pins.
- s2 and s3 put the buffer at the macro. From the leaf net (s2) three macros
  came 50 ps after the latest register; from the leaf's feed net (s3) the five
  long branches loaded that net, and its own registers came 20 ps later.
- s4 gave the macros one root buffer, so the feed net takes one branch. The top
  built on its views read 96.5 ps of flat skew at SS (flow parasitics), too
  close to the limit: the lane's macros stood 35 to 50 ps after its registers
  and the top's store macros, clocked early on purpose for their input hold,
  set the other end.
- s5 fed the root one level higher. The macros now stand within 6 ps of the
  latest register, and post-tree hold repair inserted fewer buffers than in
  s4 (1,616 against 2,045); the macro inputs held at FF with 40 to 80 ps to
  spare in s4, so the earlier clock cost no repair there. Kept.

The hold-buffer column counts the buffers that the post-tree repair reported
inserting (``RSZ-0032`` in the tree step's log); the earlier runs were not
counted.

Output buffers on their pins
----------------------------

A new hook after global placement moves each output's buffer onto its pin at
both levels (153 in the lane, 308 at the top), before repair and
legalization. Repair then buffers the long wire inside the level, where the
timing view includes it. ``make check-lane-views`` compared the new SS view with
the routed lane: the clock-to-output arcs were then off by -24.6 ps (longest)
and +22.3 ps (shortest), which is the lane's 5% on-chip variation, since the
view is written without it and the top's timer applies the top's derate to the
view's delay arcs as to any cell's. The check now applies the top's global cell
derate to those arcs, and it times the routed lane in shift mode too, where the
scan ports' arcs exist. On run s5 both views match within 1.1 ps (tolerance
10 ps).

Flat timing on run s5
---------------------

Flat timing on the flow's netlists and SPEF of the s5 lane and the top built on
its views (``make -f tools/figures.mk flat-timing-*`` with the flow results
named, before any sign-off run of this build):

========== ========= ========== ===========
mode        corner   setup      hold
========== ========= ========== ===========
func        SS       +36.0 ps   +26.2 ps
func        FF                  +9.4 ps
shift       SS       +2956.6 ps +26.2 ps
shift       FF                  +9.4 ps
========== ========= ========== ===========

Flat skew read 67.6 ps at SS and 47.2 ps at FF. The lanes' registers now lie at
358 to 391 ps and the top's at 349 to 368 ps at SS, so the stream inputs hold
with the top's 10 ps guard. The figures of the final build are in the README.

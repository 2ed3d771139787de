Clock-layer run 1: the pclk tree and the lane clock feeds
=========================================================

The yield-rule report judged the clock-layer rule from one root, ``clk`` by
default, and no report rule named another, so the ``pclk`` tree of the tops
was never judged. Its walk, like the pre-route hook that gives tree nets the
router's M5 to M7 net rule, also followed a net only into buffers, inverters,
delay cells and clock gates. The four top nets that end at the lanes' ``clk``
pins (``clknet_leaf_0_clk`` to ``clknet_leaf_3_clk``) were therefore leaves:
the report never measured them and the router got no layer rule for them,
while its own clock range skips nets that reach a macro's clock pin. They lie
above the lanes' own trees, so the rule covers them.

Fix
---

The report now takes every clock port of the level as a root. The Makefile
reads the level's ``CLOCK_PORTS`` from its flow configuration through make, so
the ECO levels take the base top's ``clk pclk``. A missing port, a port with
no net, or a port with no tree below it on a routed level fails the rule. A
clock port of a block whose master is one of the project's levels (the
``DESIGN_NAME`` and ``CLOCK_PORTS`` of every flow configuration) carries the
tree on, so the net into it is judged. The SRAM clock pins stay leaves. Every
such pin on the level must be reached from a root, and the report gives each
root's figures with the total wire below M5.

The pre-route hook finds the same pins the same way and adds the nets into
them to the list that the router's per-net rule holds to M5 and above. The
ECO route stages source the top's pre-route hook, so the rule is given again
to all 129 tree nets (125 before), and any of them that a stage routes keeps to
the clock layers. No ECO route script needed a change. Of the nets that the stages route anew (1,052 in ECO 1 and
84 in ECO 2), none lies above the last buffer level. ECO 1 reroutes leaf nets
of both trees and ECO 2 only spare-flop data nets.

Runs
----

The baseline is a build of ``a3e6822``. The new layouts are a copy of it with
the top, ECO 1 and ECO 2 rerun with the flow of ``c058ff9`` and the report of
``a7d325c``, by ``make route-top -o views-lane``, ``make eco1`` and
``make eco2`` on four threads. The lane was not routed again, because its walk
finds the same 141 nets and the report reads the same figures. Placement and
the tree of the top came out identical, and the routes differ from global
routing on.

On the routed top the feed nets now run on M6 along the south channel and M5
into the lane pin (``clknet_leaf_0_clk``: 19.54 um on M6, 2.35 um on M5), with
at most 0.03 um below M5 each for pin access, against 0.08 to 0.12 um on the
baseline, where the router had chosen the same layers without a rule. The
route stage's log::

    clock_tree_nets: 129 nets above the last buffer level, 4 of them into hardened level clock pins
    clock_net_layers: 129 nets held to M5-M7

Each level's report, with non-leaf nets per root, nets over the pin allowance
and wire below M5. The previous report printed only ``clk`` and no total:

=========== ================== =================== =================== ========== ============
level       build              report              non-leaf nets       violations below M5
                                                   (clk, pclk)                    (um)
=========== ================== =================== =================== ========== ============
lane        baseline           previous            141                 0          n/a
lane        baseline           extended            141                 0          32.21
top         baseline           previous            113                 0          n/a
top         baseline           extended            117, 12             0          17.30, 1.15
top         new                extended            117, 12             0          16.75, 1.15
ECO 1       baseline           previous            113                 0          n/a
ECO 1       baseline           extended            117, 12             0          17.30, 1.15
ECO 1       new                extended            117, 12             0          16.75, 1.16
ECO 2       baseline           previous            113                 0          n/a
ECO 2       baseline           extended            117, 12             0          17.30, 1.15
ECO 2       new                extended            117, 12             0          16.75, 1.16
=========== ================== =================== =================== ========== ============

No level broke the rule, so none was routed again for it. Every report in the
table also holds the padding and reserved-track rules and ends in
``YIELD RULES PASS``.

Bad inputs
----------

Each was run once with the extended report. The inputs were copies of the
baseline's routed DEFs in a scratch folder and are not kept.

============================================ ====================================================== ======
input                                        what it printed                                        exit
============================================ ====================================================== ======
top, ``clknet_leaf_0_clk`` moved to M3, M4   ``clock net clknet_leaf_0_clk: 21.82 um below M5 for   1
                                             2 pins``, ``YIELD RULES FAIL``
the same DEF, previous report                ``113 non-leaf clock nets ... 0 over the pin           0
                                             allowance``, ``YIELD RULES PASS``
top, port ``pclk`` renamed                   ``root pclk: NOT RUN, no such port``,                  1
                                             ``YIELD RULES FAIL``
lane, clock ports ``clk pclk``               ``root pclk: NOT RUN, no such port``,                  1
                                             ``YIELD RULES FAIL``
lane, no clock ports given                   ``ERROR: YIELD_CLOCK_PORTS names no clock port of      1
                                             level pme_lane``, ``YIELD RULES FAIL``
top, ``u_lane1/clk`` taken off its net       ``hardened block clock pin u_lane1/clk: reached from   1
                                             no root``, ``YIELD RULES FAIL``
============================================ ====================================================== ======

Open
----

The new top has 26,075 placed cells against the baseline's 25,021, and ECO 1
and ECO 2 have 26,673 against 25,693, so the engine's pending cell figure grows
by about 1,000. The changed global route sent the crosstalk repair after
routing another way. Its setup step undid its first round and left
``u_lane0/rst_n`` at -188 ps under the model, and its hold step then kept an
800-buffer round that the baseline had undone because it cost setup::

    baseline  RCX-0912 Round 1 undone: it brought violations, or lost a check that was met
    new       RCX-0911 Round 1 kept: setup slack -33.172, total -71.458, hold slack 9.459

The top ends at +8.8 ps of setup and +9.5 ps of hold under the model, against
+5.5 and +5.1 on the baseline. Sign-off was not run on the new layouts, and
the lane's flow was not rerun to show that its layout is unchanged.

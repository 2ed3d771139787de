Top run 4: clock nets below M5
==============================

The yield-rule report of the first routed top failed on the clock layers::

    clock net _06311_: 2.32 um below M5 for 2 pins
    rule clock_layers: 82 non-leaf clock nets, 313 tree cells, 10 over the pin allowance,
    0 unrouted, worst 2.62 um (clknet_0__06322_)
    YIELD RULES FAIL

The router's clock layer range (M5 to M7) covers only clock nets that reach no clock pin of a
register or macro. It missed two kinds of tree net. A net into a clock gate ends at the gate's
clock pin, so the router takes it for a leaf. A net out of a gate into the first buffer of the
gated tree is a plain signal net from synthesis. Ten such nets were routed on M2 to M4.

The pre-route hook now collects every net that feeds a buffer, inverter or clock gate of the
``clk`` and ``pclk`` trees and hands the list to the router's own net rule, which holds them to
M5 to M7 apart from the way into each pin. The router-specific part is kept with the team's
tools.

================================== ============ ============
figure                             before       after
================================== ============ ============
non-leaf clock nets                82           81
nets over the pin allowance        10           0
worst length below M5 (um)         2.62         0.77
yield rules                        FAIL         PASS
================================== ============ ============

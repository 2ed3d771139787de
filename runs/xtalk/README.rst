Crosstalk reports
=================

These files are generated and committed as run records. ``summary_base.rpt``
and ``summary_eco1.rpt`` are written by ``scripts/xtalk_summary.py`` through
``make xtalk-base`` and ``make xtalk-eco1``, and the ``*_classes.tsv`` tables
by ``tools/xtalk/nets.tcl`` through ``make -f tools/xtalk.mk xtalk-nets``, all
at commit ``e1a8a3c`` on the sign-off outputs of the release 1.2 run of
``ef227e6``. The first crosstalk run record explains them.

``summary_stage.rpt`` comes from ``make -f tools/xtalk.mk xtalk-stage-trial``
at commit ``04847e7``, on a repaired copy of the base top (third crosstalk
run).

``summary_eco1_stage.rpt`` comes from the crosstalk check run on ECO 1 applied
again to that copy, in a separate work tree (fourth crosstalk run).
``summary_eco1_stage_aim.rpt`` is the same with the ECO's repair under the
model.

``summary_base_run5.rpt`` and ``summary_eco1_run5.rpt`` come from ``make
xtalk-base`` and ``make xtalk-eco1`` on the working build of commit
``c5a8001``, with the repair stages of release 1.3, on the parasitics of
``signoff run ... --only slack`` of that build (fifth crosstalk run).

``summary_base_run6.rpt`` and ``summary_eco1_run6.rpt`` come from ``make
checks-base`` and ``make checks-eco1`` on the working build of commit
``41b7eea`` (the layouts of ``5a6eb00``), on the parasitics of its ``make
record`` runs (sixth crosstalk run).

``summary_eco1_run7.rpt`` comes from ``make xtalk-eco1`` on the working build
of commit ``76e0fb2`` (the ECO layout of ``b7143e6``), on the parasitics of
the ECO's whole run of ``make record``; the base levels are those of the
sixth run (seventh crosstalk run).

From the eighth crosstalk run, ``make xtalk-base`` and ``make xtalk-eco1`` also
time reading (c) (``clockbound``): every net of the ``clk`` and ``pclk`` trees,
from the port to the sinks, under the window-free bound, and every other net
under the model of (b). The summary lists its slacks beside the other readings
and adds a section for it, and ``clock_misses_base.tsv`` and
``clock_misses_eco1.tsv`` give one row for each failing path of (c), with the
clock nets that take its slack. The check fails when a clock tree net has no
section in the parasitics, when the clock arrivals of (c) differ from those of
(a), when its slack with the clock trees at factor 1 differs from that of (b),
or when a path report or a figure is missing. ``summary_base_run8.rpt``,
``summary_eco1_run8.rpt`` come from these targets on the build of the third
sign-off of release 1.3 (commit ``76e0fb2``), on the parasitics of its
sign-off runs, and ``clock_misses_base_excerpt.tsv`` and
``clock_misses_eco1_excerpt.tsv`` hold the first 79 rows of that run's misses
tables (the whole tables, about 900 kB each, are written under
``build/xtalk``).

In a row of a misses table, ``lost_ps`` is the slack that the path loses from
(b) to (c). It is the sum of ``clock_ps`` (the launch and capture clock
arrivals), ``crpr_ps`` (the change of the pessimism removal), ``register_ps``
(the launching cell's clock-to-output and the library setup or hold time, both
of which follow the clock slew) and ``data_ps`` (the data path, whose
neighbours' timing windows follow the clock arrivals). Each clock net is given
with the slack that its stages lose, its share of the slack lost on the
clock nets named, and its coupling capacitance. A net's stage runs from the
input of the cell that drives it to the pin that the path takes from it. Where
the launch and capture paths share nets and the timer removes their
pessimism, the shared nets are left out. On a port path the reference
register's clock path stands for the neighbour's clock, so
``slack_c_reference_b_ps`` gives the slack with that side as in (b).

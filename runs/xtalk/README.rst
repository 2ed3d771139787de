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

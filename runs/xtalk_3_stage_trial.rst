Crosstalk run 3: repair stage trial on the base top
===================================================

The second run showed that a repair under the window-aware model could mend
the base top, on the router's own extraction. This run checks that on the
extraction that sign-off uses. ``make -f tools/xtalk.mk xtalk-stage-trial``
takes a copy of the base top's routed database of release 1.2, loads both
corners, sets the model at coupling 2, sources the flow's cell padding,
removes the fillers, and runs the routed-timing repair with margins of 5 ps on
setup and hold. It then takes the model's settings off, refills the rows and
writes the copy. ``scripts/xtalk_extract.tcl`` extracts it with sign-off's
rules and via resistances, and the crosstalk check times it as the level
``stage``. The build's own levels are not touched. Commit ``04847e7``.

Results
-------

The repair closed in three rounds on its own extraction (setup -36.6,
+3.1, +8.4 ps; hold +8.8 ps). It inserted 575 hold buffers and four other cells,
and resized 504 cells (132 up, 41 down, 331 to another threshold). The top's
placed cells went from 23,645 to 24,224, which puts the base engine at
117,037 against the limit of 120,000. The router ended with no violation.

On the sign-off extraction, func mode, worst slack in ps and failing
endpoints:

================ =========== ============== ============= ==============
check            reading     release 1.2    stage trial   rule
================ =========== ============== ============= ==============
setup, SS        factor 1    +50.2          +78.7
setup, SS        (a) bound   -22.5 (21)     +16.0
setup, SS        (b) model   -156.7 (131)   +4.5          passes
hold, FF         factor 1    +8.7           +9.9
hold, FF         (a) bound   -22.1 (30)     -22.9 (36)
hold, FF         (b) model   -2.4 (12)      +8.4          passes
================ =========== ============== ============= ==============

Shift mode gives the same hold figures and 2,781 ps of setup under (b). The
crosstalk check passes on the copy (``CROSSTALK PASS``), the first time it is
seen to pass. The (a) hold misses stay: they sit on ``u_store.write_data``
and come from the clock tree read at factor 0 and 2, which the model does not
price.

A first trial without the flow's padding script met the rule by more
(+17.6 ps setup, +8.3 ps hold), but ECO 1's own placement check then refused
130 cells that the repair had placed without their padding. The stage must
source the padding, as every placing step of the flow does.

What it decides
---------------

The base top can be mended by a repair stage on its routed database, run
after detailed routing with both corners loaded and the padding in force. The
lane's two hold misses need the same stage there. What the ECO top needs on
such a base is the next trial: ECO 1 applied again on the repaired copy, with
its repair under the model.

Not done
--------

The copy was not signed off, so its DRC, antenna, IR drop and power are
unknown, and its fill was placed by the router rather than by the flow's fill
step. The lane's views and the top's timing views were not rewritten.

Crosstalk run 4: ECO 1 applied again on the repaired base top
=============================================================

This run applies ECO 1, by its own unchanged stage (``make eco1``), to the
repaired copy of the base top from the third run, in a separate work tree of
commit ``5cef807`` with ``ECO1_BASE`` pointing at that copy. The ECO's repair
is the released one, without the window-aware model. The result was extracted
with ``scripts/xtalk_extract.tcl`` and timed by the crosstalk check as the
ECO level, without flat timing.

The stage ran as before: 618 cells added by the cone comparison (593 logic,
23 registers, 2 port buffers), 876 removed, 253 repair cells, no antenna
violation, 24,219 placed cells at the top.

================ =========== ============== ============= ====================
check            reading     release 1.2    this run      repaired base alone
================ =========== ============== ============= ====================
setup, SS        factor 1    +27.7          +33.7         +78.7
setup, SS        (a) bound   -142.1 (191)   -92.1 (120)   +16.0
setup, SS        (b) model   -257.1 (563)   -152.8 (471)  +4.5
hold, FF         factor 1    +5.7           +6.4          +9.9
hold, FF         (b) model   -3.2 (6)       -1.7 (2)      +8.4
================ =========== ============== ============= ====================

The repaired base does not carry through ECO 1. Under the model, 377 of the
471 failing endpoints are crossbar registers (worst
``u_crossbar.g_target[1].data_q[55]``, -152.8 ps) and 91 belong to the
sequencer (``u_sequencer.slot_phase[1]``). The cause is not traced yet. The
likeliest source is the sequencer cones that ECO 1 replaces, which drive the
crossbar's wide selects, and whose new drivers the ECO's repair sizes without
the model.

What it decides: the ECO's repair step must run under the model too, on new
cells only to keep the frozen goal of no moved or resized base cell, with the
new select drivers sized for the crossbar's load if that is the cause. Whether that closes within
the ECO's goal of 1,000 added cells (871 here) is the next trial.

A second trial ran the same stage with its repair under the model (the
settings of ``tools/xtalk/aim.tcl`` sourced in a copy of the ECO's repair
script in the work tree, taken off again before the database is written). That
change to the script is not committed. The repair added 846 cells, so ECO 1 added 1,464 in all, over its goal of 1,000,
and 24,807 cells were placed at the top:

================ =========== =============== ======================
check            reading     released repair repair under the model
================ =========== =============== ======================
setup, SS        factor 1    +33.7           +7.8
setup, SS        (a) bound   -92.1 (120)     -114.2 (173)
setup, SS        (b) model   -152.8 (471)    -128.0 (190)
hold, FF         factor 1    +6.4            +6.4
hold, FF         (b) model   -1.7 (2)        +5.4
================ =========== =============== ======================

The repair mends hold but not setup, and costs more cells than the goal
allows. The worst endpoints are now ``u_store.write_data[81]`` (115
crossbar and store endpoints) and ``u_sequencer.status_word[24]`` (74). A
repair of the ECO's new cells alone therefore does not close the rule under
the frozen goals: the ECO's cones and their effect on the crossbar and store
need to be understood first.

Nothing of this run is in the build's own levels, and it was not signed off.

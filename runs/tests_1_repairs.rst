Tests 1: three repairs of release 1.4 in the testbench
======================================================

Three runs were added to the testbench, each for one repair of the RTL of
release 1.4: ``reset_launch`` for the status and configuration launch,
``scan`` for the design's assertions in test mode, and ``input_pause`` for
window 8 of the base top. Each was run on the RTL of ``e8d3ef0``, the commit
before the three repairs, and on the RTL of ``4506b58``, which holds all
three, with the testbench and its ECO patches of this change copied in. The
runs use the testbench in Verilator, as sign-off does.

=============== ================================ ==============================================================
level           design file entry                runs
=============== ================================ ==============================================================
``catawba_pme`` ``+test=reset_launch``           steps with saturating data, OVERFLOW 0x0F
``catawba_pme`` ``+test=scan,input_pause``       test mode in mid-step, then pauses before beats 512 and 575
ECO 1 top       ``+test=reset_apb,reset_launch`` as the base, then a framing error, OVERFLOW 0x10
ECO 1 top       ``+test=reset_both,scan``        as the base
ECO 2 top       ``+test=reset_apb,reset_launch`` steps of 3,300 cycles, OVERFLOW 0x2F, then 0x10
ECO 2 top       ``+test=reset_both,scan``        as the base
=============== ================================ ==============================================================

APB reset at a status launch
----------------------------

The core launched a status in a cycle in which the APB side had just been
seen in reset, so no request rose and the flags that the launch took were not
given back. The status sent after the release then carried none. The repair
launches only in a cycle in which the request can rise. ``reset_launch``
pulses ``preset_n`` 26 ns before the launch cycle, in each of its 21 phases
against ``pclk``. Before the repair it lost the flags at phases 2 and 3, of
the step and of the framing error alike::

   [14002.7 ns] reset_launch: step, phase 2: OVERFLOW reads 0x00000000 2000 ns after the release, expected 0x0000000f
   [18630.8 ns] reset_launch: step, phase 3: OVERFLOW reads 0x00000000 2000 ns after the release, expected 0x0000000f
   [97229.4 ns] reset_launch: flags lost at 2 launches: step phase 2, step phase 3
   BENCH FAIL

and at the ECO 1 top::

   [104186.6 ns] reset_launch: framing error, phase 2: OVERFLOW reads 0x00000000 2000 ns after the release, expected 0x00000010
   [106555.7 ns] reset_launch: framing error, phase 3: OVERFLOW reads 0x00000000 2000 ns after the release, expected 0x00000010

Leads of 22.5, 24, 26, 28 and 30 ns all lost the flags at phases 2 and 3 on
the base RTL before the repair, and leads of 20 and 32 ns lost nothing.

Assertions in test mode
-----------------------

Every design assertion was armed by the synchronized reset alone, which
``test_mode`` holds inactive, so a shift that loaded arbitrary state tripped
them. The repair holds them off from a shift until a reset has acted. Before
it, ``scan`` stopped in its shift variant::

   [1049.1 ns] scan: test_mode 1, 703 cycles after beat 0
   [1390000] %Error: pme_lane_transpose.sv:139: Assertion failed in catawba_pme_tb.dut.u_lane3.u_transpose.g_bank[0]: transpose queue 0 overflow

The burst variant, run alone, stopped at 1,290 ns on the same check in lane 1.
With the transpose checks taken out of a copy of that RTL, the burst variant
stopped in capture on the crossbar::

   [1830000] %Error: pme_crossbar.sv:156: Assertion failed in catawba_pme_tb.dut.u_crossbar: an ik word and a scatter word meet at the crossbar, phase 0

Readout before beat 575
-----------------------

Window 8 of the base top did not wait for the input count, because plane
kz = 8 is never stored. The repair makes it wait for all 576 beats, as ECO 1
did. Before it, ``input_pause`` saw readout start with beat 512 still held
back::

   [1869.7 ns] input_pause: field beat 0 of step 0 offered after 512 spectrum beats, before beat 575
   BENCH FAIL

After the repair both steps take 5,518 cycles and match the model.

Results
-------

=============================== ========================== ====================
run, level                      before (``e8d3ef0``)       after (``4506b58``)
=============================== ========================== ====================
reset_launch, base              fails, phases 2 and 3      passes, 0x0F
reset_launch, ECO 1             fails, 4 of 42 launches    passes, 0x0F and 0x10
reset_launch, ECO 2             fails, 4 of 42 launches    passes, 0x2F and 0x10
scan, base, ECO 1, ECO 2        fails, transpose queue     passes
input_pause, base               fails, field beat 0        passes
=============================== ========================== ====================

The sign-off bench check (``signoff run ... --only lock,design,bench``) on
the testbench of this change and the RTL of ``4506b58`` gave:

==================== ======== ========== ================= ===================
level                bench    check time simulation, total new runs, wall time
==================== ======== ========== ================= ===================
``catawba_pme``      16 of 16 61 s       16.9 s            2.3 s and 0.6 s
``catawba_pme_eco1`` 16 of 16 71 s       18.1 s            3.6 s and 0.5 s
``catawba_pme_eco2`` 16 of 16 106 s      24.1 s            4.1 s and 0.6 s
==================== ======== ========== ================= ===================

The rest of each check's time is the build of the testbench, which takes
longer while the machine is loaded. On the RTL of ``e8d3ef0`` the same check
failed the bench at every level, on the two entries that hold the new runs.
Mutants and coverage of the base top passed with the new runs: 29 of 30 and
16 of 20 mutants caught, and 100% of lines and branches of the top and the
lane.

Not checked
-----------

The configuration half of the first repair, where STATUS[0] fell with no
transfer made, has no run of its own. The edges between the fall of
``test_mode`` and the reset reaching the logic did not break a design check
in any trial, so a check that came back on as soon as ``test_mode`` fell would
pass ``scan``. The new runs have not been made on the netlists or in the
four-state simulator. The lock check had nothing to compare in the work tree
used here, and the locked files were compared with it by hand instead.

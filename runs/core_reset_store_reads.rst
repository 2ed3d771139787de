Core reset during store reads
=============================

Commit ``d97d143`` adds the testbench test ``reset_read``. It asserts
``rst_n`` 0 to 7 cycles after spectrum beat 300 of a step, so that the
synchronized reset meets each of the eight cycles of the spectrum store's
read pattern, and checks the step after each reset beat by beat against the
model, with its STEPS and CYCLES. Every design file of the top runs it after
``reset_core`` in one entry (``+test=reset_core,reset_read``). No RTL
changed, and no layout was built again: the layout figures of the README are
those of the build recorded in "Release 1.4 ECO mends".

The fault
---------

The fault is one line of the sequencer: the reset of ``read_valid`` taken
out, so that the register keeps its value through a core reset. It is line
170 of the base RTL and line 199 of the patched copies of ECO 1 and ECO 2.
Each faulted copy was made outside the repository with ``sed`` on a copy of
the RTL. It was reported to pass every CI test before ``reset_read``.

Runs
----

All runs were made on 2026-12-26 with sign-off 1.6d, Verilator 5.046 and the
simulator of the tools notes, on the working tree of ``d97d143``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - result
   * - ``signoff run signoff/catawba_pme.toml --only lock,design,bench,mutants,coverage``
     - SIGNOFF PARTIAL, 5 passed: bench 16 of 16 items, 12 runs, 10.0 s of simulation together; lines and branches 100% and 100%; mutants 29 of 30 and 16 of 20
   * - ``signoff run signoff/catawba_pme_eco1.toml --only lock,design,bench``
     - SIGNOFF PARTIAL, 3 passed, bench 16 of 16 items
   * - ``signoff run signoff/catawba_pme_eco2.toml --only lock,design,bench``
     - SIGNOFF PARTIAL, 3 passed, bench 16 of 16 items
   * - ``make sim TEST=reset_core,reset_read`` (simulator, base RTL)
     - BENCH PASS
   * - base faulted copy, sign-off's own Verilator build and run command, ``+test=reset_core,reset_read``
     - stops at 16,208 ns on lane 0's assertion "FFT beat 0 not followed by the next beat"
   * - base faulted copy, Verilator ``--no-assert``, same run
     - BENCH FAIL, field data mismatch at 17,728.1 ns
   * - base faulted copy, simulator, same run
     - BENCH FAIL, field data mismatch at 17,728.1 ns
   * - ECO 1 faulted copy, Verilator ``--no-assert``, same run
     - BENCH FAIL, field data mismatch at 17,728.1 ns
   * - ECO 2 faulted copy, Verilator ``--no-assert``, same run
     - BENCH FAIL, field data mismatch at 17,728.1 ns
   * - ECO 1 and ECO 2 unfaulted copies, Verilator, same run
     - BENCH PASS
   * - base faulted copy, Verilator ``--no-assert``, ``reset_read`` one offset at a time (a scratch copy of the testbench with an offset plusarg)
     - offsets 3, 4, 5 and 6 fail; 0, 1, 2 and 7 pass
   * - base faulted copy, ``+test=reset_core`` alone
     - BENCH PASS
   * - base faulted copy, four-state reset check (``make -f tools/checks.mk xcheck XCHECK_RTL=...``)
     - 0 unknown values at the ports; the step fails on the simulator's reports of the ik stage's assertion "store word and ik tag out of step" and the crossbar's "inbound word of kind 0"

The mutants figures are those of the default draw, which does not hold this
fault. They equal those of release 1.4.

The failing run on the base faulted copy with assertions off ends as
follows, with the step line and the sixteen per-sample lines left out::

   [15828.3 ns] reset_read: rst_n 3 cycles after spectrum beat 300
   [16148.8 ns] reset_read: rst_n asserted
   [16198.8 ns] reset_read: rst_n released
   [17728.1 ns] reset_read: step 0 (scale_alt) field beat 0: component 0, y 0, x 0
   [17728.1 ns] reset_read: expected ffff01f3031e0461037900b4fdc5faa3f6e3f64ff941fa96f9b1fa34fb99fd06
   [17728.1 ns] reset_read: actual   095502e7f4dcf4d4f6e6fb0f01bdfef001d205fe04590304f950f496fe5e055d
   [17728.1 ns] reset_read: field data mismatch
   BENCH FAIL

Netlist
-------

``+test=reset_core,reset_read`` passed on the base top's synthesized netlist,
with the lane's RTL, in the simulator without delays
(``scripts/released_bench.py --netlist build/catawba_pme/synth/catawba_pme.v``
with a copy of the design file that holds only this run). The netlist is the
one that ``make synth`` wrote in a CI run on a clean clone of ``d97d143``.

Not run
-------

``reset_read`` has not run on the lane's netlists, on the routed netlist of
any level, or on the ECO tops' netlists: sign-off's ``gatesim`` and the
released-testbench checks on the ECO netlists (``make released-bench-eco1``,
``released-bench-eco2``) need the routed builds, which this machine did not
hold. The faulted RTL was not synthesized. Mutant draws other than the
default one were not run.

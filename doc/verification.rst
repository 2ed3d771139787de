Verification
============

The engine is verified against the bit-exact reference model in
``model/pme_model.py``. The model is checked once against a floating-point
3D inverse transform (``model/check_float.py``: worst error 1.48 LSB at the
default scaling, limit 3 LSB). It generates the directed cases in
``tests/cases/``, which the testbench reads. The testbench was written from
the specification and the interface description, not from the RTL.

Testbench runs
--------------

The self-checking testbench ``tb/catawba_pme_tb.sv`` tests the top with its
four lanes in place. Every run compares each field beat with the model, checks
the stream rules and ends in a watchdog if the design stops.

=================== ==========================================================================
run                 what it checks
=================== ==========================================================================
workload            back-to-back steps with both streams held high, ``FIGURE step_cycles``
stalls, seeds 1, 2  random ``spec_valid`` and ``field_ready`` at several densities
apb                 register map, error responses, SCALE written during a step and during a
                    configuration transfer
saturate            every overflow flag, and one case per pass that sets only that pass's flag
reset_core          ``rst_n`` alone in mid-input and mid-readout at the minimum length, the
                    restart at beat 0, the resent configuration, a beat in the first ready cycle
reset_read          ``rst_n`` alone in mid-input while the spectrum store is read, at each of
                    the eight cycles of its read pattern (four reads in eight cycles): the
                    pin falls 0 to 7 cycles after spectrum beat 300, and each reset is followed
                    by a step checked beat by beat and by its STEPS and CYCLES. No store read
                    may outlive a core reset
reset_apb           ``preset_n`` alone during a step and during a transfer, an access in the
                    first cycle after release
reset_both          both resets together from a state reached by random traffic
reset_cdc           each reset asserted at every clk offset across a configuration transfer
impulse             one nonzero sample, and a step of odd length for the low CYCLES bit
reset_launch        ``preset_n`` low for 80 ns from 26 ns before the cycle in which the core
                    launches the status of a saturating step, in each of the 21 phases of that
                    cycle against ``pclk``. OVERFLOW must read 0x0F 2 us after the release
scan                test mode from 700 cycles after beat 0 of a step: 300 shift cycles at
                    10 ns, or bursts of 1 to 30 shift cycles and 1 to 30 capture cycles, then
                    both resets at the edge that ends test mode and two steps. No design
                    assertion may fire, and ``scan_out`` must be low in capture
input_pause         two steps with beat 512 offered 2,000 cycles after beat 511 and beat 575
                    1,500 cycles after beat 574. No field beat may leave before beat 575 of
                    its step
=================== ==========================================================================

A run can name several tests, separated by commas (``+test=scan,input_pause``),
which then follow each other in one simulation, each from its own reset.
A bench allows twelve runs, so every design file of the top runs ``reset_read``
after ``reset_core`` in one entry (``+test=reset_core,reset_read``). The
lane's design file does not run it.

In ``reset_launch`` the steps hold their last field beat until they have run
2,400 cycles, and ``pclk`` runs at 9,996 ps, which is 10.5 ``clk`` periods.
Each step starts one ``clk`` cycle later against ``pclk`` than the one before,
so 21 steps place the launch cycle in 21 phases 476 ps apart. The testbench
finds the launch cycle from the ports alone: it begins at the edge after the
one that accepts the last field beat, or the beat that raises a framing
error. The interface description gives no count for this, so it was measured
once on the RTL. An APB reset that falls 22.5 to 30 ns before the launch
meets the same two phases, and the run uses 26 ns. STEPS and CYCLES are
checked after every release, since the core sends its status again.

Release 1.2 is verified with a patched copy of this testbench
(``eco/tb.patch``), which keeps the runs above, adds a second sweep to
``reset_launch`` and adds two runs. The two runs are driven from scenario
tables that the patched model writes into ``tests/cases/framing`` and
``tests/cases/last_plane``. Every completed step is compared with the model's
fields for the spectrum that it was given, and STEPS, CYCLES, OVERFLOW (bit 4
included) and ``field_first`` are checked, the last high with field beat 0
only, held through stalls and low whenever ``field_valid`` is low.

=================== ==========================================================================
run                 what it checks
=================== ==========================================================================
last_plane          check off: ``spec_valid`` low for 1,000 and for 2,000 cycles after beat
                    511, then two steps back to back. No field beat may leave before beat 575
                    of its step (review row E2)
framing             check on: FRAMING's reset value, read-back and unmapped neighbours, then
                    nine scenarios: unmarked beats while idle, the check turned off and on in
                    mid-step, restarts at beats 300 and 540 (the second with a stalled marked
                    beat and 60% ``field_ready``), the S1 case with the forward stage going on
                    and stopping after beat 575 (row E5), a marked beat from the first cycle
                    after a core reset, and FRAMING turned off during a drain
=================== ==========================================================================

The second sweep of ``reset_launch`` turns the check on and offers one
unmarked beat while the engine waits for beat 0, so that the status of the
framing error is launched in each of the 21 phases. OVERFLOW must then read
0x10. A bench allows twelve runs, so the design file of each ECO top runs
``reset_launch`` after ``reset_apb`` and ``scan`` after ``reset_both``.
``input_pause`` runs at the base top only, because ``last_plane`` covers its
case at the ECO tops.

The RTL also carries assertions for the review items R3 and R4 (slots at the
crossbar output register, readout after the depth pass), for single access to
every field and store macro, and for the FFT pipeline's input order. They are
active in every run, and must stay silent in the ``scan`` run through shift,
capture and the reset that follows. Release 1.2 adds an assertion that no word
is on any bus of the store, the ik stage, the crossbar or the lanes from a
restart after a drain until the new step's first store read. It cannot see the
lanes' internal transpose write queue, which ends 3 cycles after the last bus
word.

Results
-------

The figures below come from ``signoff run --only bench,mutants,coverage``.
The default draw of the top and the lane was rerun after the data registers
lost their resets. The seeds 2 and 3 are from the frozen RTL.

=============================== ===================== =====================
figure                          bar                   result
=============================== ===================== =====================
step_cycles, workload           at most 3,200         2,334
mutants, default draw           26 of 30, 14 of 20    29 of 30, 16 of 20
mutants, lane, default draw     26 of 30, 14 of 20    29 of 30, 14 of 20
mutants, seed 2                 26 of 30, 14 of 20    28 of 30, 19 of 20
mutants, seed 3                 26 of 30, 14 of 20    28 of 30, 16 of 20
line and branch coverage, top   90% and 90%           100% and 100%
line and branch coverage, lane  90% and 90%           100% and 100%
=============================== ===================== =====================

The ECO's figures come from ``signoff run signoff/catawba_pme_eco1.toml
--only mutants,coverage`` on the patched RTL. Both draws caught every mutant
that fell in logic the ECO changed.

=============================== ===================== =====================
figure, release 1.2             bar                   result
=============================== ===================== =====================
step_cycles, workload           at most 3,200         2,334
mutants, default draw           26 of 30, 14 of 20    30 of 30, 16 of 20
mutants, seed 2                 26 of 30, 14 of 20    28 of 30, 19 of 20
line and branch coverage        90% and 90%           100% and 100%
=============================== ===================== =====================

The four control survivors of the default draw are the ones that survived on
release 1.1 and are listed below. Those of seed 2 are of the same kinds: a
clock-gate reset term, an inverted write clock on a transpose macro and a
repeated configuration capture.

The last-plane run fails on the release 1.1 RTL. Run on a copy of the
patched testbench without the two new port connections, it stops at::

   [1749.8 ns] last_plane: field beat 0 of step 0 offered after 512 spectrum beats, before beat 575
   BENCH FAIL

With that check taken out, the 2,000-cycle pause shows as a field data
mismatch in the following step, because beats 512 to 575 were taken as beats
0 to 63 of the next step.

The released testbench is also run unchanged (``make released-bench-eco1``,
``scripts/released_bench.py``) on the patched RTL and on the ECO's
synthesized and routed netlists, with the check off. It does not connect
``spec_first``, which is tied low in a wrapper as the integration notes ask
of a neighbour without the marker. Left open, the input read as unknown in the
netlists' four-state runs and every run failed on the lanes' FFT assertion.

``reset_read`` is seen to fail on a copy of the RTL in which the
sequencer's ``read_valid`` has lost its reset, so that it keeps its value
through a core reset. Read from the RTL, a store read that is pending when
the reset falls then goes on to the ik stage and the lanes after the release.
On the base top, built by sign-off's own Verilator command, lane 0's FFT
input order assertion stops the run. With assertions off in Verilator, and in
the simulator, the first field beat of the step after the reset at offset 3
differs from the model::

   [17728.1 ns] reset_read: step 0 (scale_alt) field beat 0: component 0, y 0, x 0
   [17728.1 ns] reset_read: field data mismatch
   BENCH FAIL

The patched copies of ECO 1 and ECO 2 with the same line taken out fail in
the same place (Verilator, assertions off). Run one offset at a time on the
base copy, the resets at offsets 3 to 6 fail and those at 0, 1, 2 and 7 pass,
as the store is read in four cycles of eight. ``reset_core`` alone passes on
that copy. The four-state reset check (``xcheck``) counts no unknown value at
the ports on it, and fails because the simulator reports the ik stage's and
the crossbar's assertions. The record "Core reset during store reads" in
``runs/`` gives the commands and the runs. On netlists the test has run
only on the base top's synthesized netlist with the lane's RTL, where it
passes. Sign-off's ``gatesim`` runs it on the synthesized and routed
netlists at the next release run.

Step over budget (release 1.4)
------------------------------

Release 1.4 adds OVERFLOW[5], which the status of every completed step whose
``step_cycles`` exceeds 3,200 sets. ECO 2's model patch gives the rule
(``step_flags`` in ``model/pme_model.py``) and a model of the status path
(``status_registers``). The latter replays steps, framing errors, clears and
both resets in order and returns STEPS, CYCLES and OVERFLOW as the APB side
shows them. Only a completed step is compared with the budget. The core
collects the flags of every status that has not reached the APB side, an APB
reset makes the core send a status on its way again with its flags, and a
core reset loses every flag not yet delivered. The model, testbench and case
changes are the patches ``eco/eco2_model.patch``, ``eco/eco2_tb.patch`` and
``eco/eco2_cases.patch``, which ``make eco2-src`` applies on top of ECO 1's.

The patched testbench adds the run ``budget``, driven from the table that the
patched generator writes into ``tests/cases/budget`` of the patched copy. The
testbench gives each step of the run its exact length by holding the last
field beat until the step has taken the planned number of cycles. At each
checkpoint it waits until STEPS and CYCLES show the status, waits 1 us more,
and then reads OVERFLOW, STEPS and CYCLES. The run shares the twelfth entry of
the design file with ECO 1's ``last_plane`` (``+test=last_plane,budget``),
because sign-off allows twelve runs of a bench. ``+scenario=N`` runs one
scenario of the table alone.

ECO 2's patch also holds the steps of the first sweep of ``reset_launch`` to
3,300 cycles, so their status carries bit 5 and OVERFLOW must read 0x2F. The
framing error's status of the second sweep repeats CYCLES 3,300 and must
still read 0x10.

Timed steps start on a multiple of both clock periods (1,190 ns), so that
each of them meets the same phase of ``pclk``. The testbench fails a timed
step that takes its first beat, or meets its first counted ``pclk`` edge, at
another time than the first timed step. The arrival scenario reads OVERFLOW on
every ``pclk`` edge around the end of two such steps and finds the edge on
which the flag arrives, about 20 ns after the last field beat in the simulator
and 30 ns in Verilator. The clear and APB reset scenarios place their write or
reset at an edge counted from that arrival.

No ECO of release 1.4 uses a lane's spare cells. ECO 1 leaves every spare
cell of the base top unused and in place, and ECO 2 rewires spares of the
top alone, so the lanes' netlists and GDS are those of the base.

ECO 2 cases
~~~~~~~~~~~

=================== ============================================================ =================
case                what it checks                                               OVERFLOW[5]
=================== ============================================================ =================
exact_3200          a step of exactly 3,200 cycles, by ``field_ready`` at 70%    clear
                    and a held last field beat
exact_3201          the same with 3,201 cycles, then a write of every other bit  set, then clear
                    and a write of bit 5
saturated           a step of 4,500 cycles with ``spec_valid`` at 50%, CYCLES    set
                    4,095
arrival             the edge on which the flag arrives, within 1 us of the end   set
clear_before        a clear one ``pclk`` edge before the arrival                 set
clear_same_edge     a clear in the edge in which the flag arrives                set
clear_after         a clear one edge after the arrival                           clear
held_over_over      ``preset_n`` held over steps of 3,300 and 3,250 cycles, so   set
                    that both statuses meet one transfer after the release
held_over_under     the same with steps of 3,300 and 2,600 cycles                set
held_under_over     the same with steps of 2,600 and 3,250 cycles                set
apb_reset_early     a ``preset_n`` pulse three edges before the arrival, so the  set
                    APB side is in reset before the status can arrive
apb_reset_earlier   the same five edges before the arrival, before the step      set
                    ends
apb_reset_late      a ``preset_n`` pulse 20 edges after the arrival. The latest  clear
                    status returned after the release repeats CYCLES 3,201
framing_after_clear a flagged step, a clear, a framing error whose status        clear, with
                    repeats CYCLES 3,300, and a marked step of 2,600 cycles      OVERFLOW[4] set
restart_3200        a step paused past the budget and abandoned by a marked      clear, with
                    beat, and a new step of 3,200 cycles with its drain          OVERFLOW[4] set
restart_3201        the same with a new step of 3,201 cycles                     set
core_reset_in_step  ``rst_n`` in a step that has run 3,300 cycles with its       clear, then set
                    readout stopped, then a step of 3,201 cycles
core_reset_pending  ``preset_n`` held over a step of 3,300 cycles, and ``rst_n`` clear
                    before the APB side is released
core_reset_after    ``rst_n`` after the flag has arrived, STEPS and CYCLES 0     set, kept
=================== ============================================================ =================

ECO 1 rows
~~~~~~~~~~

ECO 1's runs keep their stimulus. These expectations change:

=============================== ============================================================================
run and row                     change
=============================== ============================================================================
``last_plane``, ``pause_2000``  OVERFLOW 0x00 becomes 0x20. The step takes at least 576 + 2,000 + 768 =
                                3,344 cycles, because the readout waits for beat 575, and 4,022 on the RTL
                                (review row M2).
``stalls``, seeds 1 and 2       A read of OVERFLOW is added at the end, which expects bit 5 because steps
                                of both seeds run over 3,200 cycles.
every ``framing`` and           The testbench compares bit 5 of the table's OVERFLOW with the longest
``last_plane`` row              measured step of the row.
``workload``                    The read of OVERFLOW covers bit 5, which its steps of 2,334 cycles leave
                                clear.
=============================== ============================================================================

The generator sets bit 5 of an ECO 1 row only where the fewest cycles that
its step can take exceed the budget, which decides ``pause_2000`` alone. The
other rows rest on the measured lengths. The nearest to the budget are
``pause_1000`` (3,022 cycles) and the restart at beat 540 with ``field_ready``
at 60% (2,883 and 2,801 cycles).

Results
~~~~~~~

================================================== ============================================
run                                                result
================================================== ============================================
released testbench, unchanged, on the ECO 2 RTL    10 of 10 passed (``scripts/released_bench.py``)
ECO 2's testbench on the ECO 2 RTL, simulator      12 of 12 passed
ECO 2's testbench on the ECO 2 RTL, Verilator      12 of 12 passed
ECO 1's testbench as released, on the ECO 2 RTL    11 of 12, ``last_plane`` fails on ``pause_2000``
``budget``, ``exact_3201`` alone, on the ECO 1 RTL fails
``gen_cases.py --check`` on ECO 1's case folder    fails on ``last_plane`` and ``budget``
================================================== ============================================

On the RTL of ECO 1 the step of 3,201 cycles stops at::

   [3394.8 ns] budget: step 0 (random_b) checked, 3201 cycles
   [4498.3 ns] budget: OVERFLOW reads 0x00000000, expected 0x00000020
   BENCH FAIL

ECO 1's testbench as released stops on the ECO 2 RTL at::

   [7077.2 ns] last_plane: step 0 (random_b) checked, 4022 cycles
   [8358.3 ns] last_plane: OVERFLOW reads 0x00000020 after 40 reads, expected 0x00000000
   BENCH FAIL

Eight edits of the ECO 2 RTL, made one at a time, each fail the ``budget`` run
in the scenario written for them:

=================================================== ==================
edit                                                first failing case
=================================================== ==================
the count compared with at least 3,200              exact_3200
a clear that wins over a flag in the same edge      clear_same_edge
the flags of a waiting status not collected         held_over_over
bit 5 dropped from a transfer cut by an APB reset   apb_reset_early
bit 5 of OVERFLOW kept through the APB reset        apb_reset_late
the status of a framing error compared              framing_after_clear
the status returned after an APB reset compared     apb_reset_late
the core's waiting bit 5 kept through a core reset  core_reset_pending
=================================================== ==================

Not tested
~~~~~~~~~~

An APB reset from two edges before the arrival to eleven edges after it is
not run, because the outcome there depends on how far the transfer has come.
From the ports the testbench cannot make sure that a reset meets the transfer
itself. On the ECO 2 RTL the reset of ``apb_reset_early`` does, since the edit
that drops bit 5 from a cut transfer fails there. The timed scenarios rely on
identical timed steps. The testbench checks the first beat and the first
counted edge of each, and the two arrival steps agree, but the clear and reset
steps are not read at the arrival edge. The budget flag of the ECO 1 rows
other than ``pause_2000`` rests on the measured step lengths, not on a bound
of the model. The run has not been made on the ECO 2 netlists, and sign-off's
mutants have not run with it.

Equivalence
-----------

Sign-off compares each level's routed netlist with the RTL (check ``rtl``)
and with the synthesized netlist (check ``equiv``), with ``scan_en`` held at
0 and the scan outputs left out. The top is also compared with ``test_mode``
and the lanes' scan inputs at 0. A compare point that the checker cannot
prove is instead run on both designs for 20,000 random cycles and passes if
they never differ. Such a point is not proved. The check passes on
simulation for it.

The record runs of release 1.1, on the working build of main at
``fa0182d`` (run r6 of each level), gave the following.

=============== ======= ============================================== ==========================================
level           check   proved                                         resting on random cycles
=============== ======= ============================================== ==========================================
``pme_lane``    rtl     145 of 145 outputs, 5,660 of 6,229 registers'  569 of 19,541 compare points, no difference
                        next states, every clock, reset and macro      in 64 runs of 20,000 cycles
                        input
``pme_lane``    equiv   every output, register and macro input         none
``catawba_pme`` rtl     every output, register and macro input         none
``catawba_pme`` equiv   every output, register and macro input         none
=============== ======= ============================================== ==========================================

The lane's note reads::

   note: not a full proof: 569 of 19541 compare points rest on 20000 random cycles (u_fft.g_twiddle[1].u_twiddle.imag_a_q[10], u_fft.g_twiddle[1].u_twiddle.imag_a_q[11], u_fft.g_twiddle[1].u_twiddle.imag_a_q[12] and 566 more)

The 569 compare points are the next states of 569 of the lane's 6,229
registers, and the first that the note names are in the FFT's twiddle
multipliers. These points are not proved equal to the RTL. They rest on the
random cycles and on the testbench's runs of the routed netlist. The top's
check gave no such note. The count moves a little with the netlist: the lane
of release 1.0 read 571 of 19,541, and run r2 of release 1.1 read 573.

Surviving mutants
-----------------

These mutants change nothing that an input allowed by the specification can
show. They are listed here as weaknesses of the testbench and of the design.

* Reset values of ``lo_valid`` in the lane output and ``y_valid`` in the FFT
  pipeline. Both registers are flushed within two cycles of reset, so only a
  core reset shorter than the 50 ns minimum could show them.
* Extra column-word writes into field macro 1 of lane 0 on planes 1 and 5.
  The row pass of the same plane overwrites them in the next window.
* The ``ik_slot`` term in the crossbar. An ik word never arrives outside the
  ik slot, so this gating is redundant logic.
* Clock-gate enables and test pins, whose only effect is on data registers
  without reset in cycles whose valid bit is low.
* Extra reads of a field macro, whose data is taken only in the cycle after
  its own read.
* An inverted write clock on a transpose macro, which writes half a cycle
  early while its inputs are steady.
* An inverted clock on the gate of a staging word in the depth pass of
  lane 3. It was not analysed further.
* Load enables of the depth pass's held fields (``feed_y``, ``write_comp``)
  and of the FFT sideband in the lane's own draw, which reload a value that
  is still the same when it is used.
* A configuration captured more than once, and a status sent more than once,
  which repeat the same value.
* The FFT sideband reloaded on every beat, which is constant over a transform.

Own scripts
-----------

============================================ =========================================================
script                                       what it covers
============================================ =========================================================
``tb/pme_reset_x_tb.sv`` (``xcheck``)        four-state reset: no control output unknown after reset
``scripts/scan_shift/``                      shift through every chain of a stitched netlist
``scripts/check_floorplan.tcl``              utilization, macros, keep-outs, pin sides, layers, chains
``scripts/check_yield_rules.tcl``            the three yield rules of the product
``scripts/flat_timing.tcl``                  setup and hold of both levels flat, skew over ``clk``
``scripts/check_figures.tcl``                lane utilization band, SLVT share, channel widths
``scripts/cell_breakdown.tcl``               placed cells by kind, hold buffers by endpoint class
``scripts/check_timing_model.py``            the lane's Liberty views against the routed lane's timing
``scripts/handoff_sdc.tcl``                  each stand-alone hand-off SDC reads back to the same slacks
``scripts/lef_reserved_tracks.py``           no M7 shape of the top on a reserved track, opened in the LEF
``scripts/gds_timestamp.py``                 fixed GDS time stamps after a whole record walk
``scripts/views_manifest.py``                every hand-off view present, current and at its corner
``scripts/released_bench.py``                the released testbench, unchanged, on a later RTL or netlist
``scripts/eco_frozen_except.py --check``     the frozen table's except list against the ECO's edit lists
``scripts/eco_cones.py --check``             every endpoint of the ECO's database against its synthesis
============================================ =========================================================

Each script was seen to fail on a bad input. The record "Own checks on bad
inputs" in ``runs/`` says which input and what it printed. The timing-model
check compares each view with the routed lane timed alone at that view's
corner, in functional and in shift mode, and derates the view's
clock-to-output arcs by the top's global cell derate, since the top's timer
does so. It does not compare the combinational arcs from ``scan_en`` to the
``scan_out`` gates, the clock tree path arcs, or the view's behaviour at other
loads and slews than the routed lane's own.

The ECO level's routed netlist is compared by sign-off with the patched RTL
(``rtl``) and with the synthesis of the patched RTL (``equiv``), as the other
levels are. Before that, the ECO stage compares every endpoint of the
repaired database with the patched synthesis by random signatures
(``scripts/eco_cones.py --check``), and ``make equiv-eco1`` proves the routed
netlist equal to the patched RTL with ``scan_en`` at 0, crossings unchecked
and the lanes' scan inputs tied low in its copy of the netlist.

Crosstalk
---------

``make xtalk-base`` and ``make xtalk-eco1`` (both part of ``make checks``) time
each level, and the lane under the top flat, with sign-off's netlists and
parasitics, in func and shift, setup at SS and hold at SS and FF, under
factor 1, the window-free bound (a), and the router's window-aware model (b)
at coupling 1 and 2. The check fails on an endpoint that breaks the rule, on a
SPEF without coupling capacitors, on a missing run, corner, mode or report
section, when factor 1 strays more than 2 ps from sign-off's binding figures,
and when the model at coupling 1 strays more than 2 ps from factor 1. It was
seen to fail on a copy of the lane's SPEF with its couplings removed, and on
a log without its hold section. Every reading times a gate's inputs one by
one, as sign-off does (``tools/xtalk/timer.tcl``); a run stops where that file
is missing, which was seen on a work copy without it.

``make -f tools/xtalk.mk xtalk-nets`` lists the sensitive nets of each level
(clock nets from port to leaves, resets, ``scan_en``, clock-gate enables, the
SRAMs' clock, select and write-enable nets, and the top's nets into the
lanes) with their couplings and coupling share, and runs the noise cures in a
trial that is taken back. ``make xtalk-hierarchy`` bounds the coupling between
the top's wires and the lanes' from the extraction rules and the routed
geometry, since neither level's extraction sees the other, and times the
bound flat.

Results
~~~~~~~

The table gives the worst slack in ps in func mode, setup at SS and hold at
FF, with the failing endpoints in brackets. Release 1.2 was read by the first
crosstalk run (commit ``e1a8a3c``, on the release build of ``ef227e6``). The
lane, the base top and the flat base engine of release 1.3 were read by the
sixth crosstalk run (``make checks`` on the working build of ``41b7eea``), and
its ECO top and flat ECO engine by the seventh (``make xtalk-eco1`` on the
working build of ``76e0fb2``). Both working builds have the GDS of the release
build, whose own ``make checks`` gave the same figures.

================ ============= ============= ============ ============ ============ ========
level and check  factor 1, 1.2 factor 1, 1.3 (a), 1.2     (a), 1.3     (b), 1.2     (b), 1.3
================ ============= ============= ============ ============ ============ ========
lane setup       +37.0         +50.1         +13.2        +23.1        +10.9        +21.4
lane hold        +8.7          +10.0         -25.3 (197)  -15.4 (130)  -3.3 (2)     +9.5
base top setup   +50.2         +78.9         -22.5 (21)   +16.3        -156.7 (131) +18.3
base top hold    +8.7          +10.5         -22.1 (30)   -27.6 (56)   -2.4 (12)    +7.2
ECO top setup    +27.7         +78.8         -142.1 (191) +17.7        -257.1 (563) +9.4
ECO top hold     +5.7          +8.8          -33.1 (127)  -31.1 (28)   -3.2 (6)     +7.2
flat base setup  +37.0         +50.1         -56.1 (51)   +12.7        -148.4 (77)  +6.0
flat base hold   +8.7          +10.0         -19.4 (69)   -50.7 (387)  -2.4 (12)    +7.1
flat ECO setup   +21.1         +50.1         -154.4 (226) +18.2        -180.1 (385) +3.8
flat ECO hold    +5.7          +8.8          -32.4 (172)  -51.3 (377)  -2.1 (4)     +6.9
================ ============= ============= ============ ============ ============ ========

Release 1.3 meets the rule at every level and flat. The window-free bound (a)
misses hold at every level, by up to 51.3 ps flat, and is reported only.

Release 1.4 was read by ``make checks`` on the build of its ECO mends (runs
``rel14m``; lane and base top of commit ``4091862``, ECO levels built by the
stages of ``734e367``), with sign-off's parasitics. Reading (c) gives the
clock trees' own coupling as a bound, and its failing endpoints are in
brackets.

================ ========= ======= =================
level and check  factor 1  (b)     (c)
================ ========= ======= =================
lane setup       +44.8     +23.2   -0.7 (1)
lane hold        +9.7      +7.7    -10.9 (125)
base top setup   +89.4     +21.0   -27.8 (60)
base top hold    +10.6     +9.9    -17.6 (39)
flat base setup  +44.8     +11.9   -29.9 (199)
flat base hold   +9.7      +7.7    -34.6 (354)
ECO 1 setup      +86.8     +19.3   -31.3 (99)
ECO 1 hold       +7.4      +5.5    -24.6 (43)
ECO 2 setup      +86.6     +19.1   -33.9 (113)
ECO 2 hold       +7.4      +5.5    -26.1 (48)
flat ECO 1 setup +44.8     +11.4   -42.1 (245)
flat ECO 2 setup +44.8     +11.4   -61.4 (244)
flat ECO 2 hold  +7.4      +5.5    -32.2 (322)
================ ========= ======= =================

Every level and both flat engines meet the rule. The figures of the layout
before the mends, and of the one before the repairs, are in the record
"Release 1.4 ECO mends".

Left out: glitches and noise at receivers, a second RC corner (the kit has
one), couplings under 0.1 fF (grounded by the extraction), clock crosstalk
under (b), whose model leaves clock arrivals as they are, and shift mode in
the boundary bound. The repair stages of release 1.3 repair on the router's
own extraction, not sign-off's; the check then reads sign-off's.

Not tested
----------

Crosstalk is closed at the base levels and flat base engine of release 1.4,
and open at its ECO tops. ``make checks`` times every
level and the flat engine under the three readings of the specification's
section on crosstalk. In the sixth crosstalk run the lane, the base top and
the flat base engine met the rule (worst setup under (b) +21.4, +18.3 and
+6.0 ps), and in the seventh the ECO top and the flat ECO engine meet it too
(setup +9.4 and +3.8 ps, hold +7.2 and +6.9 ps under (b)). The window-free bound (a) is not met in hold at any level and
is not the rule; it is reported. The ECO's mending of its cones is checked by
the stage's signature comparison and proved by sign-off's ``equiv`` and by
``make equiv-eco1``; the signatures alone would not prove it. No glitch or
noise check is run at any receiver, and the router's noise cures stay off.

In the framing check: a second marked beat during a drain (``spec_ready`` is
low then, so it can only wait), an OVERFLOW[4] clear in the same cycle as a
new framing error, and an APB reset that turns the check off. The cycle in
which a FRAMING write reaches the core cannot be seen at the ports, so the
testbench waits for STATUS[0] to fall before it relies on the new value.

The edges between the fall of ``test_mode`` and the reset reaching the logic
are run by ``scan``, but in trials no state left by a shift broke a design
check there. The shift alone passed on the RTL before the mend, whose checks
are armed by the reset alone, with the transpose queue check held off in test
mode (six seeds), and on a copy of the mended RTL whose crossbar checks came
back on as soon as ``test_mode`` fell (eight seeds, and three with the resets
10 cycles late). Such a check passes the run, while one that stays on in
capture fails it. The three runs added for release 1.4 run in the four-state
simulator on the RTL and on the synthesized and routed netlists of both ECO
tops, in the released-bench checks of ``make checks``, but not on the base
top's netlists. An OVERFLOW clear in the same
cycle as a new flag. Several statuses arriving while one is returned. RTL runs
from a random start are possible but no run of ``design.json`` asks for one.
The seeds 2 and 3 were not drawn again after the data registers lost their
resets.

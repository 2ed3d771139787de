ECO run 1: step markers on the routed top
=========================================

Functional ECO 1 was built on the routed top of release 1.1 (GDS
``d9f914f3...``) by ``make eco1`` with the patches of ``eco/`` as committed
in ``25d450f`` and the stage's scripts of ``1b9ca73``. Run r1 was the first
build on the first version of the RTL patch, r2 the build on the final
patch, and r3 the rebuild of r2 after the sweep of dead cells was put in a
fixed order (``ef227e6``). r3 gave the GDS of r2 byte for byte
(``2d5df598...``). The whole sign-off run with ``--record`` ran on r2. The
stage runs on four threads and takes about two minutes.

The stage
---------

The patched top is synthesized with the base settings, so that every
register keeps its RTL name. The cone comparison then lists the routed base
and the new netlist and gives every net a random signature over the
registers, ports and block outputs that both share. Of 6,816 endpoints
(register inputs, clock-gate enables, outputs, macro and lane inputs), 249
had a new function and 24 were new: the 23 new registers and
``field_first``. Each changed cone was copied from the new netlist, with
every base net of equal signature reused, and the base cells that no longer
drove anything were removed.

========================================= =====
cells                                     count
========================================= =====
copied logic of the new cones             593
new registers (SDFH scan flops)           23
buffers of the two new ports              2
setup and slew repair of the new cells    153
hold repair of the new cells              102
added in all (frozen check)               873
removed from the replaced cones           872
moved or resized base cells               0
========================================= =====

The largest changed group was the store's 128-bit write data register,
whose enable changed, so each of its input multiplexers was replaced. The
rest were the sequencer's counters, windows, row commands and shifts, and a
few APB response and request registers.

The new flops hang on the leaf clock net of the nearest flop of their clock
and clock gate and join that flop's chain. The three ``pclk`` flops went to
chain 15, and the 20 ``clk`` flops to chains 1 to 6, 8 to 10 and 13 (8 of
them to chain 9). Setup, slew and hold were repaired on the new cells only,
with every other cell held, the hold margin of 10 ps and the 10 ps input
guard of the stream inputs (``spec_first`` included). Before routing, a
second signature comparison of the repaired database against the synthesis
passed on every endpoint. 1,539 nets were routed anew, and the frozen check
counts 2,662 nets whose wiring changed.

Results
-------

Figures of the sign-off run with ``--record`` on r2 against the record run
of release 1.1 (run r6 of "Top run 10: placed-cell recovery").

================================ ============ ============
figure                           release 1.1  ECO r2
================================ ============ ============
sign-off verdict                 PASS, 29     PASS, 30
setup slack, func, SS            +50.2 ps     +26.4 ps
setup slack, shift, SS           +3,383.1 ps  +3,381.9 ps
hold slack, worst corner         +8.6 ps      +5.8 ps
clock skew, own registers        23.9 ps      30.8 ps
static IR drop, worst rail       0.918%       0.918%
power, workload, with the lanes  248.02 mW    248.21 mW
placed cells, top                23,638       23,639
placed cells, engine             116,458      116,459
synthesized cells                19,151       19,003
registers                        5,312        5,335
DRC markers beyond stock, router 0, 0         0, 0
mutants, all / control           96.7% / 80%  100% / 80%
step_cycles, workload            2,334        2,334
================================ ============ ============

The own checks on r2 (``make checks``, ECO group) passed: flat setup +17.3 ps
at SS, flat hold +6.0 ps at FF, flat skew 56.8 ps at SS and 44.3 ps at FF,
every instance classified in the cell breakdown, the reset check, the scan
shift through all 16 chains and the floorplan check with the new pins on
their edges. The yield rules gave 0 clock nets below M5, 0 padding sites
taken and 0 M7 shapes on reserved tracks. ``make equiv-eco1`` proved the
routed netlist equal to the patched RTL.

Setup fell by 24 ps because the new cones sit on the sequencer's critical
paths. The worst path now runs from ``field_ready`` through the step end,
which the group end of an abandon now joins, into ``row_count[3]``
(+26.4 ps), and the next from ``spec_first`` into the configuration copied at
a step start (``depth_shift[0]``, +30.5 ps). In release 1.1 the worst path
ran from ``field_ready`` into the status word (+50.2 ps). The copied cells
were put first at the centre of their connections and then legalized with
every base cell locked, which moved 397 of them by up to 31.5 um where their
first spots fell in dense rows. Hold fell from +8.6 to +5.8 ps on a scan hop inside the output
FIFO (``g_entry[5]``), whose gated leaf also clocks a new ``first_q`` flop.
Repair did not reach it, because base cells are held, and it meets the bar.

The last-plane run
------------------

The testbench's ``last_plane`` run was written before the RTL patch and run
on the release 1.1 RTL with a copy of the patched testbench that leaves out
the two new ports. It failed as review row E2 says::

   [258.3 ns] last_plane: scenario 0: spec_valid pause after beat 511, check 0, at beat 511
   [1749.8 ns] last_plane: field beat 0 of step 0 offered after 512 spectrum beats, before beat 575
   BENCH FAIL

With that check taken out, the 2,000-cycle pause gave ``field data
mismatch`` in the following step. On the patched RTL the same run passes:
the steps with pauses of 1,000 and 2,000 cycles take 3,022 and 4,022 cycles
and match the model, and the two steps after them take 2,334 each.

What was not checked
--------------------

The cone comparison rests on random signatures. It first missed a 1-in-30,000
decode of ``rdata_q[0]``, which biased patterns then found. Within the stage
only the signature check runs before routing; the formal proofs are sign-off's
``equiv`` and ``rtl`` checks and ``make equiv-eco1``, all on the routed
netlist. Crosstalk is not analysed.

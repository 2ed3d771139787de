Catawba-PME specification
=========================

Catawba-PME is the ik-differentiation field engine of the molecular dynamics
accelerator. Once per step it takes the influence-weighted half spectrum of the
16 x 16 x 16 charge mesh, multiplies every sample by i times its signed
wavenumber index along x, y and z, and runs three inverse real 3D transforms
that give the x, y and z field grids. The per-axis scale is applied downstream
in the force interpolation block.

The engine is built in ASAP7 for a 1.05 GHz core clock. The top level,
``catawba_pme``, holds the spectrum store, the ik stage, the scatter crossbar,
the output assembler, the step sequencer and the APB register file. Four copies
of one hardened transform lane, ``pme_lane``, do the transforms.

Port-level behaviour, the register map and the reset rules that a testbench
needs are in the interface description (Catawba-PME interface). This document
covers the data flow, the arithmetic, the schedule, the clocks and the
physical plan.

Data and order
--------------

A sample is complex, with 16-bit two's-complement real and imaginary parts. The
real part is in bits 15:0 of the sample's 32-bit slot. A 128-bit word holds
four samples, sample 0 in bits 31:0. Mesh indices run from 0 to 15. The signed
index of k is ``s(k) = k`` for k below 8 and ``k - 16`` for k above 8. Index 8
is the Nyquist index and has no signed value.

The spectrum arrives as 576 beats in column order:

* plane kz = 0 to 8, slowest,
* then column kx = 0 to 15,
* then beat b = 0 to 3, where beat b holds ky = b, b + 4, b + 8 and b + 12 as
  samples 0 to 3.

Beat number ``n = 64 kz + 4 kx + b``. The 64 beats of plane kz = 8 are accepted
and dropped, because every sample with an index of 8 is zero in all three
components.

The fields leave as 768 beats of 16 real values. Beat number
``n = 256 c + 16 y + x`` carries the z-line (c, x, y) of component c (0 = x,
1 = y, 2 = z), with value z in bits ``16 z + 15 : 16 z``. Consecutive beats
therefore come from lanes 0, 1, 2 and 3 in turn.

Arithmetic
----------

All arithmetic is two's complement and exact except at the rounding points
below. ``rnd(v, s)`` is a right shift by s bits with rounding half up,
``(v + 2^(s-1)) >> s`` for s > 0 and ``v`` for s = 0, with an arithmetic shift.
``sat16(v)`` clamps v to [-32768, 32767]. Every saturation that changes a value
sets the overflow flag of its pass.

ik stage
   For a sample X at (kx, ky, kz) with kz = 0 to 7, component c uses the
   multiplier ``m = s(k_c)``. If kx or ky is 8, all three components are zero.
   Otherwise the component is ``i m X``, computed as
   ``re = sat16(rnd(-m * X.im, S_ik))`` and ``im = sat16(rnd(m * X.re, S_ik))``.
   The product is exact (19 bits). ``S_ik`` is 0 to 3.

16-point inverse transform
   The pipeline computes ``X[k] = sum_n x[n] exp(+2 pi i n k / 16)`` with two
   radix-4 stages. The input arrives in four cycles, cycle b carrying
   ``x[b + 4 m]`` for m = 0 to 3 as samples 0 to 3. Input parts are 17 bits
   wide (column and row inputs are 16-bit values, sign-extended).

   1. First butterfly, per input cycle b:
      ``Y[b][k1] = sum_m x[b + 4 m] * i^(m k1)`` for k1 = 0 to 3 (19 bits).
   2. First scaling: ``Y'[b][k1] = rnd(Y[b][k1], S1)``, with no saturation.
   3. Twiddle: ``T[b][k1] = Y' * W(b k1)``, where
      ``W(e) = Wr + i Wi`` with ``Wr = round(16384 cos(2 pi e / 16))`` and
      ``Wi = round(16384 sin(2 pi e / 16))``, rounded to nearest. The real
      part is ``(Y'.re Wr - Y'.im Wi + 8192) >> 14`` and the imaginary part
      ``(Y'.re Wi + Y'.im Wr + 8192) >> 14``. For b = 0 or k1 = 0 this returns
      Y' unchanged, so only three multipliers (k1 = 1, 2 and 3) are built.
   4. Second butterfly, per k1:
      ``X[k1 + 4 k2] = sum_b T[b][k1] * i^(b k2)`` for k2 = 0 to 3.
   5. Second scaling: ``out = sat16(rnd(X, S2))``.

   Output cycle t carries ``X[k1 + 4 k2]`` for k2 = 0 to 3 as samples 0 to 3,
   with ``k1 = (t + r) mod 4``. The rotation r is 0 for column and depth passes
   and the lane's rotation command for row passes.

   The quantized twiddles are, for e = 0 to 9, Wr = 16384, 15137, 11585, 6270,
   0, -6270, -11585, -15137, -16384, -15137 and Wi = 0, 6270, 11585, 15137,
   16384, 15137, 11585, 6270, 0, -6270.

Passes
   Each pass has its own pair of shifts (S1, S2), each 0 to 3, from the SCALE
   register. The column pass transforms along ky, the row pass along kx and
   the depth pass along kz. Column and row outputs are 16-bit complex values.

Depth pass and real output
   The depth pass of row y in lane L takes the eight words (kz, y), kz = 0 to 7,
   of one component. Each word holds the four lines x = L + 4 m, m = 0 to 3, as
   ``G_m[kz]``. Lines m = 0 and 1 form one transform and lines 2 and 3 another.
   For a pair (A, B) the transform input is

   * ``Z[0] = A[0].re + i B[0].re``; the imaginary parts at kz = 0 are dropped
     because the exact values are real,
   * ``Z[k] = (A.re - B.im) + i (A.im + B.re)`` at k for k = 1 to 7,
   * ``Z[8] = 0``,
   * ``Z[k] = (A.re + B.im) + i (B.re - A.im)`` taken at 16 - k, for k = 9 to 15.

   These parts are 17 bits wide. The output ``a[z] + i b[z]`` gives line A as
   the real parts and line B as the imaginary parts, after the depth pass's
   ``sat16(rnd(., S2))``.

Units
-----

================== ======= ====================================================== ==========================
unit               level   function                                               memory
================== ======= ====================================================== ==========================
spectrum store     top     one step's spectrum, planes kz = 0 to 7                 3 x fakeram_256x128
ik stage           top     three components of each store word                    none
scatter crossbar   top     4 x 4, 128 bits and a tag per port, static slots       none
output assembler   top     two lane words into one 256-bit field beat, 8-beat     flip-flops
                           FIFO behind credits
step sequencer     top     phases, windows and every lane command                 none
APB register file  top     control, scaling, status, overflow, step counter       flip-flops
FFT pipeline       lane    16-point inverse radix-4, four samples a cycle         none
transpose buffer   lane    two planes, ping-pong, masked single-sample writes     2 x fakeregfile_128x64
field store        lane    one macro per component for x = L, L+4, L+8, L+12      3 x fakeram_256x128
================== ======= ====================================================== ==========================

``LANE_SAMPLES`` is 4. A lane width of 2 samples a cycle would take about
5,000 cycles a step and miss the bound of 3,200, so 4 is the only width built.

Spectrum store
   Plane kz is kept in macro ``kz mod 3`` at word ``64 (kz div 3) + 4 kx + b``.
   The ik stage reads plane kz while the input writes a later plane. Planes kz
   and kz + 3 share a macro, so a write that would meet an ik read of the same
   macro in the same cycle waits: ``spec_ready`` is low in that cycle. Reads
   have priority because the slot schedule cannot move.

Transpose buffer
   Column kx = a + 4 j (a = 0 to 3, j = 0 to 3) of a plane is stored in words
   that hold the pair (a + 8 J, y) and (a + 8 J + 4, y), with ``J = j div 2``
   and slot ``h = j mod 2`` (slot 0 in bits 31:0). The bank rule puts the word
   (a, J, y) into macro ``J xor (y mod 2)`` at address ``64 p + 4 y + a``,
   where p is the ping-pong plane, ``kz mod 2``. A column output cycle carries
   four rows of one parity, so it goes to one macro, and each macro takes eight
   samples of every column. Each macro writes one sample a cycle through its
   write mask from an eight-sample queue. A row read takes word (b, 0, y) from
   one macro and word (b, 1, y) from the other in the same cycle, which gives
   the four samples kx = b, b + 4, b + 8 and b + 12 of input cycle b.

Field store
   Macro c of lane L holds component c for the planes x = L + 4 m. After the
   row pass, word ``8 y + kz`` holds the four samples x = L + 4 m of (kz, y).
   The depth pass reads the eight words of row y into a staging register and
   writes the four real lines back over the same words: line m, values z = 0
   to 7, goes to word ``8 y + 2 m`` and values 8 to 15 to word ``8 y + 2 m + 1``.

Jobs and schedule
-----------------

A job is the 2D inverse transform of one component on one plane kz = 0 to 7.
Job ``j = 3 kz + c`` runs in lane ``j mod 4``, so each lane has six jobs and one
read of the store feeds three lanes.

All lanes share an 8-cycle superframe, defined at the crossbar output register:
cycles 0 to 3 are the ik slot and cycles 4 to 7 the scatter slot.

Window w (w = 0 to 8) is 16 superframes long.

* In window w < 8 the ik stage reads plane w, one column per superframe, four
  store reads feeding the ik slot. Component c goes to lane (3 w + c) mod 4,
  which writes the column transform into transpose plane ``w mod 2``.
* The row pass of plane w - 1 runs in every lane that had a job in window
  w - 1, one row per superframe, delayed by a fixed number of superframes
  against the window start so that the last column of window w - 1 has been
  written. Lane L's output cycle t of a row goes to lane ``(t + L) mod 4``,
  because its rotation command is L. In scatter cycle s the crossbar sends
  source lane L to lane ``(L + s) mod 4``, so the four sources reach four
  different lanes.
* Window w may start only when plane w has been stored. With ``spec_valid``
  high the input stays ahead, so windows follow each other without gaps.

The scatter path is four clock edges long: the lane's output register, the
crossbar input register, the crossbar output register and the lane's input
register. The word is written into the field macro on the next edge. The lane's
latency from a row command to its output register is 20 cycles, 4 modulo 8,
which puts row output exactly into the scatter slot.

After window 8 the depth pass of component x runs in all four lanes, one row of
16 cycles at a time. Readout of component x starts after its last depth write.
Depth passes of y and z run during readout of x, and readout of y and z each
wait for their own depth pass.

============ ============================================================ =================
phase        work                                                         cycles (plan)
============ ============================================================ =================
input        576 beats into the store, overlapped with phase 1            576
1            windows 0 to 8                                               about 1,200
2            depth pass of x, 16 rows of 16 cycles                        about 270
3            readout of 768 beats, depth passes of y and z ahead of it    about 820
step         first spectrum beat to last field beat                       about 2,300
============ ============================================================ =================

The bound of 3,200 cycles holds with ``spec_valid`` and ``field_ready`` held
high. The difference, about 900 cycles, is the stall budget. A new step's first
beat is accepted only after the last field beat of the previous step.

Lane interface
--------------

Every lane port is registered at the lane boundary. Cycle 0 below is the cycle
in which a value is on the port.

==================== ====== ==================================================================
port                 dir    meaning
==================== ====== ==================================================================
clk                  in     core clock
rst_n                in     synchronous reset, low active, from the top's synchronizer
li_valid             in     inbound word valid
li_tag[12:0]         in     inbound tag (below)
li_data[127:0]       in     inbound word
lo_valid             out    outbound word valid
lo_tag[12:0]         out    outbound tag
lo_data[127:0]       out    outbound word
ctl_row_valid        in     row read beat
ctl_row_plane[2:0]   in     kz of the row job (transpose plane kz mod 2)
ctl_row_comp[1:0]    in     component of the row job
ctl_row_y[3:0]       in     row
ctl_row_beat[1:0]    in     input cycle b of the row
ctl_row_rot[1:0]     in     output rotation r
ctl_depth_valid      in     start the depth pass of one row
ctl_depth_comp[1:0]  in     component
ctl_depth_y[3:0]     in     row
ctl_read_valid       in     read one field word to ``lo_``
ctl_read_comp[1:0]   in     component
ctl_read_addr[7:0]   in     field word address
ctl_clear            in     clears the overflow flags (step start)
ctl_overflow[2:0]    out    sticky flags: column, row, depth pass
cfg_col_shift[3:0]   in     {S2, S1} of the column pass
cfg_row_shift[3:0]   in     {S2, S1} of the row pass
cfg_depth_shift[3:0] in     {S2, S1} of the depth pass
scan_en              in     scan enable, also the clock gates' test enable
scan_in[7:0]         in     scan chain inputs
scan_out[7:0]        out    scan chain outputs
==================== ====== ==================================================================

The tag is ``{kind[1:0], comp[1:0], plane[2:0], line[3:0], beat[1:0]}``:

========= ========= ===================== ======================= =================
kind      name      plane                 line                    beat
========= ========= ===================== ======================= =================
0         idle      0                     0                       0
1         column    kz                    kx                      b
2         scatter   kz                    y                       output cycle t
3         field     {0, 0, h}             y                       m
========= ========= ===================== ======================= =================

Timing at the lane ports, which the sequencer relies on:

* A column beat on ``li_`` in cycle 0 starts a column transform when b = 0;
  beats 1 to 3 follow in cycles 1 to 3. Its transpose writes fall in cycles
  15 to 23. Each macro's queue writes its samples in the order the FFT
  delivers them, output cycle t = 0 to 3 and then k2 = 0 to 3, so the sample
  of row 0 is written first, by cycle 21.
* A scatter word on ``li_`` in cycle 0 is written into field macro comp at
  ``8 y + kz`` at the end of cycle 1.
* A row command with b = 0 in cycle 0, and b = 1 to 3 in cycles 1 to 3, reads
  the transpose buffer at the end of cycles 1 to 4. Its four output words are
  on ``lo_`` in cycles 20 to 23 with kind scatter.
* A depth command is accepted every 16 cycles. The lane accesses field macro
  comp only in cycles 1 to 64 after it, and only after the last depth command
  of a component has ended (cycle 64) is the component complete.
* A read command in cycle 0 puts the word on ``lo_`` in cycle 3 with kind field.
* The FFT pipeline takes a column transform in cycles 1 to 4 after its beat 0
  was on ``li_``, a row transform in cycles 7 to 10 after its command's beat 0,
  and the two depth transforms of a row in cycles 9 to 16 after the depth
  command. With column beats on ``li_`` in the ik slot, row commands therefore
  start at superframe cycle 6, so that the two kinds alternate in the FFT.

The sequencer never lets two of these meet on one field macro, on the FFT
pipeline or on ``lo_``.

The row pass of a plane starts so that beat 0 of row y reaches the lanes
142 + 8 y cycles after the plane's first column word. Row 0 then reads its
samples after the last column of the plane has written row 0, and row 15 reads
one cycle before the next-but-one window can overwrite it. Offsets of 134 and
150 also give correct results in simulation. 126 reads row 0 before it is
written, and 158 meets a transpose write.

Clocks, resets and modes
------------------------

======= ======================= ================================== ===============================
clock   source                  period                             domain
======= ======================= ================================== ===============================
clk     port, south edge centre 0.952 ns in func, 10 ns in shift   core, all lanes
pclk    port, west edge         10 ns                              APB, asynchronous to clk
======= ======================= ================================== ===============================

The modes are ``func`` and ``shift``. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in both. Setup is closed at SS (0.63 V, 100 C) with 5% OCV and
hold at SS and FF. The SRAM views are typical only and get a 10% derate.

``rst_n`` resets the core domain and ``preset_n`` the APB domain. Each passes
through a two-flop synchronizer, for assertion as well as release, and the
synchronized reset drives the synchronous reset of every control flip-flop in
its domain. Data registers whose contents are qualified by a valid bit, and
the handshake payloads, have no reset. No flip-flop has an asynchronous reset,
so every one of them becomes a scan flop. ``test_mode`` holds both
synchronized resets inactive.

``spec_ready``, ``field_valid`` and ``apb_ready`` are registered and also
gated by the synchronized reset of their domain. They fall in the same cycle
as the synchronized reset asserts, one edge before the logic behind them is
reset, and change only on their own clock edges.

Configuration crosses from ``pclk`` to ``clk`` by a four-phase request and
acknowledge on two-flop synchronizers. The payload is held while the request
is high, and the synchronized request loads a ``clk`` shadow register. At each
step start the shadow is copied into the working copy that drives the lanes and
the ik stage. Status crosses back the same way. Each side also sends a
registered alive flag, which is low while its domain is in reset, through a
two-flop synchronizer to the other side.

* The APB side holds its request low while it sees the core not alive. When
  the core becomes alive, and after every release of ``preset_n``, it loads
  the current registers into the payload and sends them. Only a transfer that
  the core received while alive sets the core's configuration-valid flag, and
  ``spec_ready`` stays low until that flag is set.
* The core side returns its status after every step, after its own reset and
  whenever the APB side becomes alive again.
* Handshake payload registers have no reset. They are loaded only when their
  side is idle and sees the other side's acknowledge low, so a reset of one
  side never changes a payload that the other side may be capturing.

Every clock-gate enable is forced on while its domain is in reset, so gated
banks see the synchronous reset. The clock gates are the ASAP7 ICG cells behind
a wrapper, with the test enable on ``scan_en``.

Each reset must stay low for at least 50 ns with both clocks running. That
covers the two synchronizer stages, the reset edge of the logic and four
``pclk`` cycles in which the other side drops its half of each handshake.

Timing exceptions
-----------------

The only logic between ``clk`` and ``pclk`` is the configuration and status
handshake. Every path exception at the top names the port or registers that
launch its paths, and each one of the handshake also names the data pins that
receive them. The resets and each part of the handshake take a pair, a
``set_max_delay -ignore_clock_latency`` and a ``set_false_path -hold`` on the
same paths, so both commands of a pair cover the same endpoints. A reset is
bounded to one period of its own domain and the handshake to one core period
(0.952 ns in ``func``, 10 ns in ``shift``). The table gives the endpoints that
each command covers on the routed top of release 1.0 (commit ``31b4936``), as
the sign-off exception audit counts them.

.. list-table::
   :header-rows: 1
   :widths: 18 30 40 6 6

   * - exception
     - from
     - to (data pins)
     - func
     - shift
   * - core reset
     - ``rst_n``
     - ``u_core_reset.u_sync.stage1``
     - 1
     - 1
   * - APB reset
     - ``preset_n``
     - ``u_apb_reset.u_sync.stage1``
     - 1
     - 1
   * - flags to the core
     - ``u_apb_regs.cfg_request``, ``alive`` and ``sts_acknowledge``
     - first stages of ``u_core_config.u_sync_cfg_req``,
       ``u_sync_apb_alive`` and ``u_sync_sts_ack``
     - 3
     - 3
   * - configuration payload
     - ``u_apb_regs.cfg_data[13:0]``
     - ``u_core_config.shadow[13:0]``
     - 14
     - 14
   * - flags to the APB side
     - ``u_core_config.sts_request``, ``alive`` and ``cfg_acknowledge``
     - first stages of ``u_apb_regs.u_sync_sts_req``,
       ``u_sync_core_alive`` and ``u_sync_cfg_ack``
     - 3
     - 3
   * - status payload
     - ``u_core_config.sts_data[31:0]``
     - ``u_apb_regs.steps[15:0]``, ``cycles[11:0]`` and ``overflow[3:0]``
     - 32
     - 32
   * - ``scan_out`` gates
     - ``scan_en``
     - ``scan_out[15:0]`` (ports)
     - none
     - 16

The ``scan_out`` row is a single ``set_max_delay`` of two shift periods, with
the hold check kept (see Scan). The audit counts 28 exceptions, the three
case analyses on the test inputs among them, and 232 excepted endpoints, 108
in ``func`` and 124 in ``shift``. The lane's constraints have no path
exception, only the case analysis on ``scan_en`` in ``func``.

The ECO levels widen the status payload. ECO 1 adds bit 32 (the framing
error), which the patterns already cover, and the audit of ``catawba_pme_eco1``
counts 240 excepted endpoints. ECO 2 adds bit 33 (step over budget) on spare
flops that keep their spare names, ``spare_02_flop_clk`` for
``sts_data[33]`` and ``spare_00_flop_pclk`` for ``overflow[5]``. The register
patterns of the payload pair do not reach them, so ECO 2's constraint patch
names both flops in both commands of the pair in both modes, and the row
counts 34 start and 34 end points. The audit of ``catawba_pme_eco2`` counts
28 exceptions and 244 excepted endpoints. Without the patch the new payload
path is timed as a plain ``clk`` to ``pclk`` path on the 8 ps relation of the
two periods and misses setup by about 430 ps.

In ``shift`` mode ``scan_en`` has an input delay on both clocks, and its paths
into the other domain (5,272 endpoints of the ``clk`` domain, the lanes' pins
and ``scan_out[14:0]`` among them, and 108 of the ``pclk`` domain) are timed
like any other input path. Both clocks
have the same 10 ns waveform in this mode, so the timer compares each arrival
with the other clock's edge as if the two were in phase, which checks more
than either domain needs. No exception covers these paths.

The flow reads the ``func`` constraints without sign-off's case analysis on
``scan_en`` and ``test_mode``. There both inputs take a zero delay from each
clock, and two false paths, from each clock through them into the other
domain, let each domain time them from its own edge. Sign-off does not read
these two lines, so the figures above do not count them.

Size
----

The requirements estimate 24,000 placed cells for a lane, 16,000 for the top
and about 112,000 for the engine. The table gives synthesis of the RTL frozen
at ``8a081ed`` (SS corner, LVT cells, every register kept) and the placed
cells of the routed layouts, counted by ``scripts/cell_breakdown.tcl``
(``make cells``). Taps, fill and decap are not counted. Release 1.0 is commit
``31b4936``. Release 1.1 is the working build of main at ``fa0182d``,
run r6 of the records "Lane run 9: placed-cell recovery" and "Top run 10:
placed-cell recovery". The top's netlist of release 1.1 is synthesized with
the narrower crossing exceptions (see Timing exceptions) and has 180 cells
more.

================ ========= =========== =========== ========== =========== ===========
level            estimate  synthesized synthesized registers  placed      placed
                           1.0         1.1                    1.0         1.1
================ ========= =========== =========== ========== =========== ===========
``pme_lane``     24,000    21,463      21,463      6,229      25,982      23,205
``catawba_pme``  16,000    18,978      19,158      5,312      30,820      23,638
engine           112,000   104,830     105,010                134,748     116,458
================ ========= =========== =========== ========== =========== ===========

The placed cells break down as follows.

=============================== ========= ========= ========= =========
class                           lane 1.0  lane 1.1  top 1.0   top 1.1
=============================== ========= ========= ========= =========
netlist logic                   15,081    14,668    13,623    13,803
netlist logic rebuilt by repair 0         276       0         0
scan flops (netlist registers)  6,229     6,229     5,312     5,312
clock gates                     57        57        18        18
scan-out gates                  8         8         16        16
hold buffers, scan inputs       97        76        382       400
hold buffers, SRAM inputs       1,431     41        418       109
hold buffers, functional        730       419       486       1,144
hold buffers, lane ports        3         0         0         22
port buffers                    350       350       457       487
repair repeaters                1,496     726       9,661     1,986
tie cells                       0         0         17        17
clock tree                      500       355       430       324
placed cells                    25,982    23,205    30,820    23,638
=============================== ========= ========= ========= =========

Each class changed for its own reason.

Repair repeaters
   Timing-driven global placement had kept the trial repairs that it makes on
   an estimate taken before any net is placed: 1,396 repeaters in a lane and
   3,028 at the top. In the lane they bought no setup slack. Placement now
   keeps none, and the repair after placement adds only what slew and load
   need. After global routing of the top, the router's noise cures had
   buffered every net into or over a lane against crosstalk, 5,331 buffers on
   4,874 nets, though no limit of the specification asks for that. They are
   off at both levels. The outer lanes' nets are routed on M4 to M7 (see
   Floorplan), which halved the repeaters on their outputs.

SRAM input hold
   A lane's macros are now clocked about 10 ps ahead of its registers at FF
   (see Clock tree), so their clock covers part of the 50 ps of input hold
   that they need. Hold repair may use the kit's delay cells, and one of them
   covers the rest where a chain of two or three small buffers did before.
   The lane's SRAM hold buffers fell from 1,431 to 41 and the top's from 418
   to 109.

Functional and scan hold
   The lane's functional hold buffers fell from 730 to 419. At the top they
   rose from 486 to 1,144. With the narrower crossing exceptions, hold repair
   after global routing had padded about 2,600 endpoints, so the top's repair
   after the tree now runs on a trial global route, and the hold that it
   mends there still holds after routing. The 22 buffers at the lane ports
   pad the paths into the lanes, whose registers stand a few picoseconds
   behind the top's own. Scan hops cost few buffers (76 in a lane, 400 at
   the top), because each chain follows the flops of one clock net at a
   time.

Logic rebuilt by repair
   Setup repair replaced 276 netlist cells of a lane by remapped or cloned
   ones. The netlist logic row counts the cells that remain from synthesis.

Clock tree
   The top lost the four delay buffers in front of the lanes' clock pins.
   The rest of the change at both levels is the tree builder's own on the
   new placement.

The engine's 116,458 placed cells still exceed the estimate of 112,000 by
4,458. The synthesized netlists come to 105,010, within it, so the excess is
made of the cells that the layout adds. The top's netlist alone is 3,158
cells over its own estimate, because its output FIFO, crossbar and store
interface are registered at 128 and 256 bits. The layout adds:

* repair repeaters, 726 a lane and 1,986 at the top,
* hold buffers, 536 a lane and 1,675 at the top,
* port buffers, 350 a lane and 487 at the top, which the sign-off rule that
  every port meets a buffer requires,
* clock trees, 355 a lane and 324 at the top.

The planned size is now the measured one: 23,205 placed cells a lane, 23,638
at the top and 116,458 for the engine, within the release target of 120,000.
The locked ``cells`` limits (48,000 and 32,000) are the sign-off's ceiling on
the synthesized netlist, which both levels meet.

Floorplan
---------

The die is a strip of 711.936 x 153.408 um, a ratio of 4.6 to 1, with its long
axis east-west and its origin at the lower-left corner. From west to east it
holds lane 0, lane 1, the central region, lane 2 and lane 3. Lanes 2 and 3 are
mirrored about the y axis, so every lane's bus edge faces the centre.

=========================== ==================== =============================================
dimension                   value                derivation
=========================== ==================== =============================================
lane                        143.424 x 129.600 um 50% utilization of the routed lane
gap between partitions      10.368 um            six site-and-track periods, at most 12 um
north and south channel     11.904 um            (153.408 - 129.600) / 2, at most 12 um
central region              96.768 x 153.408 um  store, ik stage, crossbar, assembler
die                         711.936 x 153.408 um 4 x 143.424 + 4 x 10.368 + 96.768
=========================== ==================== =============================================

All lane dimensions and gaps are whole multiples of 1.728 um, the common
period of the placement site (0.054 um) and the M1 to M7 track pitches, and
the lane height is a multiple of 8.64 um. A lane placed or mirrored at such a
position keeps its pins on the top's routing tracks.

The lane outline follows from its routed content. In the layout of release
1.1 cells and taps take 4,296 um2 and the five macros 4,775 um2, so a core
of 18,003 um2 (141.264 x 127.440 um inside a 1.08 um inset) gives 50.4%,
inside the band of 49% to 51%. Release 1.0's lane was 148.608 um wide. With
the cells of release 1.1 it routed at 48.7% in that outline, so the width
lost three periods of 1.728 um. The lane is 129.6 um high, the least
multiple of 8.64 um that holds a field macro (84 um) and a transpose macro
(33.6 um) stacked with their rows, so the width carries the area.

Inside a lane the three field macros stand along the south edge and the two
transpose macros along the north edge, above field macros 0 and 1. All are
mirrored so that their pins, which the kit puts on one long edge, face east
toward the pipeline and the bus pins. A 10 um channel in front of field macros
0 and 1 holds their hold buffers. The region above field macro 2 is left to
the logic beside it, and a 4 um soft blockage keeps the placer off the pin
face of field macro 2, where the M6 rows that cross all three macros drop to
the logic. The bus pins are on the east edge: ``li_`` in the southern
quarter, ``ctl_``, ``cfg_``, ``scan_`` and ``rst_n`` within 10 um of the
middle and ``lo_`` in the northern quarter. ``clk`` is at the middle of the
south edge.

In the central region the three store macros stand just above the south
channel, near the spectrum pins. The spectrum pins take the central third of
the south edge and the field pins the central third of the north edge.
``clk`` enters at the centre of the south edge. APB, ``pclk`` and
``preset_n`` take the south end of the west edge, and scan, ``test_mode``
and ``rst_n`` its north end.

The outer lanes' buses run through their gap into the channels and past the
inner lane, which only the channels let them cross. Each outer lane's inbound
bus takes the south channel and its outbound bus the north channel, because
the central logic stands between the two and the pins stand in the quarter of
the edge nearest their channel. The APB bus runs in the south channel and the
scan nets in the north one. Beside lane 1 the north channel carried 220 nets
and the south one 205 when the channel plan was made (record "Top run 7:
channel plan and the 112,900 um2 die"). With the buses on the halves of the
edge, half of the inbound bus had taken the north channel, which carried 318
nets against 109.

Every signal net of the outer lanes (buses, commands and scan) runs several
hundred microns along a channel. These nets are held to M4 to M7 from the
first placement on, so that the placement estimate, repair and the router
all take them on these layers, and a net behind a new repeater keeps the
rule. M4 to M7 have a half to a third of the resistance of M2 and M3. The
outer lanes are found as the lanes that another lane separates from the
centre. In release 1.0 the long nets of the top (40 um or more) ran about
60,800 um on M2 and M3, and the outputs of lanes 0 and 3 carried 860 and 870
repeaters.

Global routing keeps the platform's reserve on M2 to M5 and M7 and none on
M6. Over the SRAMs M6 is the only free horizontal layer, and no cell pin lies
below it for the reserve to keep room for. In release 1.1 the lane has no
overflow after repair. The top ends its repair with one edge one track over
in the central region, where free tracks remain, and detailed routing ends
with no violations at both levels. In run r6 the tightest global-route
areas are 119% (lane, on 0.6% of its area) and 104% (top, in the central
region, on less than 0.1% of the die) of what the detailed router can fill.

Layers and power
----------------

Lanes route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. Every fourth M7 track of the die's grid, from x = 0.016 um at a
0.256 um period, is reserved for chip nets between the northern and southern
neighbours. The top blocks these tracks for the whole height of the die, and
nothing of the engine, power included, is drawn on them.

The lane grid has M1 and M2 rails under the rows, M5 straps every 2.7 um
and M6 straps every 5.4 um. The M6 straps are the lane's supply pins. The M5
straps stood every 5.4 um until the output drivers were strengthened (see
Repair). Three clock buffers at the end of a rail segment beside field
macro 2, fed from one strap, then dropped VDD by 0.86% against the lane's
0.8%. With the halved pitch the lane of run r6 drops 0.47% on both rails
(record "Lane run 9: placed-cell recovery").

The top has its own rails and M5 and M6 straps in its regions. Between two reserved tracks only
minimum-width M7 lines fit, so M7 carries power as 0.032 um lines on the
middle free track of every period, VDD and VSS alternating, which gives each
rail a line every 0.512 um, joined by single V6 and V7 cuts. M8 carries a
VDD and a VSS strap every 1.12 um, 0.48 um wide, because these thin M7 lines
are the only path down to the lanes and their drop grows with the square of
the distance to an M8 strap. M9 follows the bump array. Each column of a
rail's pads, every 40 um, covers three straps of that rail 6 um apart.

The static drop of 2% per rail is shared out as 0.8% inside a lane and 1.2%
in the top, since the drops of the two levels add. At the typical supply of
0.7 V this is 5.6 mV and 8.4 mV. The SRAMs are taken at 6 mW for each
256x128 macro and 3 mW for each 128x64 macro.

Clock tree
----------

The ``clk`` tree starts at the south edge centre, runs its trunk east and
west in the south channel, and balances the four lane clock pins and the
top's own registers against the lanes' insertion delay. Every clock net from
the root to the last buffer level is routed on M5 and above, in the ``pclk``
tree as in the ``clk`` tree. A net into a lane's clock pin counts as a tree
net, because the lane's own tree goes on below it, while the SRAM clock pins
are leaves. Skew across the whole core domain, lanes included, is at most
100 ps, measured flat.

The tree builder may spend skew on setup up to its bound, which is 20 ps in
the lane and 25 ps at the top. At the top's earlier bound of 50 ps, the
routed top took 2,110 cells in its hold repair after routing and came to
26,203 placed cells, against 332 and 24,628 at 25 ps on the same netlist and
chain order (record "Crosstalk run 6: scan chain order and the top's
repair").

The SRAM clock pins are taken off the tree before it is built and joined to
it afterwards, because the tree builder would give the macros a tree of their
own. In a lane, each macro has a BUFx12f of its own in front of its clock
pins, and the five of them hang on one BUFx12f placed amid the macros. That
root is fed from the net three levels above the one that feeds the nearest
ungated leaf buffer. The macros are then clocked about 10 ps ahead of the
lane's registers at FF, so that their clock covers part of the 50 ps of input
hold that they need, and hold repair covers the rest. In release 1.0 the root was
fed one level above that net, which clocked the macros 15 to 25 ps after the
registers and took 1,431 hold buffers on their inputs. At the top, each store
macro has a buffer fed two levels above its nearest leaf, which clocks it
ahead of the registers that write it and covers part of its input hold.

The lanes' clock pins are fed straight from the tree. In the routed engine
the lanes' registers stand a few picoseconds behind the top's port registers
(record "Top run 10: placed-cell recovery"). In release 1.0
each lane clock pin stood behind a delay buffer, which moved the lanes'
registers from ahead of the top's onto them. The port budgets count from the
flat mean arrival, which takes in the lanes' registers, so the top's flow
repairs the stream ports' hold against an arrival 10 ps off in the direction
that hurts it: 10 ps early for the inputs (``spec_valid``, ``spec_data``,
``field_ready``) and 10 ps late for the outputs (``spec_ready``,
``field_valid``, ``field_data``). The level's own sign-off counts from the
top's registers alone and does not need this guard.

Cells with five or more signal pins carry one placement site of padding on
each side from the first placement on. Only fill and decap cells without
signal pins may stand in that site. LVT is the base threshold. SLVT is used
only where timing repair needs it and stays at or below 35% of the cells.

Repair
------

Both levels are repaired with the settings below.

* Timing-driven global placement keeps none of its trial repairs. It makes
  them on an estimate taken before the nets are placed, and in release 1.0
  it left about 1,400 repeaters a lane and 3,000 at the top.
* The router's noise cures are turned off. They buffer every net into or
  over a hardened block against crosstalk, and no limit of the specification
  asks for that.
* Every output port of both levels is driven by a buffer that stands on its
  pin, placed there after global placement. The long wire from the logic then
  lies inside the level, where repair buffers it and the level's timing view
  includes it.
* A driver that stands more than 30 um from its output buffer takes the x4
  size of its kind and is kept from later resizing. With no trial repairs
  kept by placement, ``INVx1`` cells drove up to 140 um of wire to the
  buffers, and the lane's slow timing model read 15 ``lo_`` clock-to-output
  arcs up to 16.3 ps early, against a tolerance of 10 ps. In run r6 this
  sizes up 131 drivers in a lane and 31 at the top.
* The kit's delay cells (``HB1xp67`` to ``HB4xp67``) are offered to hold
  repair only. The platform bars them with every cell of fractional drive.
  After the tree, setup is repaired first and hold then with the delay cells
  freed, which are barred again afterwards. The repair after global routing
  mends setup and hold in one call, and the delay cells are free for that
  stage. Freed for the whole flow, they were taken as port buffers and slew
  repeaters too.
* The top repairs setup and hold after the tree on the parasitics of a trial
  global route, which the routing stage makes again. The placement estimate
  prices every wire at the platform's average layer, about twice the
  resistance of the M4 to M7 routes of the long channel nets, and hold
  repaired on it read short again after routing.
* The top's setup repair removes no buffer. After global routing it had
  removed the buffer of ``spec_valid``, and every port that switches must
  meet a buffer of its own at sign-off.
* The hold margin is 10 ps at both levels.

Crosstalk
---------

Sign-off times every level on its extraction with each coupling counted as
ground (factor 1). Half of each level's wire capacitance is coupling, so the
project times crosstalk itself, on sign-off's own parasitics, with two
further readings:

============ ==============================================================
reading      coupling
============ ==============================================================
factor 1     grounded, as sign-off reads it
(a) bound    factor 2 on the late side and 0 on the early side, every
             coupling, whatever the timing of its neighbour
(b) model    the router's window-aware model at factor 2: a neighbour counts
             only where its timing window meets the victim's, and the delay
             grows with the victim's edge against a sharper neighbour
(c) clocks   (b) on every data net, and every net of the ``clk`` and
             ``pclk`` trees, from the port to the sinks, under (a)
============ ==============================================================

An endpoint passes crosstalk when it meets setup at SS and hold at FF under
(b), in func and shift, with the constraints' uncertainties of 30 ps (setup)
and 8 ps (hold) kept. This holds at the lane, the base top and the ECO top on
each level's own constraints, and on the flat engine. The rule takes (b)
because a production sign-off of crosstalk counts timing windows, and
because the fixed factor of (a) is no bound for a slow victim beside a sharp
neighbour, which (b) prices. (a) and (c) are reported beside it for every
level. Reading (b) leaves clock arrivals as at factor 1, so coupling on the
clock trees is read under (c) (see Clock trees under the bound).

Before it judges, ``make checks`` shows that factor 1 gives sign-off's
slack within 2 ps, and that (b) at factor 1 gives factor 1's. Repairs that
mend crosstalk keep a margin of 5 ps of setup and hold under (b), because the
router repairs on its own extraction, which read the repaired base top 4 ps
better in setup than sign-off's extraction does.

The router's noise cures stay off as a blanket setting. A net gets a cure only
where the rule fails on it and sizing or buffering of its driver does not
mend it. No net has been given one.

Repair stages
~~~~~~~~~~~~~

From release 1.3 each base level is repaired for crosstalk after detailed
routing, as a stage of its flow. The router extracts the routed wires with
their couplings and repairs under the model of (b): first setup, then hold
and setup together, with the kit's delay cells offered to hold, both with the
margins of 5 ps above. The top's stream outputs are repaired in that step for
hold against an arrival 40 ps late, because flat the mean clock arrival that
their delays count from lay 37 ps after the top's own; the tree's step keeps
its guard of 10 ps, since 40 ps there drove some 2,000 hold buffers into the
top. The lane's scan inputs are repaired at 65% of the period, the latest
that the top delivers them in func mode, where the lane's constraints give
45%. The model is taken off before the database is written.

At the top the setup step does not stop where the worst end stays out of
reach. It goes on to close every end within reach, keeps the ends that already
meet, and lets the worst slack get no worse. Without that setting the repair of
the fifth crosstalk run stopped on ``u_sequencer.slot_phase[0]`` and left the
crossbar outputs into the far lane on drivers of two to four fingers, with
slews of 150 to 230 ps. The setting is taken off with the model.

ECO 1 is applied again by its own stage on the new base top, and its
``[frozen]`` table starts from it. Its crosstalk step after routing repairs
the ECO's own cells, and buffers the base nets whose signal the ECO changed,
under the model with every base cell held, then swaps the base logic cells on
the paths that still miss from LVT to their SLVT twins, which have the same
footprint and pins, and repairs its own cells once more. Its repair pays up
to 81% of area for 1% of period, the router's highest price for a near
miss, at high effort. No base cell moves,
so the frozen placement and clock tree hold; the swaps count as resized
cells, which no goal bounds. From the seventh crosstalk run the ECO keeps the
base gates of its changed registers where they can stay (step 3 of the ECO
stage below), so the store's write-data bits keep their base hold cells, and
its repair before routing keeps 120 ps of setup margin for the delay that the
model adds on its paths from the stream inputs.

Clock trees under the bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading (b) leaves every clock arrival as at factor 1, so the rule judges no
coupling on the clock trees. Reading (c) adds it: the clock tree nets are
traced from the clock ports through buffers, inverters and the clock pins of
the clock gates, and are read with their couplings doubled on the late side
and left out on the early side, while every other net stays under the model
of (b). Its clock arrivals equal those of (a) at every sink, and with the
clock trees read again at factor 1 it gives the slack of (b) on every path.
Reading (c) is reported beside the rule and is not part of it.

On the layouts of release 1.3 (third sign-off), worst slack in ps in func
mode, with failing endpoints in brackets; setup at SS, hold at FF:

=========== ============ =========== ============== ============== ==================
level       (b) setup    (b) hold    (c) setup      (c) hold       (c) hold, reference
                                                                   paths as in (b)
=========== ============ =========== ============== ============== ==================
lane        +21.4        +9.5        +10.2          -9.4 (157)     -0.7 (1)
base top    +18.3        +7.2        -43.0 (199)    -24.0 (80)     -8.2 (19)
ECO top     +9.4         +7.2        -56.3 (199)    -29.8 (45)     -7.8 (19)
flat base   +6.0         +7.1        -47.4 (372)    -41.1 (483)    -26.4 (116)
flat ECO    +3.8         +6.9        -49.8 (449)    -45.8 (491)    -26.7 (80)
=========== ============ =========== ============== ============== ==================

Shift mode misses hold on the same endpoints (one fewer on the flat ECO
engine), and its setup keeps at least 486 ps at every level. Each miss of (c)
is taken apart against (b) on the same path. A clock net's part is the change
in the delay of its stages (the cell that drives it and its wire) on the
launch and capture paths, counted where it costs the check, and its share is
that part over the sum for all clock nets named on the path. Nets above the
point where the launch and capture paths part are named only where the timer's
pessimism removal does not take them back, which is the case on the port
paths.

Most of the hold misses are port paths. A port's budget counts from a
reference register of the level, and under (c) that register's clock path
moves with the crosstalk of this tree, by up to 24 ps at the top and 28 ps
flat. The neighbour that launches or captures the data is clocked by a tree of
its own, so that movement cannot occur at the port. With the reference path as
in (b), 156 of the lane's 157 misses, 61 of the base top's 80 and 367 of the
flat engine's 483 pass. The lane's port misses do not occur flat either, where
the top's registers launch the data: the lane's input registers keep at least
+10.7 ps under (c). No fix is made for these misses.

The rest can occur. They are to be fixed by hold repair at the endpoint in
the base, with the guard below in the crosstalk repair's hold step. The guard
is the miss with the reference path as in (b) plus the repair margin of 5 ps.
The guards are not yet in the flow of release 1.4, so these misses are open.
Every endpoint listed has at least 45 ps of setup under (b).

=============================================== ================================== ======= ==================================
endpoint                                        from                               guard   largest clock nets (share)
=============================================== ================================== ======= ==================================
``g_result_beat[2].word[50]`` (SI) of           ``u_output.lo_data[0]``            6 ps    ``clknet_1_0_0_clk`` (25%),
``u_depth.g_result_pair[1]``, each lane                                                    ``clknet_0__06751_`` (24%)
``u_store.g_macro[1,2].u_sram.u_macro/wd_in``   ``u_store.write_data``             13 ps   ``clknet_3_0_0_clk`` (27%),
(17 pins)                                                                                  ``clknet_8_11_0_clk`` (16%)
``u_sequencer.row_rot[0]`` (SI)                 ``scan_in[9]``                     24 ps   ``clknet_0_clk`` (14%),
                                                                                           ``clknet_1_0_0_clk`` (11%)
``u_crossbar.g_source[0].data_q[103]`` (SI)     ``scan_in[0]``                     13 ps   ``clknet_1_0_0_clk``, ``clknet_0_clk``
``u_ik.out_data[89]`` (SI)                      ``u_crossbar.li_tag[40]``          7 ps    ``clknet_3_0_0_clk`` (27%)
``u_store.write_data`` (51 bits)                ``spec_data``                      11 ps   ``clknet_0_clk``, ``clknet_1_0_0_clk``
``u_assembler.count[3]``                        ``field_ready``                    8 ps    ``clknet_1_0_0_clk``, ``clknet_0_clk``
``u_crossbar.source_tag``, ``source_valid``     ``u_lane1``, ``u_lane2``           32 ps   ``clknet_0_clk`` (16%),
and ``g_source[*].data_q`` (37 registers)       ``u_output.lo_*``                          ``clknet_1_0_0_clk`` (13%)
``u_sequencer.status_word[17:19]``              lane ``ctl_overflow``              17 ps   ``clknet_0_clk`` (15%)
``u_apb_regs.slverr_q`` (ECO 1)                 ``apb_addr[1]``                    10 ps   ``clknet_1_0_0_pclk``,
                                                                                           ``clknet_0_pclk``
=============================================== ================================== ======= ==================================

The guards on the crossbar and ``status_word`` registers and on the stream
inputs come from flat timing, because the top's repair sees the lanes only
through their timing models. ``u_apb_regs.slverr_q`` is in ECO 1's cone and is
repaired by ECO 1's own crosstalk step. The causes are spread over many nets:
the write data of the store loses 4.1 ps on ``clknet_3_0_0_clk`` and 1 to
2.4 ps on each of five more nets. Read at factor 1, as a shield would leave
them, the 15 upper nets of the top's trees (``clk`` and ``pclk`` down to level
3, 1.5 mm of M5 and M6) and the 7 trunk nets of each lane (0.46 mm) take the
flat hold of (c) to -9.7 ps on 10 endpoints, the store's write data and
``scan_in[9]`` among them, so shields alone would not close hold and would
take tracks from the channels into the lanes. Hold is met under (c) when
every miss that remains passes with its reference path as in (b).

Setup under (c) is open. The base top misses on 199 endpoints, 88 of them
with the reference paths as in (b) (down to -18.0 ps, ``spec_valid`` and
``field_ready`` into the store's write data and the sequencer). Flat, 210
register paths miss, down to -47.4 ps between the crossbar and the far lanes,
whose launch and capture part at the root, and down to -17.9 ps inside the
lanes' FFT pipelines, where the launching flop's clock-to-output and the data
path under the model take about 15 ps beside the clock. With the upper nets
above at factor 1, the base top's setup misses only on paths through the
reference register and the flat engine by -5.8 ps on 17 FFT paths.

Clock trunks
~~~~~~~~~~~~

The clock trunks get no rule beyond the tree builder's. Every trunk net of
the tree (134 nets at the top) already carries its non-default rule of double
spacing on M1 to M7. On the layouts of release 1.3's first sign-off
(``4f20018``) the trunk nets' coupling
share is 11.7% at the median and 40.6% at most at the top (18.9% and 40.9% in
the lane), and under the window-free bound (a) the flat late arrival spread
over ``clk`` widens from 69.7 to 80.4 ps at SS, inside the limit of 100 ps.
On the layouts of its second sign-off it reads 75.5 ps at factor 1 and
75.1 ps under the bound for the base engine, and 79.2 and 77.1 ps for the
ECO's (sixth crosstalk run). A
wider rule or shields would take tracks on M5 to M7, where the channels into
the lanes already bind, for a spread that stays in limit under the bound.
Reading (c) reads the clock trees under the bound, as described in Clock
trees under the bound.

Scan
----

Flip-flops are replaced by scan flops after the floorplan and stitched after
global placement. The flops of each clock domain are grouped by the clock net
that they hang on, the groups are ordered in serpentine columns by their
centres and each group in the same way inside, and the order is cut into
chains. Each lane has eight chains of 778 or 779 flops. The top joins the
lanes' 32 chains and its own flops into 16 chains, with their pins on the west
edge. Chains 0 to 14 are on ``clk`` and hold 1,956 to 2,336 flops in the base
top. Chain 15 holds only the 107 ``pclk`` flops (110 from release 1.2), because no lockup latch joins them to
``clk`` chains. Each top chain runs from its ``scan_in`` through its own flops
first and through its lane pieces last, and every chain with lane pieces holds
at least one own flop. In ``func`` mode a scan path is timed from the flop or
port that launches it, and a lane's gated ``scan_out`` launches nothing, so
no timed scan path runs from the west edge into a far lane. Until release 1.3
the pieces came first, and the path from ``scan_in[13]`` into ``u_lane3``
missed setup under crosstalk by 40 ps at the top and 122 ps flat. ASAP7's scan flop drives only QN, so every stage inverts.
Each ``scan_out`` is gated by ``scan_en``, so it is low in functional mode.
A chain never ends on the first stage of a synchronizer.

In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0. In ``shift``
mode ``test_mode`` is held at 1 and ``scan_en`` is timed like a scan input,
so that its change between the last shift edge and capture settles within
the 10 ns shift period at every scan flop, clock-gate test enable and
``scan_out`` gate. The tester must raise ``scan_en`` at least one shift
period before the first ``scan_out`` strobe, which gives the path from
``scan_en`` through the gates to ``scan_out`` two periods. Chain 15 is timed
against ``pclk`` in both modes.

Spare cells
-----------

From release 1.4 both base levels carry spare cells, so that a small fix can
be made in metal alone. A cluster holds the kinds that such a fix needs, in
one row, with inputs tied to the cluster's own tie cells and outputs open.

================= ============================= =========================================
kind              cell                          use
================= ============================= =========================================
``tiehi``         ``TIEHIx1_ASAP7_75t_L``       unused inputs of a used gate
``tielo``         ``TIELOx1_ASAP7_75t_L``       every input of an unused spare
``nand2``         ``NAND2x1_ASAP7_75t_L``       decode and compare
``nor2``          ``NOR2x1_ASAP7_75t_L``        decode and compare
``inv``           ``INVx1_ASAP7_75t_L``         polarity
``xor2``          ``XOR2x1_ASAP7_75t_L``        compare, parity
``aoi21``         ``AOI21x1_ASAP7_75t_L``       set and hold terms of a flag
``oai21``         ``OAI21x1_ASAP7_75t_L``       set and hold terms of a flag
``buf``           ``BUFx2_ASAP7_75t_L``         setup repair of a rewired net
``delay``         ``HB1xp67_ASAP7_75t_L``       hold repair of a rewired net
``flop_clk``      ``SDFHx1_ASAP7_75t_L``        a new ``clk`` register
``flop_pclk``     ``SDFHx1_ASAP7_75t_L``        a new ``pclk`` register (four top clusters)
================= ============================= =========================================

The contents follow from the changes that this block has needed. ECO 1 added
246 gates, 23 flops and two ports across the sequencer, the store, the output
assembler and the APB side, which no set of spares can serve, so it is made
on base layers. ECO 2 (OVERFLOW[5]) is the kind of change that spares serve:
a compare, a sticky flag and a payload bit, about 25 two-input gates and three
flops, two on ``clk`` beside the core's status logic and one on ``pclk``
beside the APB register file. Such a fix needs the two-input gates, an
inverter, the AOI and OAI forms of a flag's set and hold terms, and a buffer
and a delay cell for the timing of the rewired nets. The flop is the scan
flop that every register of the design uses, so a used spare flop is timed,
tested and scanned like the others.

The count fits the engine goal. Release 1.3's engine has 118,792 placed
cells against the goal of 120,000, which leaves 1,208, and the spares take
928 of them: 44 clusters at the top (488 cells, about 2% of the top) and ten
in each lane (110 cells, 0.5% of a lane). The top holds the sequencer and the
handshake, where every change so far has been made. The lane has needed no
functional change, and its clusters are insurance for a fix in its pipeline.

The stage (``flow/scripts/spare_cells.tcl``) runs after the first global
placement and before the scan chains are stitched. It finds the registers by
query and places two clusters at the register medoids of each module that
needs flops of both clocks (``u_apb_regs`` and ``u_core_config`` at the top),
then each further cluster at the register farthest from every cluster so far,
which bounds the distance from any register to its nearest cluster. Each
cluster takes the nearest free stretch of one row that no fixed cell,
blockage or earlier cluster covers. Because the first placement has no pins,
the registers move once the second placement draws them to their pins. The
stage runs again after the second placement, moves each cluster whole to the
centre found there, and moves each spare flop in its chain to the nearest
register on the same clock net. Legalization then moves the few cells that
the clusters cover.

Spare gates and tie cells are fixed and ``dont_touch``, and so are the tie
nets, so that no later stage sizes, removes or buffers them. ECO 1's stage
keeps these marks and neither reads, rewires nor removes a spare cell. Spare
flops are fixed but not ``dont_touch``, because the tree builder must hang
them on the clock. Each is a sink of its domain's ungated clock net, its data
input is tied low and its scan enable is ``scan_en``. A flop that a
metal-only change uses is therefore clocked and scanned with no change to the
tree or the chains. Each flop stands between free sites, which the padding
rule asks for cells with five signal pins.

The figures below come from the working build of release 1.4 (run s3 of the
record "Spare cells run 1"). The distances are from each register's centre to
the nearest spare flop's. The top's 54 registers under the soft blockages of
its channels and gaps, where no cluster may stand, are up to 182.8 um from a
cluster. The idle flops' clock power is their internal power in sign-off's
workload run, without the tree cells that drive them.

================ ======== ===== ===================== ================== =================
level            clusters cells register to cluster   ECO 2's flops      idle flops' power
================ ======== ===== ===================== ================== =================
``pme_lane``     10       110   mean 16.1, worst      none               13.2 uW a lane
                                32.4 um
``catawba_pme``  44       488   mean 6.9, worst       ``clk`` 2.0 and    58.5 uW
                                17.8 um outside the   2.1 um, ``pclk``
                                kept-out areas        0.8 um from
                                                      ``u_core_config``
================ ======== ===== ===================== ================== =================

The engine's 4 x 110 + 488 = 928 spare cells draw 111 uW of clock power, 0.04%
of the engine's 249.4 mW.

RTL freeze
----------

The RTL is frozen at commit ``8a081ed``. It follows the first freeze at
``dc4e656`` with one change: 56 data registers qualified by a valid bit lost
a synchronous reset that the reset rule above does not call for (the audit is
in the run records). Every layout and sign-off run in ``runs/`` after that
commit was made from this RTL. A later change to the RTL needs a reason from
a report, a review or a failing test, and the same review as the plan.

============= ====================== ==============
level         outline                area
============= ====================== ==============
``pme_lane``  143.424 x 129.600 um   18,587.8 um2
die           711.936 x 153.408 um   109,216.7 um2
============= ====================== ==============

The locked goals bound the lane at 19,750 um2 and the die at 112,900 um2.
Release 1.0 had a lane of 148.608 x 129.600 um (19,259.6 um2) and a die of
732.672 x 153.408 um (112,397.7 um2). The outlines of release 1.1 follow
from the recovered cells (see Floorplan).

Functional ECO 1
----------------

Release 1.2 adds step markers to both streams, the framing check and the
wait for the last input plane. The interface description (Catawba-PME
interface, sections "Step markers and the framing check" and "Changes from
release 1.1") gives what you see at the ports. The change is made as an ECO
on the routed top of release 1.1, so the released RTL, constraints and
scripts stay as they are and still build release 1.1 byte for byte. The
patched sources are built from them by the patches in ``eco/``.

Window 8 starts only when the input count has reached 576. It used to start
as soon as beat 511 had been taken, because plane kz = 8 is never stored. No
cycle of the workload is lost, because beat 575 arrives near step cycle 770
and window 8 starts near cycle 1,090.

The sequencer judges ``spec_first`` in the cycle of its beat. Both outcomes
of the handshake are formed ahead for a marked and for an unmarked beat, so
``spec_valid`` and ``spec_first`` drive only the last selects of the ready
register, the step start and the input count enable. The framing enable is
bit 14 of the configuration shadow, used as it arrives and not copied at step
start, so a beat after a core reset is checked as soon as ``spec_ready``
rises.

A marked beat during input abandons the step as follows.

1. The beat is accepted and held in the store's write data register. That
   register now takes every beat offered outside a drain, which keeps its
   enable off the handshake path. Its address register still loads only with
   a store write.
2. ``spec_ready`` falls in the next cycle, and a 40-cycle drain starts.
3. The four-beat command group in flight is finished, because a lane's FFT
   takes a transform's settings with its beat 0 and reads the transform out
   after beat 3. A cut group would leave every later transform of the lane
   wrong. Store reads take plan phases 0 to 3 and row commands phases 4 to 7,
   so the group ends where the phase is 3, at most three cycles after the
   marked beat. The windows, rows, phase and input count are cleared there
   and no new group starts. ``busy`` stays high.
4. The crossbar slot keeps counting through the drain, because scatter words
   of the abandoned step are still on their way to the crossbar.
5. In the last drain cycle the step restarts as if beat 0 had just been
   accepted: the configuration is copied, ``clear`` is sent, the phase and
   the slot restart and the input count becomes 1. The held beat is written
   to the place of beat 0 in the next cycle.

The drain covers the longest command in flight. The last store read of the
finished group reaches the lane's inbound bus 4 cycles after it is issued,
and the lane's transpose writes for its column end 23 cycles later, at most
30 cycles after the marked beat. The last row command's words reach the
field macro 24 cycles after the command, 27 cycles after the marked beat.
The smallest safe drain is therefore 31 cycles, and 40 leaves 9 cycles of
margin. An assertion in the top checks that no word is on any bus of the
store, the ik stage, the crossbar or the lanes from the restart until the
new step's first store read. It cannot see the lanes' internal transpose
write queue.

An unmarked beat while the engine expects beat 0 is accepted and dropped,
with the ready register held as it was. The framing error is a registered
pulse one cycle after the beat. It sets bit 4 of the core's unsent flags and
starts a status transfer that leaves the step and cycle counts as they are.
The status payload grows to 33 bits with the flag at bit 32, and the
configuration payload to 15 bits with the enable at bit 14, so that every
existing bit keeps its register. ``field_first`` is one more bit of each
entry of the output FIFO and of the port register. It is set for the high
word of line 0 of component 0 from lane 0, which is field beat 0, and the
port is that bit gated by ``field_valid``.

=================================== ===== ===== ===========================================
new register                        bits  clock purpose
=================================== ===== ===== ===========================================
``u_apb_regs.framing``              1     pclk  FRAMING[0]
``u_apb_regs.overflow[4]``          1     pclk  OVERFLOW[4]
``u_apb_regs.cfg_data[14]``         1     pclk  framing enable in the configuration payload
``u_core_config.shadow[14]``        1     clk   framing enable in the core
``u_core_config.flags_unsent[4]``   1     clk   framing error waiting for a status transfer
``u_core_config.sts_data[32]``      1     clk   framing error in the status payload
``u_sequencer.abandon_pending``     1     clk   a marked beat waits for the group end
``u_sequencer.drain_count``         6     clk   drain counter
``u_sequencer.framing_error``       1     clk   framing error pulse
``u_assembler.g_entry[*].first_q``  8     clk   ``field_first`` of each FIFO entry
``u_assembler.out_first``           1     clk   ``field_first`` of the port register
=================================== ===== ===== ===========================================

The crossing exceptions of release 1.1 name the payload registers by
pattern (``cfg_data*``, ``shadow*``, ``sts_data*``, ``overflow*``), so they
cover the new payload bits without a change. The new ports take the budgets
of their streams, 380 ps for ``spec_first`` and 430 ps for ``field_first``.

The ECO stage
~~~~~~~~~~~~~

``make eco1`` builds the level ``catawba_pme_eco1`` from the routed top of
release 1.1 and never writes into it. Each step saves its database or list
under ``build/catawba_pme_eco1``, so a rerun starts from the step whose
inputs changed.

1. The patched top is synthesized with the base settings, so that every
   register keeps its RTL name. The sequencer's ten handshake selects
   (``accept``, ``step_start``, ``abandon``, ``count_enable``,
   ``count_marked``, ``count_unmarked``, ``marked_open``, ``unmarked_open``,
   ``drain_open`` and ``beat_capture``) are held as nets, so that
   ``spec_valid`` and ``spec_first`` drive only the last selects, as the RTL
   decides them.
2. The routed base and the new netlist are listed in one text form, and
   ``scripts/eco_cones.py`` gives every net of both a random signature over
   the inputs that they share: ports, register outputs by register name and
   the outputs of macros and lanes, with the scan inputs free. Buffers and
   inverters of the base's repair and hold fixing drop out this way.
3. An endpoint (a register input, clock-gate enable, output, macro or lane
   input) whose driving function differs, or which is new, is changed.
   From release 1.3 a changed register first tries to keep its base cone.
   Where the base gate that drives it has the same function as the new gate,
   under the pin swaps that keep the function, and drives that register
   alone (through buffers that serve it alone), the gate stays with its
   place, wires and hold cells, and only its inputs whose signals differ move
   onto new logic; each such input tries the same one level further up.
   Where the new gate differs (synthesis may build one mux bit as an AO21 on
   an OA21 and the next the other way round), the register's own base cone
   stays if swapping the old signals for the new ones that the other moves
   took them to gives the new function on every signature. Where no swap
   known so far serves, a search tries to replace one, then two, then three
   leaf signals of that cone by signals of the register's new cone, and takes
   the cheapest replacement that gives the new function on every signature
   (a signal that the base carries costs nothing, a new one is shared by its
   loads); what it finds is tried as a swap on the registers after it. A
   register whose enable changed so keeps its multiplexer and takes the new
   enable. Moves that cover every load of a buffer or an inverter go up to
   its input. The base nets
   whose signal changes this way are not reused for new logic, and the
   repairs may buffer them. Every other changed endpoint has its cone copied
   from the new netlist back to the first nets that the base already has with
   an equal signature, under new names (``eco1_*``). Tree, port and constant
   nets are never reused. Base cells left without loads are removed, but
   never a register, a port buffer, a clock-tree cell or a scan-out gate.
   The new cells start where each of their nets, weighing one in all, pulls
   them (the clique model of quadratic placement).
4. A new flop becomes an SDFH scan flop on the leaf clock net of the nearest
   flop of its clock and clock gate, and joins that flop's chain behind it.
5. The edits are applied to the database. The two new pins are placed on M5
   beside the valid pin of their stream at their neighbours' spacing, and a
   port buffer stands on each. The new cells are legalized with padding and
   every base cell locked.
6. Slew, setup and then hold are repaired on the new cells and the nets
   whose signal changed, on a global route, with 10 ps of hold margin, a
   guard of 25 ps on the stream inputs (``spec_first`` included) and 10 ps
   on the outputs, and 120 ps of setup margin. The margins stand for what
   this step cannot see: flat timing takes the stream inputs from a mean
   clock arrival about 12 ps earlier than the top alone, and the crosstalk
   model after routing adds up to about 150 ps on the ECO's paths from the
   stream inputs. The kit's delay cells are offered to hold repair only.
7. The repaired database is compared with the new netlist again, endpoint by
   endpoint, before routing.
8. The wires of every touched net are removed and routed again. The fill
   that the new cells displaced is put back under its own name wherever no
   cell now stands, and the gaps are filled anew.
9. The stock flow's final report extracts the parasitics and merges the GDS,
   whose time stamps are then fixed as at the base levels.

The frozen table of the level's sign-off configuration keeps the placement,
outline, pins and clock tree of release 1.1. It lists the removed cells, the
new flops (new sinks of the tree) and the two new pins, each group with its
reason, and ``scripts/eco_frozen_except.py`` writes the list from the stage's
edit lists. The added cells change nothing that the table keeps, and are
bounded by the level's own goal of at most 1,000 added cells. A second goal
holds the base cells' moves at 0, and a third the engine at 120,000 placed
cells.

In the build recorded in "ECO run 1: step markers on the routed top", 249
endpoints changed and 24 were new, 873 cells were added (593 copied logic
cells, 23 flops, 2 port buffers and 255 repair cells) and 872 removed, and no
base cell moved. The top holds 23,639 placed cells and the engine 116,459.
In release 1.3, on the base top of its second sign-off, 212 of the 249
changed registers keep their base gates and 506 base pins move (seventh
crosstalk run): 536 cells are added (231 copied logic cells, 23 flops, 2 port
buffers, 184 repair cells before routing and 96 in the crosstalk step), 133
are removed, none moves and 150 are swapped to SLVT. The engine holds 118,792
placed cells. In release 1.4, on the repaired base top (record "Release 1.4
ECO mends"), 221 of the 249 changed registers keep their base gates, 133 of
them by a searched replacement, and 605 cells are added (202 copied logic
cells, 23 flops, 2 port buffers, 197 repair cells before routing and 181 in
the crosstalk step) and 105 removed. The top holds 25,230 placed cells and
the engine 120,246.

Metal-only ECO 2
----------------

Release 1.4 adds OVERFLOW[5], step over budget, as a change in metal alone
on the routed ``catawba_pme_eco1`` of the same release. The interface
description (Catawba-PME interface, section "Step over budget") gives what
you see at the registers. Every new gate and flop is a spare cell of that
layout, rewired, so only metal and via layers change. The RTL, constraint,
model and testbench changes are patches in ``eco/`` (``eco2_*.patch``) on top
of ECO 1's.

OVERFLOW[5] is formed in the core when it takes the status of a finished
step. The sequencer loads ``status_word`` at the step end with the count in
bits 31:20 (``cycles`` plus one for the cycle of the last field beat, held at
4,095 once saturated) and raises ``status_send`` in the next cycle. In that
cycle ``u_core_config`` compares bits 31:20 with 3,200 and sets bit 5 of its
unsent flags when the count is greater. The compare therefore sees the value
that CYCLES will show, so 3,200 leaves the flag clear, 3,201 sets it and a
saturated 4,095 sets it.

Bit 5 of the unsent flags behaves like bits 0 to 4. It is cleared by a
launch, ORed with every new flag, and given back from ``sts_data[33]`` by the
abandon term when an APB reset cuts a transfer off. The core reset clears it.
The status payload grows to 34 bits with the flag at bit 33, so every
existing payload bit keeps its register, and the APB side ORs bit 33 into
OVERFLOW[5] at each capture, where a clear in the same cycle does not remove it.

The core sends three statuses that carry no new step, and none of them
raises ``status_send``, so none can set the flag:

* the status of zeros after its own reset,
* its latest status again when the APB side becomes alive,
* the status of a framing error, with steps and cycles as they were.

A step abandoned by the framing check reaches no step end. The step restarted
from its marked beat counts from that beat, drain included, and its own
status is compared like any other (2,374 cycles with both streams held high).

=================================== ===== ===== ===========================================
new register                        bits  clock purpose
=================================== ===== ===== ===========================================
``u_core_config.flags_unsent[5]``   1     clk   over-budget flag waiting for a status transfer
``u_core_config.sts_data[33]``      1     clk   over-budget flag in the status payload
``u_apb_regs.overflow[5]``          1     pclk  OVERFLOW[5]
=================================== ===== ===== ===========================================

One existing register changes its next-state function. ``u_apb_regs.rdata_q[5]``
takes OVERFLOW[5] when a read of OVERFLOW is decided, where it took 0 before.
The compare is combinational on the sequencer's ``status_word`` register, so
no sequencer register changes.

The stage
~~~~~~~~~

``make eco2`` builds the level ``catawba_pme_eco2`` from the routed ECO 1 top
and never writes into it. Each step saves its list or database under
``build/catawba_pme_eco2``.

1. The patched top is synthesized with ECO 1's settings, its registers paired
   with ECO 1's netlist, so that a constant register that the layout still
   holds is not dropped.
2. ``scripts/eco2_spares.py`` compares every endpoint of the new netlist with
   the routed ECO 1 netlist by signatures, as ECO 1's comparison does, and
   cuts each changed cone at existing signals. Each cut signal is confirmed
   over every value of its inputs before it is used. A changed register
   first tries to keep its gates, as ECO 1's search does: where one to three
   leaf signals of its own cone, replaced by signals of its new cone, give
   the new function, only those leaf pins are rewired, and a replaced leaf
   must keep a load elsewhere.
3. Synthesis maps what lies between the cut and the changed registers onto
   the spare kinds alone. Each new register takes the nearest free spare flop
   of its clock, and each gate the nearest free spare of its kind. Unused
   inputs of a used gate go to its cluster's tie cells. The step follows
   every net that the rewiring frees back through the cells that lose their
   last load, and stops if it finds one, since a metal-only change removes
   no cell.
4. The router rewires the spares, moves the changed registers' inputs, and
   puts spare buffers and delay cells into any changed path that misses setup
   or hold. Each rewired pin reads the proven copy of its signal with a pin
   nearest it, and every rewired net whose pins span over 100 um is held to
   M4 to M7. A rewired load whose slew in the router's estimate passes 240 ps
   gets a spare buffer in front of it or of the whole spare branch of its net,
   or, where its net is driven by an inverter at the end of a repeated wire,
   reads the inverter's input through a spare inverter. A comparison of the
   rewired database with the patched synthesis, endpoint by endpoint, must
   pass, and the cell table must equal the start's.
5. The changed nets are routed again with the others held, the final report
   extracts and the merge writes the GDS. No cell is added, removed, moved or
   resized, fill included.

On the build of release 1.4 (record "Release 1.4 ECO mends") one existing
register changes (``u_apb_regs.rdata_q[5]``) and three are new. The changed
register keeps its ``OAI22``, the ``OA332`` before it and its three hold
cells: only the three inputs ``A1`` to ``A3`` of the ``OA332`` are rewired.
The cones are cut at 28 existing signals, and the patch takes 36 spare
cells: 10 ``inv``, 8 ``nand2``, 6 ``nor2``, 6 ``aoi21``, 3 ``oai21``, 2
``flop_clk`` and 1 ``flop_pclk``. The slew repair takes one more,
``spare_00_buf``. The change moves 104 pins and routes 77 nets anew, and
every cell that had a load keeps one.

================================== ====================== =================
register                           spare                  distance to its cone
================================== ====================== =================
``u_core_config.sts_data[33]``     ``spare_02_flop_clk``  3.9 um
``u_core_config.flags_unsent[5]``  ``spare_20_flop_clk``  19.6 um
``u_apb_regs.overflow[5]``         ``spare_00_flop_pclk`` 31.9 um
================================== ====================== =================

The ``pclk`` flop stands farther from its cone because only four clusters
carry ``pclk`` flops, and ``pclk`` at 10 ns leaves that wire ample time. The
changed endpoints keep at least +344.8 ps of setup at SS and +65.6 ps of hold
at FF in ``func`` in the router's estimate after routing. The sign-off
configuration ``signoff/catawba_pme_eco2.toml`` freezes base layers,
placement, clock tree, pins, pin order and outline from the routed ECO 1,
with goals of no cell added, removed, moved or resized, and names the used
spare flops in the qualified crossing of the status payload. The spare names
are also written into ECO 2's constraint patch, so ``make eco2`` checks that
the spares it takes are those that the patch and the configuration name, and
stops before any layout step where they differ.

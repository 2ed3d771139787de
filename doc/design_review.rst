Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and once more later from the same documents. Each
finding below was worked through as a concrete case. The table gives the case,
its severity, the change to the plan and the test or run that shows the fix.
Rows R1 to R12 come from the first review and S1 to S4 from the second. Rows
L1 to L6 come from a reading of the first complete layout and its documents,
and L7 to L9 from the project's own checks on the layout at the 50% outline.
Rows 4.1 to 4.3 come from the review of release 1.0 and keep that review's
numbers. Row P1 records the placed-cell excess that release 1.0 left open.
Rows E1 to E5 come from the review of functional ECO 1, whose reader had the
requirements, the plan and the built design's documents and RTL. Rows M1 to
M3 come from the review of release 1.4 (spare cells and metal-only ECO 2),
whose reader had the same documents, the RTL, ECO 1's patches and the sign-off
configurations.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Spectrum words that held four kx of one ky could not feed the column
       transform, which needs four ky of one kx a cycle, without a 2 Kbit
       corner turn.
     - medium
     - The spectrum arrives in column order. Beat b of column kx holds
       ky = b, b + 4, b + 8 and b + 12, so a store word feeds the pipeline
       as it stands.
     - Every bench run compares the fields with the model in this order.
   * - R2
     - With 64-bit transpose words written four samples a cycle, a word
       could not share kx on write and y on read, so a row transform took
       8 cycles and phase 1 grew to about 1,730 cycles.
     - medium
     - Words hold (kx, y) and (kx + 4, y). Each macro writes one sample a
       cycle through its mask from an eight-sample queue, and the bank rule
       spreads each column over both macros.
     - The ``distinct`` case, whose samples all differ, in the workload run;
       ``step_cycles`` of the workload run.
   * - R3
     - Slots defined at the lane made scatter words collide with ik words on
       the shared inbound bus in three cycles of four.
     - medium
     - Slots are defined at the crossbar output register, and the lane's
       latency from a row command to its output register is 20 cycles,
       4 modulo 8.
     - RTL assertion at the crossbar output register, active in every run.
   * - R4
     - Readout of component z began about 28 cycles before its depth pass
       ended, so one single-port field macro saw two users in one cycle.
     - medium
     - Readout of a component starts only after its last depth write.
     - RTL assertions on every field macro and on the readout interlock.
   * - R5
     - A reset of one domain alone left the two copies of configuration and
       status different.
     - medium
     - On release of either reset the configuration is sent again and status
       returned, and ``spec_ready`` stays low until the configuration has
       arrived.
     - Runs ``reset_core`` and ``reset_apb``.
   * - R6
     - Register banks behind clock gates got no edge during a synchronous
       reset, so pointers, credits and ``field_valid`` stayed unknown.
     - medium
     - Every clock-gate enable is forced on while its domain is in reset.
     - Four-state reset simulation: no control output unknown after reset.
   * - R7
     - ``spec_ready``, ``field_valid`` and ``apb_ready`` stayed high at the
       first edge after the reset was asserted, so a beat could be taken and
       lost.
     - medium
     - Superseded by S4. The outputs are registered and gated by the
       synchronized reset, so they fall before the logic behind them resets.
     - Runs ``reset_core``, ``reset_apb`` and ``reset_both``.
   * - R8
     - Configuration captured at step start could sample an APB write in
       flight.
     - medium
     - The synchronized request loads a ``clk`` shadow register, and the
       step start copies the shadow inside ``clk``.
     - Run ``apb`` (write during a step) and the sign-off crossings check.
   * - R9
     - The 3,200-cycle bound failed with back-pressure.
     - medium
     - The bound is stated with ``spec_valid`` and ``field_ready`` held high,
       with a stall budget of about 900 cycles.
     - Workload run prints ``FIGURE step_cycles``; the stall runs check data.
   * - R10
     - At 147 x 116 um the lane would land at 55 to 60% after scan, hold
       buffers and repair.
     - high
     - The lane outline is set from the scan netlist plus growth so that the
       routed lane lands at 50%.
     - Utilization of the placed and routed lane; floorplan check in CI.
   * - R11
     - Lane bus pins on the north and south edges put about 320 wires into
       each 12 um channel.
     - medium
     - Bus pins face the centre. Only the outer lanes use the channels, about
       190 wires each.
     - Global route of the top with no overflow; pin-side check in CI.
   * - R12
     - The reserved M7 tracks leave room only for minimum-width M7 lines,
       so stock straps and via arrays cannot be drawn.
     - medium
     - M7 power is drawn as 0.032 um lines on free tracks with single V6 and
       V7 cuts at a stated pitch.
     - M7 check of the yield-rule script; sign-off ir and drc at the top.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset in mid-input returned the engine to beat 0 while the
       forward stage went on from beat 300, so every later step was
       misframed without an error flag.
     - high
     - In releases 1.0 and 1.1 the stream has no start marker, so the
       interface requires both neighbours to share the core reset and
       restart at beat 0, an integration rule. Release 1.2 adds the step
       markers and the framing check (rows E1 to E5), and the rule stays
       only for a neighbour without the marker.
     - Run ``reset_core``: the driver restarts at beat 0 and the next step
       matches the model. From release 1.2, run ``framing``: the S1 case
       with the check on.
   * - S2
     - A configuration request raised while the core was in reset was
       loaded on release, with a payload older than a second APB write, and
       the first step ran with stale scaling.
     - medium
     - The APB side holds its request low while it sees the core in reset,
       then sends the current registers. Only a transfer received while the
       core is alive sets the configuration-valid flag.
     - Run ``reset_cdc`` and ``reset_core``.
   * - S3
     - A core reset cleared the status payload while ``pclk`` was capturing
       it, so APB reads could return a mixture of old and cleared bits.
     - medium
     - Handshake payload registers have no reset and change only when their
       side is idle and sees the other side's acknowledge low.
     - Run ``reset_cdc``; the payload registers have no reset in the netlist.
   * - S4
     - The asynchronously forced ``field_valid``, ``spec_ready`` and
       ``apb_ready`` could fall inside a running neighbour's setup window.
     - medium
     - Reset assertion is synchronized too. The ports are registered and
       gated by the synchronized reset, and the minimum reset length includes
       the synchronizer delay.
     - Runs ``reset_core``, ``reset_apb``, ``reset_both``; setup and hold of
       the port paths at sign-off.

Reading of the first layout
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Shift mode timed every scan port against ``clk``, so the ``pclk``
       chain's ``scan_in`` and ``scan_out`` were a clock crossing under the
       one-period bound, and their hold at the tester went unchecked.
     - medium
     - Chain 15, which holds the ``pclk`` flops, is timed against ``pclk``
       in shift mode.
     - Sign-off timing of mode ``shift`` at the top.
   * - L2
     - ``scan_en`` was a constant in both modes and the flow drops its setup
       paths, so its change between shift and capture was bounded nowhere.
     - medium
     - Shift mode leaves ``scan_en`` free and times it like a scan input
       from both clocks, in a path group of its own. The path through the
       ``scan_out`` gates gets two shift periods, because the tester raises
       ``scan_en`` one period before the first strobe (interface, scan).
     - Sign-off timing, slew and capacitance of mode ``shift`` at both
       levels.
   * - L3
     - 56 data registers qualified by a valid bit carried a synchronous
       reset, against the specification's reset rule.
     - low
     - The resets were removed (RTL frozen again at ``8a081ed``). Registers
       seen at a port or as status keep theirs.
     - Testbench, mutants, coverage, the four-state reset check and the
       lane's equivalence on the new RTL, and the whole sign-off.
   * - L4
     - The integration notes placed ``rst_n`` on the south edge, the
       specification gave other grid pitches than the grid script, and the
       notes promised chains of nearly equal length though the ``pclk``
       chain holds only the APB flops.
     - low
     - The documents now follow the scripts. The floorplan check judges
       the edge and span of every pin of both levels.
     - Floorplan check on the placed and routed levels.
   * - L5
     - Figures in the README named a commit made after their runs, a record
       called a rebuilt layout identical after a hook had changed, the DRC
       row did not say that DRC ran on a sample of windows, and the lane's
       last recorded floorplan check had failed.
     - low
     - Every figure names the run and commit that made it and what it left
       out. The rebuild's identity is shown by hashes in the final record.
     - The final sign-off record.
   * - L6
     - The top's open item was listed under a key of the project's own
       (``top_signoff_run``) though it was a sign-off check's miss.
     - low
     - A sign-off check's miss is listed as ``NAME:CHECK``, and keys
       without a colon are for the project's own scripts.
     - ``signoff/pending``.
   * - L7
     - The core domain's flat skew read 168.7 ps at SS against 100 ps. The
       lane clocked its far transpose bank through a small buffer on a
       distant feed net, 130 ps after its registers, and the top's tree,
       which balances the lanes by their views, then put the lanes'
       registers ahead of its own.
     - high
     - Each lane macro has a BUFx12f at its clock pins, fed from one
       BUFx12f amid the macros on the net above the nearest leaf's feed, so
       the macros are clocked with the registers.
     - Flat timing's skew figure on the final layouts (``make checks``).
   * - L8
     - Flat hold missed by 15.7 ps at FF on 157 stream inputs: the port
       delays count from the mean clock arrival, which flat timing takes
       over the lanes' registers too, and those lay ahead of the top's.
     - high
     - Fixed with L7: the lanes' registers now lie with the top's, and the
       top's flow keeps its 10 ps guard on the stream inputs.
     - Flat timing's hold figure at FF in both modes.
   * - L9
     - The lane's Liberty views gave clock-to-output arcs up to 80 ps
       shorter than the routed lane. The output buffers stood up to 140 um
       from their pins, and the view leaves out the wire before the pin.
     - high
     - Each output buffer is moved onto its pin after global placement at
       both levels. The model check applies the top's cell derate to the
       view's delay arcs, as the top's timer does, and times the lane in
       both modes.
     - The lane timing model check at SS and FF (tolerance 10 ps) and its
       bad inputs.

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 4.1
     - The crossing exceptions named whole clocks. In shift mode ``scan_en``
       is timed from both clock edges, so they also took its paths into every
       flop of the other domain. Each command covered 5,289 endpoints into
       ``clk`` and 143 into ``pclk``, against 17 and 36 in functional mode,
       where ``scan_in[15]`` was the 36th. Their reason, a handshake path into
       a synchronizer or a shadow register, was true of 52 of them. The audit
       counted 10,994 excepted endpoints, and the hold of ``scan_en`` into
       the other domain was checked nowhere.
     - medium
     - Each crossing pair runs from the launching registers to the receiving
       data pins, found by cell name: the flags into the first synchronizer
       stages (3 each way), the configuration payload into the shadow
       register (14) and the status payload into the status registers (32).
       Chain 15 is timed against ``pclk`` in functional mode too, and the
       flow times its free test inputs from each domain's own clock. The
       audit counts 232 excepted endpoints.
     - Sign-off slack, exceptions, constrained, sdc and clocks of both modes
       on the release 1.0 layout (Top run 9: crossing exceptions); the
       early run's exception counts on the synthesized netlist.
   * - 4.2
     - The lane's RTL-to-netlist comparison (check ``rtl``) notes that 571
       of 19,541 compare points rest on 20,000 random cycles and are not
       proved. Neither the verification notes nor the README said so.
     - low
     - The verification notes give both levels' notes of this kind from the
       record runs of release 1.1 (the lane's 569 of 19,541 compare points,
       none at the top), and the README's closed list gives the limit.
     - Check ``rtl`` of both levels' record runs; the verification notes'
       section on equivalence.
   * - 4.3
     - DRC covered about a fifth of the die at each level, 39 of the lane's
       195 windows and 237 of the top's 1,184 in release 1.0.
     - low
     - Three further seeds per level draw other windows, and the windows
       that all draws cover together are counted on the die's window grid.
     - Check ``drc`` with the further seeds, covered in the Release 1.1
       record.

Placed cells
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The engine held 134,748 placed cells in release 1.0, against the
       requirements' estimate of about 112,000. The top carried 9,661 repair
       repeaters, 5,331 of them from the router's noise cures after global
       routing. Each lane carried 1,396 repeaters that timing-driven
       placement kept from its trial repairs, and 2,261 hold buffers, 1,431
       of them on SRAM inputs.
     - medium
     - Noise cures off, no trial repairs kept by placement, the kit's delay
       cells for hold repair, the lane's SRAMs clocked about 10 ps ahead of
       its registers, the outer lanes' nets on M4 to M7 and the top's repair
       after the tree on a trial global route. The engine holds 116,458
       placed cells, within the release target of 120,000 and still 4,458
       over the estimate. The specification's size section lists what
       stands between.
     - Placed-cell breakdown of both routed levels (``make cells``); records
       "Lane run 9: placed-cell recovery" and "Top run 10: placed-cell
       recovery".

Functional ECO 1
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A registered ``spec_first`` is seen one cycle late. With
       ``spec_ready`` high the marked beat at input beat 300 is accepted and
       the next beat too, which overwrites it, so the new step starts one
       beat off and every later step is abandoned again. An unmarked beat
       while idle starts a step before the marker can veto it. The store's
       write register skips kz = 8 beats, so a marked beat there is never
       held.
     - high
     - ``spec_first`` is judged in its own cycle as a late select of the
       ready register, the step start and the input count enable. The
       store's data register takes every beat offered outside a drain, and
       the held beat is written as beat 0.
     - Bench run ``framing``: restarts at input beats 300 and in 512 to
       575, unmarked beats while idle, against the model. Sign-off slack of
       the ``spec_first`` cone at SS.
   * - E2
     - Window 8 ignores the input count, because plane kz = 8 is never
       stored. With ``spec_valid`` low for 1,000 cycles after beat 511 the
       readout starts with input still open, and with 2,000 cycles the step
       ends, beats 512 to 575 become beats 0 to 63 of the next step, and
       every later step is 64 beats off. A fault of releases 1.0 and 1.1.
     - high
     - Window 8 starts only after all 576 beats have been accepted. No
       workload cycle is lost.
     - Bench run ``last_plane``: pauses of 1,000 and 2,000 cycles after
       beat 511 against the model, failing on the release 1.1 RTL and
       passing on the ECO. Workload ``step_cycles`` 2,334 as before.
   * - E3
     - FRAMING at 0x018 breaks the released testbench, which expects 0x018
       and 0x01C to answer with an error, and its write of all ones there
       would turn the check on with ``spec_first`` unconnected.
     - medium
     - FRAMING is at 0x020. 0x018 and 0x01C stay unmapped.
     - The released testbench, unchanged, on the patched RTL and on the
       ECO's synthesized and routed netlists (``make released-bench-eco1``).
   * - E4
     - The ECO steps had no buffers on the new pins, no setup and hold
       repair of the new cells, a frozen table without the removed cells,
       and no place for the three new ``pclk`` flops, which can only join
       chain 15 and change its length and inversion.
     - medium
     - The ECO stage buffers the new ports, repairs setup and then hold on
       the new cells with the base margin and input guard, lists the
       removed cells under the frozen table's exceptions, and puts the
       ``pclk`` flops on chain 15, which now holds 110 flops and no longer
       inverts.
     - ECO sign-off: electrical, slack and frozen. Flat timing at SS and FF
       and the scan shift through every chain of the ECO's routed netlist
       (``make checks``).
   * - E5
     - An enable copied at step start, like SCALE, is 0 for the first beat
       after a core reset. In the S1 case a mid-step beat is then taken as
       beat 0 unchecked, and when the forward stage stops after beat 575 the
       engine waits forever with no framing error.
     - medium
     - The core uses the received enable from the cycle it arrives.
     - Bench run ``framing``: the S1 case with the forward stage stopping
       after beat 575, OVERFLOW[4] expected.

Review of the spare cells and ECO 2
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A metal-only change renames no cell, so the spare flops used as
       ``sts_data[33]`` and ``overflow[5]`` keep their spare names. The status
       payload exception runs from ``u_core_config.sts_data*`` to
       ``u_apb_regs.overflow*/D``, so the new path is timed as a plain
       ``clk`` to ``pclk`` path on the 8 ps relation of 952 and 10,000 ps and
       misses setup, and sign-off's qualified crossing entry does not match
       the spare, so the crossing is unlisted. Renaming the spares instead
       would make the frozen check see start cells removed and cells added.
     - high
     - Used spares keep their names. ECO 2's constraint patch names them in
       both commands of the payload pair in both modes, its sign-off
       configuration names them in the crossing entry, and the payload row of
       the exception audit counts 34.
     - ECO 2 sign-off: slack, crossings, exceptions and frozen. ``make eco2``
       stops at its name check when the spares it takes are not those the
       patch and the configuration name. Without the patch the payload path
       missed setup by about 430 ps before routing, and without the crossing
       entry sign-off listed one unlisted crossing (both seen on a trial
       layout).
   * - M2
     - ECO 1's last-plane case with a 2,000-cycle pause after beat 511 makes
       a step of at least 3,344 cycles (4,022 in simulation). Under ECO 2 its
       status sets OVERFLOW[5], and ECO 1's testbench, which polls OVERFLOW
       for 0 after that step, fails.
     - medium
     - ECO 2's model and case patches give every ECO 1 row with a step over
       3,200 cycles its new expected OVERFLOW. The released testbench, which
       reads OVERFLOW only after steps with both streams held high, stays
       unchanged.
     - ECO 1's testbench as released fails on the ECO 2 RTL on
       ``pause_2000``; with ECO 2's patches it passes on the ECO 2 RTL, and
       sign-off's bench and gate simulation run it on ECO 2's netlists. The
       3,201-cycle case fails on ECO 1's RTL.
   * - M3
     - Release 1.3's engine has 118,792 placed cells against its goal of
       120,000, and sign-off counts every placed instance. Spares at 1.5%
       give about 120,570 and at 2% about 121,160, and counting only
       functional cells against the goal would raise the cap by up to 2,400
       cells.
     - medium
     - Spares count in the goal like any other cell: 928 cells, 0.8% of the
       engine, 488 at the top and 110 in each lane. Growth of the new base
       elsewhere is traced to its cause in the record "Spare cells run 1".
     - Cell breakdown of each level with spares on their own line, and the
       engine goal in ECO 1's and ECO 2's sign-off. Open: the first bases
       with spares are over the goal (120,883 and 122,713 cells), and the
       growth is not yet cured.


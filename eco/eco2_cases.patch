diff -ruN a/tests/cases/budget/README.rst b/tests/cases/budget/README.rst
--- a/tests/cases/budget/README.rst	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/budget/README.rst	2026-12-25 09:16:09.327458475 +0000
@@ -0,0 +1,101 @@
+Step budget scenarios
+=====================
+
+This table drives the ``+test=budget`` run of the top-level testbench. Each
+line is one scenario of OVERFLOW[5], the sticky flag of a step whose
+``step_cycles`` exceeds 3,200. ``model/gen_cases.py`` writes the table from
+the status rules in ``model/pme_model.py``, so do not edit it by hand.
+
+The generator and the model are ECO 2's patched copies. Run ``make
+eco2-src`` first, then ``python3 build/catawba_pme_eco2/src/model/gen_cases.py``
+to write the patched copy of ``tests/cases``, or add ``--check`` to compare it
+with a fresh generation.
+
+The file starts with the generated-by line and a line that names the columns.
+Each scenario line holds twenty hex words of four digits and ends with the
+scenario's name as a comment. ``ffff`` marks an empty word.
+
+===== ============== ===================================================================
+word  column         contents
+===== ============== ===================================================================
+0     kind           scenario kind, from the table below
+1-2   a, b           cases whose spectra the steps carry
+3-4   cycles0-1      ``step_cycles`` of the first and second step
+5     valid          ``spec_valid`` density in percent
+6     ready          ``field_ready`` density in percent
+7     offset         pclk edge of the timed action, relative to the arrival, plus 256
+8     at             first beat of b sent unmarked, the field beat from which
+                     ``field_ready`` stays low, or the position of the restart
+9     extra          number of unmarked beats, the step cycle in which ``rst_n`` falls, or the
+                     pause before the restart
+10    steps          number of steps that complete
+11-13 checkpoint 0   OVERFLOW, STEPS and CYCLES
+14-16 checkpoint 1   the same
+17-19 checkpoint 2   the same
+===== ============== ===================================================================
+
+Cases are numbered as in the testbench: 0 ``random_a``, 1 ``random_b``, 2
+``random_c`` and 3 ``distinct``. Every step runs at the reset SCALE and none
+saturates, so OVERFLOW holds only the budget and framing flags. STEPS counts
+from the start of the scenario, or from the core reset where the scenario has
+one.
+
+The testbench gives each step its length exactly. It streams the step at the
+given densities and holds the last field beat until the step has taken the
+planned number of cycles, counted as CYCLES counts them, from the cycle that
+accepts the first spectrum beat to the cycle that accepts the last field beat.
+At each checkpoint it waits until STEPS and CYCLES show the expected status,
+waits 1 us more for any late status, and then reads all three registers. Every
+scenario ends with a write of all ones to OVERFLOW, which must read 0 after it.
+
+==== =========================== ======================================================================
+kind scenario                    stimulus and checkpoints
+==== =========================== ======================================================================
+12   step of a planned length    one step of a. Checkpoint 0 after it, 1 after a write of every OVERFLOW
+                                 bit but bit 5, 2 after a write of bit 5.
+13   arrival of the flag         two timed steps of a, with a read of OVERFLOW at every second pclk edge
+                                 around the step end, the second step shifted by one edge. Checkpoint 0
+                                 after the first, 1 after the second, with a clear between them.
+14   clear at the arrival        one timed step of a with a write of bit 5 at the given offset.
+                                 Checkpoint 0 after it.
+15   two steps, APB side held    ``preset_n`` held low through the steps of a and b, so that both
+                                 statuses wait in the core and arrive in one transfer after the
+                                 release. Checkpoint 0 after the release.
+16   APB reset at the arrival    one timed step of a with a 50 ns pulse on ``preset_n`` at the given
+                                 offset. Checkpoint 0 after the release.
+17   framing error after a clear a step of a, checkpoint 0, a write of bit 5, the framing check turned on,
+                                 extra unmarked beats of b from beat at while idle, checkpoint 1 once
+                                 OVERFLOW[4] is set, then a marked step of a of cycles1 cycles and
+                                 checkpoint 2.
+18   core reset in a step        a step of a whose readout stops at field beat at, cut by ``rst_n``
+                                 in step cycle extra. Checkpoint 0 after the release, then a step of a
+                                 and checkpoint 1.
+19   core reset, flag pending    ``preset_n`` held low through a step of a, then a ``rst_n`` pulse, and
+                                 ``preset_n`` released 300 ns later. Checkpoint 0 after the release.
+20   core reset after the flag   a step of a, checkpoint 0, a ``rst_n`` pulse, checkpoint 1.
+21   restart after a pause       the framing check on, beats 0 to at - 1 of a, then ``spec_valid`` low
+                                 for extra cycles, so that the step of a runs past the budget, and b
+                                 from a marked beat 0. The step of a is abandoned with the framing
+                                 error, and b's step counts from its marked beat, the drain included.
+                                 Checkpoint 0 after b's step.
+==== =========================== ======================================================================
+
+Timed steps start on a multiple of both clock periods (1,190 ns), so that
+every such step meets the same phase of ``pclk`` and its status reaches
+OVERFLOW on the same ``pclk`` edge. Edges are counted from 100 ns before the
+cycle that accepts the last field beat, and a transfer at edge n has its setup
+cycle end at the rising edge that follows falling edge n. The testbench fails
+where a timed step takes its first beat, or meets edge 0, at another time than
+the first timed step did. The arrival is the
+first edge whose read shows the flag, so the flag was set at the rising edge
+of edge arrival - 1.
+
+A clear at offset 0 therefore takes effect in the same edge as the flag, which
+must stay set. At offset -1 the clear comes one edge before the flag, and at
++1 one edge after it. ``preset_n`` falls 1 ns after the rising edge of its
+edge, and the APB side is in reset at most three edges later, so from offset
+-3 down the reset always meets the status on its way and the core sends the
+flag again after the release. At offset 20 the transfer has long ended, the
+reset clears the flag, and the status that the core returns after the release
+repeats the count without setting the flag. The generator refuses an offset
+from -2 to 11, where the outcome depends on how far the transfer has come.
diff -ruN a/tests/cases/budget/scenarios.hex b/tests/cases/budget/scenarios.hex
--- a/tests/cases/budget/scenarios.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/budget/scenarios.hex	2026-12-25 09:15:44.880020686 +0000
@@ -0,0 +1,21 @@
+// generated by model/gen_cases.py, do not edit
+// kind a b cycles0 cycles1 valid ready offset at extra | steps overflow0 steps0 cycles0 overflow1 steps1 cycles1 overflow2 steps2 cycles2
+000c 0000 ffff 0c80 ffff 0064 0046 ffff ffff ffff 0001 0000 0001 0c80 0000 0001 0c80 0000 0001 0c80 // exact_3200
+000c 0001 ffff 0c81 ffff 0064 0046 ffff ffff ffff 0001 0020 0001 0c81 0020 0001 0c81 0000 0001 0c81 // exact_3201
+000c 0002 ffff 1194 ffff 0032 0064 ffff ffff ffff 0001 0020 0001 0fff 0020 0001 0fff 0000 0001 0fff // saturated
+000d 0000 ffff 0c81 ffff 0064 0064 ffff ffff ffff 0002 0020 0001 0c81 0020 0002 0c81 ffff ffff ffff // arrival
+000e 0001 ffff 0c81 ffff 0064 0064 00ff ffff ffff 0001 0020 0001 0c81 ffff ffff ffff ffff ffff ffff // clear_before
+000e 0001 ffff 0c81 ffff 0064 0064 0100 ffff ffff 0001 0020 0001 0c81 ffff ffff ffff ffff ffff ffff // clear_same_edge
+000e 0001 ffff 0c81 ffff 0064 0064 0101 ffff ffff 0001 0000 0001 0c81 ffff ffff ffff ffff ffff ffff // clear_after
+000f 0000 0001 0ce4 0cb2 0064 0064 ffff ffff ffff 0002 0020 0002 0cb2 ffff ffff ffff ffff ffff ffff // held_over_over
+000f 0002 0003 0ce4 0a28 0064 0064 ffff ffff ffff 0002 0020 0002 0a28 ffff ffff ffff ffff ffff ffff // held_over_under
+000f 0003 0000 0a28 0cb2 0064 0064 ffff ffff ffff 0002 0020 0002 0cb2 ffff ffff ffff ffff ffff ffff // held_under_over
+0010 0002 ffff 0c81 ffff 0064 0064 00fd ffff ffff 0001 0020 0001 0c81 ffff ffff ffff ffff ffff ffff // apb_reset_early
+0010 0002 ffff 0c81 ffff 0064 0064 00fb ffff ffff 0001 0020 0001 0c81 ffff ffff ffff ffff ffff ffff // apb_reset_earlier
+0010 0002 ffff 0c81 ffff 0064 0064 0114 ffff ffff 0001 0000 0001 0c81 ffff ffff ffff ffff ffff ffff // apb_reset_late
+0011 0003 0001 0ce4 0a28 0064 0064 ffff 0064 000c 0002 0020 0001 0ce4 0010 0001 0ce4 0010 0002 0a28 // framing_after_clear
+0015 0000 0001 0c80 ffff 0064 0064 ffff 012c 0ce4 0001 0010 0001 0c80 ffff ffff ffff ffff ffff ffff // restart_3200
+0015 0000 0001 0c81 ffff 0064 0064 ffff 012c 0ce4 0001 0030 0001 0c81 ffff ffff ffff ffff ffff ffff // restart_3201
+0012 0000 ffff 0c81 ffff 0064 0064 ffff 02bc 0ce4 0001 0000 0000 0000 0020 0001 0c81 ffff ffff ffff // core_reset_in_step
+0013 0001 ffff 0ce4 ffff 0064 0064 ffff ffff ffff 0001 0000 0000 0000 ffff ffff ffff ffff ffff ffff // core_reset_pending
+0014 0002 ffff 0ce4 ffff 0064 0064 ffff ffff ffff 0001 0020 0001 0ce4 0020 0000 0000 ffff ffff ffff // core_reset_after
diff -ruN a/tests/cases/last_plane/README.rst b/tests/cases/last_plane/README.rst
--- a/tests/cases/last_plane/README.rst	2026-12-25 08:40:51.368572946 +0000
+++ b/tests/cases/last_plane/README.rst	2026-12-25 08:50:59.875087624 +0000
@@ -22,3 +22,11 @@
 
 The pauses are 1,000 and 2,000 cycles. The two steps after them show that the
 last plane's 64 beats are never taken into the next step.
+
+In ECO 2's copy of this table, ``pause_2000`` expects OVERFLOW[5]. Its step
+takes at least 576 + 2,000 + 768 = 3,344 cycles, because the readout waits for
+beat 575, so it runs over the budget of 3,200. The generator sets the flag
+only where this bound exceeds the budget, and the testbench fails where the
+measured length of a step and the table's flag disagree. ``pause_1000`` ends
+near 3,022 cycles and stays clear. ECO 2's copy is written by ECO 2's
+generator, as the README of the ``budget`` folder describes.
diff -ruN a/tests/cases/last_plane/scenarios.hex b/tests/cases/last_plane/scenarios.hex
--- a/tests/cases/last_plane/scenarios.hex	2026-12-25 08:40:51.368782559 +0000
+++ b/tests/cases/last_plane/scenarios.hex	2026-12-25 09:15:44.876988751 +0000
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
 // kind check a b c at extra ready | steps case0 case1 first0 first1 error overflow beats
 0009 0000 0000 ffff ffff 01ff 03e8 0064 0001 0000 ffff 0000 ffff ffff 0000 0240 // pause_1000
-0009 0000 0001 ffff ffff 01ff 07d0 0064 0001 0001 ffff 0000 ffff ffff 0000 0240 // pause_2000
+0009 0000 0001 ffff ffff 01ff 07d0 0064 0001 0001 ffff 0000 ffff ffff 0020 0240 // pause_2000
 000a 0000 0002 0003 ffff 0000 0000 0064 0002 0002 0003 0000 0240 ffff 0000 0480 // back_to_back

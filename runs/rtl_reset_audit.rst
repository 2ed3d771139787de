Reset audit of the data registers
=================================

The specification's section "Clocks, resets and modes" gives every control
flip-flop a synchronous reset from the synchronized reset of its domain, and
none to data registers whose contents are qualified by a valid bit or to the
handshake payloads. Several data registers at the top (the crossbar words, the
output assembler's hold and queue words, the ik stage pipeline) still carried
a reset after the RTL freeze. This change removes those resets, which the rule
does not call for, and splits every such register out of the always_ff block
that it shared with its valid bit. It is an RTL change after the freeze, and
the reason is the mismatch with that rule.

A register keeps its reset where its value is seen before a valid bit
qualifies it: at a port of ``catawba_pme``, in a register that the APB side
reads, or as the starting state of the next transfer.

Registers that changed
----------------------

Fifty-six registers lost their reset, 52 at the top and 4 in the lane. None
changed its value in a cycle where its valid bit is high.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 9 9 30

   * - module
     - register
     - class
     - before
     - after
     - reason
   * - ``pme_crossbar``
     - ``g_source.data_q``, ``g_target.data_q``
     - data
     - 0
     - none
     - qualified by ``source_valid`` and ``li_valid``
   * - ``pme_crossbar``
     - ``source_tag``, ``li_tag``
     - data
     - 0
     - none
     - read only with ``source_valid`` or ``li_valid``, like the lane's ``inbound_tag``
   * - ``pme_output_assembler``
     - ``hold_word``, ``hold_line``
     - data
     - 0
     - none
     - qualified by ``hold_valid``
   * - ``pme_output_assembler``
     - ``g_entry.beat_q``
     - data
     - 0
     - none
     - read only below ``count``
   * - ``pme_ik_stage``
     - ``pending_magnitude``, ``pending_negative``, ``pending_plane``,
       ``pending_column``, ``pending_beat``
     - data
     - 0
     - none
     - qualified by ``pending_valid``
   * - ``pme_ik_stage``
     - ``magnitude``, ``negative``, ``word_plane``, ``word_column``,
       ``word_beat``
     - data
     - 0
     - none
     - qualified by ``word_tag_valid`` and the store's ``word_valid``
   * - ``pme_ik_stage``
     - ``product_re``, ``product_im``, ``product_negative``,
       ``product_plane``, ``product_column``, ``product_beat``
     - data
     - 0
     - none
     - qualified by ``product_valid``, which also gates the overflow flag
   * - ``pme_ik_stage``
     - ``out_data``, ``out_plane``, ``out_column``, ``out_beat``
     - data
     - 0
     - none
     - qualified by ``out_valid`` at the crossbar
   * - ``pme_spectrum_store``
     - ``write_macro``, ``write_addr``, ``write_data``
     - data
     - 0
     - none
     - the macro is enabled only with ``write_valid``
   * - ``pme_spectrum_store``
     - ``pending_macro``, ``word_data``
     - data
     - 0
     - none
     - qualified by ``pending_valid`` and ``word_valid``
   * - ``pme_sequencer``
     - ``read_macro_q1``, ``read_addr_q1``, ``read_plane_q1``,
       ``read_macro``, ``read_addr``, ``read_plane``
     - data
     - 0
     - none
     - qualified by ``read_valid_q1`` and ``read_valid``
   * - ``pme_sequencer``
     - ``row_plane_q``
     - data
     - 0
     - none
     - read only while ``row_active`` is high
   * - ``pme_sequencer``
     - ``row_plane``, ``row_comp``, ``row_y``, ``row_beat``, ``row_rot``
     - data
     - 0
     - none
     - command fields qualified by ``row_valid``
   * - ``pme_sequencer``
     - ``depth_comp``, ``depth_y``
     - data
     - 0
     - none
     - command fields qualified by ``depth_valid``
   * - ``pme_sequencer``
     - ``second_beat``
     - data
     - 0
     - none
     - qualified by ``second_pending``
   * - ``pme_sequencer``
     - ``field_read_comp``, ``field_read_addr``
     - data
     - 0
     - none
     - command fields qualified by ``field_read_valid``
   * - ``pme_sequencer``
     - ``status_word``
     - data
     - 0
     - none
     - qualified by ``status_send``
   * - ``pme_core_config``
     - ``shadow``
     - data
     - 0x2AA8
     - none
     - loaded with ``config_valid`` and copied only at a step start, which
       ``spec_ready`` holds off until ``config_valid`` is set
   * - ``pme_apb_regs``
     - ``slverr_q``
     - data
     - 0
     - none
     - ``apb_slverr`` is gated by ``apb_ready``
   * - ``pme_lane_output``
     - ``lo_tag``
     - data
     - 0
     - none
     - qualified by ``lo_valid`` at the crossbar
   * - ``pme_fft_corner_turn``
     - ``offset``
     - data
     - 0
     - none
     - loaded at the first beat of every transform before it is used
   * - ``pme_fft_corner_turn``
     - ``read_mode``, ``read_offset``
     - data
     - 0
     - none
     - qualified by ``read_active``

Registers that keep their reset
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 9 9 30

   * - module
     - register
     - class
     - before
     - after
     - reason
   * - ``pme_output_assembler``
     - ``out_data``
     - other
     - 0
     - 0
     - drives ``field_data``, a port of the engine, which would otherwise be
       unknown from reset to the first beat
   * - ``pme_apb_regs``
     - ``rdata_q``
     - other
     - 0
     - 0
     - drives ``apb_rdata``, a port of the engine
   * - ``pme_apb_regs``
     - ``scale``, ``steps``, ``cycles``, ``overflow``
     - other
     - register map
     - register map
     - registers that you read over APB, with the reset values of the
       interface description
   * - ``pme_core_config``
     - ``latest_steps``, ``latest_cycles``
     - other
     - 0
     - 0
     - the status of zeros that a core reset returns to STEPS and CYCLES
   * - ``pme_core_config``
     - ``flags_unsent``
     - control
     - 0
     - 0
     - sticky flags, read without a valid bit
   * - ``pme_fft_corner_turn``
     - ``rotation``
     - other
     - 0
     - 0
     - the first transform after reset writes at the rotation of the one
       before it
   * - ``pme_fft_corner_turn``
     - ``mode``
     - control
     - 1
     - 1
     - toggles at every transform
   * - ``pme_sequencer``
     - ``ik_shift``, ``col_shift``, ``row_shift``, ``depth_shift``
     - other
     - 0
     - 0
     - working configuration, used in every cycle without a valid bit
   * - ``pme_lane_input``
     - ``column_shift``, ``row_shift``, ``depth_shift``
     - other
     - 0
     - 0
     - registered configuration port, used without a valid bit
   * - ``pme_fft``
     - ``overflow``
     - control
     - 0
     - 0
     - flag pulse into the sticky ``ctl_overflow``
   * - ``pme_sync2``
     - ``stage1``, ``stage2``
     - other
     - 0
     - 0
     - synchronizer stages, with ``rst_n`` tied high in the reset synchronizer
   * - every module
     - valid bits, states, counters, pointers, credits, handshake flags
       (``*_valid``, ``busy``, ``phase``, ``window*``, ``*_count``,
       ``*_ptr``, ``credits``, ``read_next``, ``*_busy``, ``*_step``,
       ``age``, ``head``, ``tail``, ``sample``, ``queue_*``,
       ``read_group``, ``cfg_*``, ``sts_*``, ``alive``, ``*_seen``,
       ``depth_ready``, ``spec_ready_q``, ``ready_q``, ``ctl_overflow``,
       ``clear``)
     - control
     - as written
     - unchanged
     - control registers keep their synchronous reset

The lane's other data registers (``pme_fft``, ``pme_fft_twiddle``,
``pme_lane_depth``, ``pme_lane_transpose``, the command fields of
``pme_lane_input``, ``lo_data``, ``side_held``) and the handshake payloads
``cfg_data`` and ``sts_data`` had no reset before and have none now.
``lane_rst_n`` is the registered reset port of the lane.

Results
-------

The before column comes from the same runs on a copy of the frozen RTL, and
its cell counts from the synthesis logs of the frozen RTL. The mutant draw
changes with the RTL, so the survivors are compared by kind, not by number.

======================================== ================== ==================
run                                      before             after
======================================== ================== ==================
top testbench, 14 runs                   pass               pass
step_cycles, workload                    2,334              2,334
top mutants, default draw                28 of 30, 16 of 20 29 of 30, 16 of 20
lane mutants, default draw               not run            29 of 30, 14 of 20
line and branch coverage, top and lane   100% and 100%      100% and 100%
four-state reset check                   not run            pass, 0 unknown
lane equivalence, synthesized netlist    not run            pass
lane sign-off before routing             not run            pass
lane cells after synthesis               21,656             21,463
lane registers after synthesis           6,229              6,229
top cells after synthesis                20,357             18,978
top registers after synthesis            5,311              5,312
======================================== ================== ==================

The equivalence check proved the lane's netlist equal to the RTL with the
registers free, so registers without a reset may power up in any state. The
top's netlist was not checked for equivalence, and no layout was rebuilt
from the changed RTL.

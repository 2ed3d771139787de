ECO 2 run 1: OVERFLOW[5] in metal on the spare cells
====================================================

This run builds the level ``catawba_pme_eco2`` with ``make eco2`` on the
routed ECO 1 top of run s3 of the record "Spare cells run 1" (working build of
commit ``d511718`` with the ECO 2 stage of ``f5296e4``). The stage was first
developed on a made-up spare layout; the figures here are from the real one.

What the stage did
------------------

The patched synthesis differs from the routed ECO 1 netlist at one existing
endpoint (``u_apb_regs.rdata_q[5]``, the read data of OVERFLOW) and three new
registers. The cut found 32 existing signals that bound the changed cones,
each confirmed over every value of its inputs, and the patch between them
mapped onto 34 spare gates::

   eco2_spares: register u_apb_regs.overflow\[5\] takes spare_00_flop_pclk, 84.5 um from its cone
   eco2_spares: register u_core_config.flags_unsent\[5\] takes spare_02_flop_clk, 9.2 um from its cone
   eco2_spares: register u_core_config.sts_data\[33\] takes spare_00_flop_clk, 2.1 um from its cone
   eco2_spares: 37 spares used (aoi21 5, flop_clk 2, flop_pclk 1, inv 7, nand2 8, nor2 10,
                oai21 4, buf 0, xor2 0, delay 0, tiehi 0, tielo 0), 108 pins moved, 84 nets change
   eco2_spares: CHECK PASS, all 6819 endpoints of the rewired layout match the patched synthesis
   eco2_route: 84 nets routed anew, 130996 cells as they were

No spare buffer or delay cell was needed. The changed endpoints before and
after the repair step, setup at SS and hold at FF in ``func``:

================================== ========= ========
endpoint                           setup ps  hold ps
================================== ========= ========
``u_apb_regs.rdata_q[5]``          +3791.7   +131.0
``u_apb_regs.overflow[5]``         +671.6    +97.1
``u_core_config.flags_unsent[5]``  +437.7    +45.3
``u_core_config.sts_data[33]``     +510.2    +28.6
================================== ========= ========

Checks
------

* ``make equiv-eco2``: EQUIVALENT (exit 0) against the patched RTL, with the
  idle spare flops in the netlist.
* The four-state reset run on the routed netlist (``make xcheck-eco2``), with
  ECO 2's patch that reads OVERFLOW and CYCLES after reset: RESET X PASS. With
  the data input of ``spare_00_flop_pclk`` set to x it fails.
* Yield rules: PASS, 48 spare flops among the padded cells, none of their
  padding sites taken. The cell breakdown lists the 488 spare cells by kind.
* Flat figures: SLVT 8.5% of the engine (10,442 of 122,713), every channel
  within 12 um.
* Crosstalk on the flow's parasitics (``make xtalk-eco2``): the ECO top reads
  -3.55 ps of setup under (b) on 2 endpoints (``u_store.write_data[122]`` and
  ``[54]``) and the flat engine -3.39 ps on ``field_first``, so the rule
  fails. Both are paths of ECO 1's cones, whose own crosstalk step on this
  base ended at -18.2 ps in the flow; ECO 2 may only reroute and cannot
  repair them.
* The sign-off run of ECO 2 is recorded in the record "Release 1.4 working
  build".

What is open
------------

The level inherits ECO 1's misses: the engine goal (122,713 placed cells
against 120,000) and the crosstalk rule under (b). The ``pclk`` spare flop
stands 84.5 um from the cone of ``overflow[5]``, because only the four
clusters beside the APB register file's medoid and the handshake carry
``pclk`` flops; ``pclk`` at 10 ns leaves that path +671.6 ps.

Catawba-PME interface
=====================

This is what you see at the ports and registers of ``catawba_pme``. It is
written so that you can verify the engine from it alone.

Ports
-----

========================= ====== ======= ==========================================================
port                      dir    clock   meaning
========================= ====== ======= ==========================================================
clk                       in             core clock, 1.05 GHz
rst_n                     in     async   core reset, low active
pclk                      in             APB clock, 100 MHz, asynchronous to clk
preset_n                  in     async   APB reset, low active
spec_valid                in     clk     spectrum beat valid
spec_ready                out    clk     spectrum beat accepted when both are high
spec_data[127:0]          in     clk     four complex samples
field_valid               out    clk     field beat valid
field_ready               in     clk     field beat accepted when both are high
field_data[255:0]         out    clk     sixteen real values of one z-line
apb_sel                   in     pclk    APB select
apb_enable                in     pclk    APB access phase
apb_write                 in     pclk    write when high
apb_addr[11:0]            in     pclk    byte address
apb_wdata[31:0]           in     pclk    write data
apb_rdata[31:0]           out    pclk    read data
apb_ready                 out    pclk    transfer ends in this cycle
apb_slverr                out    pclk    error response
scan_en                   in             scan shift enable, also the clock gates' test enable
test_mode                 in             holds both synchronized resets inactive
scan_in[15:0]             in             scan chain inputs
scan_out[15:0]            out            scan chain outputs
========================= ====== ======= ==========================================================

Both streams follow the usual valid/ready rule: a beat moves on a rising
``clk`` edge where valid and ready are both high, valid never waits for ready,
and data is held while valid is high and ready low.

Registers
---------

Registers are 32 bits wide at word addresses. A read or write of any other
address, and a write to a read-only register, ends with ``apb_slverr`` high
and changes nothing. Every transfer takes one setup and one access cycle, with
``apb_ready`` high in the access cycle.

======= ========== ====== ============ =====================================================================
address name       access reset        fields
======= ========== ====== ============ =====================================================================
0x000   ID         RO     0x504D4501   constant
0x004   SCALE      RW     0x00002AA8   [1:0] ik shift, [3:2] column S1, [5:4] column S2, [7:6] row S1,
                                       [9:8] row S2, [11:10] depth S1, [13:12] depth S2; other bits read 0
0x008   STATUS     RO     0x00000000   [0] configuration transfer pending, [1] core alive as seen by pclk
0x00C   STEPS      RO     0x00000000   [15:0] steps completed since the core reset, as last returned
0x010   OVERFLOW   RW1C   0x00000000   [0] ik stage, [1] column pass, [2] row pass, [3] depth pass
0x014   CYCLES     RO     0x00000000   [11:0] step_cycles of the last completed step, saturating at 4095
======= ========== ====== ============ =====================================================================

A write to SCALE takes effect at the first step that starts after the value
has reached the core, so a write during a step changes only later steps.
OVERFLOW accumulates the flags of every returned status, and a write of 1
clears a bit.

Catawba-PME interface
=====================

This is what you see at the ports and registers of ``catawba_pme``. It is
written so that you can verify the engine from it alone.

Ports
-----

================= === ===== ===== ==========================================================================
port              dir clock edge  meaning
================= === ===== ===== ==========================================================================
clk               in        south core clock, 1.05 GHz
rst_n             in  async west  core reset, low active
pclk              in        west  APB clock, 100 MHz, asynchronous to clk
preset_n          in  async west  APB reset, low active
spec_valid        in  clk   south spectrum beat valid
spec_ready        out clk   south spectrum beat accepted when both are high
spec_data[127:0]  in  clk   south four complex samples
spec_first        in  clk   south high with beat 0 of a step's spectrum (release 1.2)
field_valid       out clk   north field beat valid
field_ready       in  clk   north field beat accepted when both are high
field_data[255:0] out clk   north sixteen real values of one z-line
field_first       out clk   north high with beat 0 of a step's fields (release 1.2)
apb_sel           in  pclk  west  APB select
apb_enable        in  pclk  west  APB access phase
apb_write         in  pclk  west  write when high
apb_addr[11:0]    in  pclk  west  byte address
apb_wdata[31:0]   in  pclk  west  write data
apb_rdata[31:0]   out pclk  west  read data
apb_ready         out pclk  west  transfer ends in this cycle
apb_slverr        out pclk  west  error response
scan_en           in        west  scan shift enable, also the clock gates' test enable and the scan_out gate
test_mode         in        west  holds both synchronized resets inactive
scan_in[15:0]     in        west  scan chain inputs, [14:0] shifted by clk, [15] by pclk
scan_out[15:0]    out       west  scan chain outputs, low while scan_en is low
================= === ===== ===== ==========================================================================

The pins of each group stand on the edge given in the table. Their layers
and spans are given in the document Catawba-PME integration, section Pins.

Streams and steps
-----------------

Both streams follow the usual valid/ready rule. A beat moves on a rising
``clk`` edge where valid and ready are both high. Valid never waits for ready,
and data is held while valid is high and ready low. The engine keeps this rule
on ``field_valid`` and ``field_data`` as well, so a field beat that you stall
stays on the port unchanged until you accept it.

A step is 576 spectrum beats followed by 768 field beats. The spectrum arrives
in column order and the fields leave one z-line per beat, component by
component. The data layout and both orders are defined in the Catawba-PME
specification, section "Data and order". The 64 beats of plane kz = 8 must be
sent like every other beat, and the engine drops them.

The first spectrum beat of a step is accepted only after the last field beat
of the previous step has been accepted, and the engine raises ``spec_ready``
in the cycle after that field beat. Inside a step ``spec_ready`` can also fall
for up to four cycles in a row, when a store write would meet the reads of the
same macro. Because the next spectrum is taken only after the last field beat,
``field_ready`` must never depend on ``spec_valid`` or ``spec_ready``.

``step_cycles`` is the number of ``clk`` cycles from the cycle in which the
first spectrum beat is accepted to the cycle in which the last field beat is
accepted, both included. With ``spec_valid`` and ``field_ready`` held high it
is at most 3,200. The planned step takes about 2,300 cycles, which leaves
about 900 cycles of stall budget. Stalls on either stream lengthen
``step_cycles`` but never lose or repeat a beat, because field reads are
issued only against free places in the 8-beat FIFO of the output assembler.

Step markers and the framing check
----------------------------------

``spec_first`` is sampled with ``spec_valid`` and ``spec_data`` and belongs to
the beat of its cycle. Drive it high with beat 0 of every step and low with
every other beat. Its value in a cycle without ``spec_valid`` is ignored.

``field_first`` is high with field beat 0 of every step and low with every
other beat. It is held with its beat while ``field_ready`` is low, and it is
low whenever ``field_valid`` is low. It is driven whether or not the framing
check is on.

The framing check is turned on by FRAMING[0]. With the check off,
``spec_first`` is ignored and the spectrum is framed by counting, as in
release 1.1. With the check on, the engine compares each accepted beat with
the marker.

================================ =========== ==================================================================
engine expects                   spec_first  outcome
================================ =========== ==================================================================
beat 0 (no step running)         1           the beat is beat 0 and the step starts
beat 0 (no step running)         0           the beat is accepted and dropped, the framing error is raised, and
                                             the engine goes on waiting for a marked beat
beat 1 to 575 (input running)    0           the beat is taken as the next beat of the step
beat 1 to 575 (input running)    1           the step is abandoned and the beat is held, the framing error is
                                             raised, ``spec_ready`` is low from the next cycle while the engine
                                             drains, and after the drain the held beat becomes beat 0 of a new
                                             step
================================ =========== ==================================================================

The drain lasts 40 ``clk`` cycles, long enough for every command already
issued to the lanes and the crossbar to finish. If the marked beat is
accepted in cycle A, ``spec_ready`` is low in cycles A+1 to A+40, the held
beat is written in cycle A+41, and beat 1 can be accepted from cycle A+41 on.
The new step takes the configuration that the core holds in cycle A+40. An
abandoned step always ends before its depth pass, so it sends no field beat,
and it is not counted in STEPS. Its overflow flags 0 to 3 are not reported.
CYCLES of the new step counts from the cycle in which its marked beat was
accepted, so it includes the drain. With both streams held high it is 2,374,
the 2,334 of a normal step and the drain.

Once all 576 beats of a step have been accepted, ``spec_ready`` stays low
until the last field beat of the step has been accepted, as before, so a
neighbour that restarts during processing or readout waits, and its marked
beat becomes beat 0 of the next step.

The framing error sets OVERFLOW[4]. The core sends its status to the APB side
on every framing error as well as at the end of every step, so the flag
reaches OVERFLOW within 1 us of the event whether or not a step completes.
STEPS and CYCLES are not changed by a status that a framing error alone
sends. Each framing error is sent once, so after you clear OVERFLOW[4] only
a new framing error sets it again.

A neighbour that has no marker ties ``spec_first`` low and leaves FRAMING at
its reset value.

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
0x010   OVERFLOW   RW1C   0x00000000   [0] ik stage, [1] column pass, [2] row pass, [3] depth pass,
                                       [4] framing error (release 1.2),
                                       [5] step over budget (release 1.4)
0x014   CYCLES     RO     0x00000000   [11:0] step_cycles of the last completed step, saturating at 4095
0x020   FRAMING    RW     0x00000000   [0] framing check enable (release 1.2)
======= ========== ====== ============ =====================================================================

Addresses 0x018 and 0x01C are not mapped, like every address above 0x020.

A transfer is decided in its setup cycle. A read returns the register as it
was at the end of the setup cycle, and a write takes effect at that edge. An
error response carries zero read data. Reserved bits read 0 and ignore writes.

Configuration and status
------------------------

SCALE and FRAMING are copied into the core together by a request and
acknowledge handshake between the two clocks. A write to either starts a
transfer when none is running, and STATUS[0] stays high until the core has
acknowledged the value. STATUS[0] is also high from the release of
``preset_n``, and from the ``pclk`` cycle after STATUS[1] rises, until that
transfer is acknowledged. A transfer that a core reset cuts off ends with
STATUS[0] at 0, and the registers are sent again once the core is alive. The
core keeps the received value in a shadow register and copies it into the
lanes and the ik stage at every step start. A SCALE write therefore takes effect at the
first step that starts after STATUS[0] has returned to 0, and a step that is
already running keeps its shifts. FRAMING[0] is used from the cycle in which
it arrives in the core, also in the middle of a step, so the first beat after
a core reset is already checked. When no transfer is running, the value is
in the core about 3 ns after the write ends, and STATUS[0] falls four ``pclk``
cycles after the end of the setup cycle. A read whose setup cycle ends at that
fourth edge still returns 1. After either reset ends, STATUS[1] reads 1 again
within six ``pclk`` cycles.

After every step the core returns a status with the step count, the
``step_cycles`` of that step and its overflow flags. STEPS and CYCLES show the
last status received. OVERFLOW is sticky. Each status sets the flags that it
carries, and a write of 1 clears a bit.

Step over budget
----------------

OVERFLOW[5] tells you that a step has run over the bound of 3,200 cycles,
even if you read CYCLES less often than once a step. It is set by the status
of every completed step whose ``step_cycles`` is greater than 3,200. The
count is the one that CYCLES shows, so a step of exactly 3,200 cycles leaves
the bit clear and a step of 3,201 cycles sets it. A step of 4,095 cycles or
more shows the saturated count of 4,095 and sets it as well. With
``spec_valid`` and ``field_ready`` held high no step sets it.

Only the status of a completed step can set the bit. The core also sends a
status of zeros after a core reset, its latest status again after an APB
reset, and a status of its own with every framing error. These carry no new
step, so they never set OVERFLOW[5], even where CYCLES reads more than 3,200.
A step that the framing check abandons is not completed and sets nothing. The
step that restarts from its marked beat is judged by its own count, which
includes the drain.

The flag travels in the same transfer as the step count and cycles of its
step. OVERFLOW[5] is therefore set in the same ``pclk`` cycle in which STEPS
and CYCLES take that step's status, or the status of a later step where
several statuses meet one transfer. While both domains are out of reset it
reaches OVERFLOW within 1 us of the step's last field beat.

Where requests meet
-------------------

============================================== ============================================================
case                                           outcome
============================================== ============================================================
SCALE write during a step                      The running step keeps its shifts. The value is used from
                                               the first step that starts after it reached the core.
SCALE write while a transfer is running        The running transfer ends with the older value, then the
                                               newest value is sent. Values written in between may never
                                               reach the core.
Several statuses while one is being returned   STEPS and CYCLES take the latest. The flags of every step
                                               are collected and reach OVERFLOW with the next transfer.
OVERFLOW clear and a new flag in one cycle     The new flag stays set.
``field_ready`` low during readout             ``field_valid`` and the beat are held. Readout pauses when
                                               the FIFO credits run out, and no beat is lost.
``spec_valid`` low during input                The step waits. The schedule resumes with the next beat.
Spectrum beat before the last field beat       ``spec_ready`` stays low until the last field beat of the
                                               previous step has been accepted.
``spec_valid`` low after beat 511              Window 8 and the readout wait until all 576 beats have been
                                               accepted, however long the pause.
FRAMING write during a step                    The check is on or off from the cycle in which the value
                                               reaches the core. A beat accepted before then is judged by
                                               the old value.
Marked beat stalled by ``spec_ready``          The beat is taken as marked in the cycle in which it is
                                               accepted.
Marked beat during the drain                   Not accepted until the drain has ended and the held beat
                                               has been written.
FRAMING turned off during a drain              The drain ends as it began, and the held beat becomes beat 0
                                               of the new step.
Framing error and a step's status together     Every flag reaches OVERFLOW, with the next transfer at the
                                               latest.
OVERFLOW[4] clear and a new framing error      The new flag stays set.
OVERFLOW[5] clear and an over-budget status    The new flag stays set.
Several step statuses before one transfer      OVERFLOW[5] is set if any of those steps ran over 3,200
                                               cycles, although CYCLES shows only the latest count. A step
                                               within the budget never clears the bit. This is the case
                                               when the APB side is held in reset over two steps.
Framing error after OVERFLOW[5] is cleared     Only OVERFLOW[4] is set. The status of the framing error
                                               repeats the count of the last completed step and never sets
                                               OVERFLOW[5].
APB reset with an over-budget flag on its way  If the APB side had not taken the status when its
                                               synchronized reset asserted, the core keeps the flag and
                                               sends it with its latest status after the release, and
                                               OVERFLOW[5] is set when that status arrives. A flag that had
                                               reached OVERFLOW is lost with the reset.
Core reset with an over-budget flag on its way A flag that no transfer has carried to the APB side is lost,
                                               like every flag. A flag held in the core while the APB side
                                               is in reset is lost in this way when the core is reset
                                               before the APB side is released. The status of zeros that
                                               follows never sets the bit, and a bit already in OVERFLOW
                                               is kept.
============================================== ============================================================

Resets
------

``rst_n`` resets the core domain and ``preset_n`` the APB domain. Each is
taken into its own clock domain by a two-flop synchronizer, for assertion as
well as release. ``spec_ready`` and ``field_valid`` are low within three
``clk`` edges after ``rst_n`` falls, and ``apb_ready`` within three ``pclk``
edges after ``preset_n`` falls. In the edges before that the logic is still
running, so a transfer can still complete there, and it is then lost with the
rest of the step. From the third edge on, none of these outputs rises until
the synchronized reset has been released, so no port accepts a transfer while
the logic behind it is in reset. The synchronized reset is released two or
three edges after the raw reset rises.

Each reset must be held low for at least 50 ns with both clocks running. The
core reset sets the bound. Before the core leaves reset, the APB side must see
the core's alive flag fall, so that it sends the configuration again, and it
must finish its half of any status transfer that the reset cut short, or it
can take the old status in place of the new one. Both take up to three ``clk``
cycles and three ``pclk`` cycles from the fall of ``rst_n``, and one more
``pclk`` cycle if a synchronizer resolves late, about 43 ns.

When you release both resets after power-up, the APB side sends the SCALE
reset value to the core, and the core returns a status of zeros. The status
of zeros after a core reset, and the status that the core sends again after
an APB reset, reach STEPS and CYCLES within 1 us of the later release.
``spec_ready`` rises once the configuration has arrived.

A reset of one domain alone returns that side of both handshakes to idle.
The other side sees its alive flag fall, abandons any transfer it had started
and waits.

=========================== ================================================ ================================================
                            core reset alone (``rst_n``)                     APB reset alone (``preset_n``)
=========================== ================================================ ================================================
step in progress            abandoned                                        continues with its shifts
streams                     ``spec_ready`` stays low until the configuration  not affected
                            has arrived again, ``field_valid`` low
registers                   keep their values, STATUS[1] reads 0 while the   return to their reset values
                            core is in reset
after release               SCALE is sent again. STEPS and CYCLES read 0     SCALE (now 0x00002AA8) is sent to the core, and
                            once the core's status of zeros has arrived.     later steps use it. The core returns its latest
                            OVERFLOW keeps its bits.                         status, so STEPS and CYCLES show the last step.
lost                        flags of a step whose status was still on its    flags that had reached OVERFLOW. A status that
                            way                                              was on its way is sent again with its flags.
=========================== ================================================ ================================================

After a core reset the engine expects beat 0 of a new step and sends field
beat 0 of its next step, with ``field_first`` high. A held or draining beat
is lost with the reset. With the framing check on, a spectrum neighbour that
keeps its position through the reset is resynchronized by the check: its
unmarked beats are dropped, with the framing error raised, until its next
marked beat starts a step. With the check off, both neighbours must restart
their streams at beat 0 before ``spec_ready`` rises, as in release 1.1. An
APB reset alone turns the check off, because FRAMING returns to 0.

A transfer that meets a reset edge ends as follows.

======================================================== =====================================================================
case                                                     outcome
======================================================== =====================================================================
spectrum beat in the cycle the core reset asserts        not accepted, because ``spec_ready`` falls with the synchronized
                                                         reset. A beat taken in the edges before it is lost with the step.
field beat in the cycle the core reset asserts           not offered, because ``field_valid`` falls with the synchronized
                                                         reset. The rest of the step is lost.
APB setup or access cycle in which the APB reset asserts ``apb_ready`` stays low and the registers are reset at the next edge,
                                                         which undoes a write of that transfer. If the master holds the
                                                         transfer through the reset, it ends after the synchronized
                                                         release, at most four ``pclk`` cycles after ``preset_n`` rises,
                                                         and is performed then.
APB setup in the first cycle after release               takes wait states until the synchronized release, at most two,
                                                         and then ends normally
spectrum beat right after the core reset ends            not accepted until the configuration has arrived
======================================================== =====================================================================

Test mode and scan
------------------

The engine has 16 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold every ``clk`` flop, lanes included, and
shift on ``clk``. Chain 15 holds only ``pclk`` flops, those of the APB side
and the spare flops beside it, and shifts on ``pclk``, because no lockup latch
joins the two clock domains.
Both clocks run at 10 ns in shift. Every scan flop drives only its inverted
output, so a chain of odd length returns its input inverted. The chain lengths
are given in the document Catawba-PME integration, section Scan.

=========================== ============= ============== ===============================================
mode                        ``test_mode`` ``scan_en``    behaviour
=========================== ============= ============== ===============================================
functional                  0             0              every ``scan_out`` is low
shift                       1             1              chains shift on their own clock
capture, in shift mode      1             0              flops take their functional input, and
                                                         ``scan_out`` is low
=========================== ============= ============== ===============================================

``test_mode`` high holds both synchronized resets inactive, so that neither a
shift nor a capture can reset the design. ``scan_en`` selects the shift path
of every scan flop, turns on every clock gate and opens the gate of every
``scan_out``. In shift mode ``scan_en`` is free to change between shift and
capture, and it settles within the 10 ns shift period at every flop, clock
gate and ``scan_out`` gate. The rise of ``scan_en`` at the start of a load
reaches ``scan_out`` through its gate, so the tester must raise ``scan_en`` at
least one shift period (10 ns) before the first ``scan_out`` strobe.

The scan ports have 5 ns outside the engine each way in shift, counted from
the mean arrival of the chain's own clock, ``pclk`` for chain 15 and ``clk``
for the others. ``scan_en`` has the same 5 ns from either clock.

The state after a shift or capture is arbitrary, so you must apply both resets
after you leave test mode and before you start a step.

Changes from release 1.1
------------------------

Release 1.2 is the first functional change of the engine, built as an ECO
on the routed top of release 1.1. The lanes and their timing are unchanged.

- New ports ``spec_first`` and ``field_first``, and the framing check with
  its register FRAMING and the flag OVERFLOW[4].
- Window 8 waits until all 576 beats of a step have been accepted. In
  releases 1.0 and 1.1 it waited only for beat 511, so with ``spec_valid``
  low for about 1,000 cycles after beat 511 the readout started with input
  still open, and with about 2,000 cycles the step ended early and beats 512
  to 575 were taken as beats 0 to 63 of the next step. Every later step was
  then 64 beats off.
- Chain 15 holds three more ``pclk`` flops. The chain lengths are given in
  the document Catawba-PME integration, section Scan.

With FRAMING at its reset value and ``spec_first`` low, the engine behaves
as release 1.1 apart from the wait for the last input plane, and
``step_cycles`` of a step with ``spec_valid`` and ``field_ready`` held high
is unchanged.

Changes in release 1.4
----------------------

Release 1.4 adds spare cells to the layout and uses a few of them for
OVERFLOW[5], the step over budget flag. The flag is added by rewiring spare
cells in metal alone, so the ports are those of release 1.2 and every other
register behaves as before. The spare flops are scan flops on the chains of
their clock, which makes the chains longer. The chain lengths are given in
the document Catawba-PME integration, section Scan.

Release 1.4 also mends two faults at every level:

- Window 8 of the base top ``catawba_pme`` waits until all 576 beats of a
  step have been accepted, as the ECO tops do.
- A status or configuration transfer is launched only in a cycle in which
  its request can rise. An APB reset that meets the launch of a status
  keeps its flags, which the status sent after the release carries, and
  STATUS[0] never falls without a transfer.

With both streams held high a step takes 2,334 cycles, as before, and never
sets OVERFLOW[5]. A step that ran over 3,200 cycles in release 1.3 left
OVERFLOW unchanged and now sets bit 5. This is the case, for example, when
``spec_valid`` pauses for 2,000 cycles after beat 511, which gives a step of
about 4,000 cycles.

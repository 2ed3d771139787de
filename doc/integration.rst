Catawba-PME integration
=======================

Catawba-PME is a strip of about 770 x 155 um, long axis east-west. You place it
between the force interpolation block to the north and the forward transform
and influence stage to the south. The spectrum enters through the south edge
and the fields leave through the north edge, both in the central third, so the
two stream neighbours connect straight across. The document Catawba-PME
interface gives the behaviour at the ports and the register map.

Pins
----

======================================================== ======= ==============
pins                                                     edge    position
======================================================== ======= ==============
``spec_valid``, ``spec_ready``, ``spec_data``            south   central third
``field_valid``, ``field_ready``, ``field_data``         north   central third
``clk``                                                  south   centre
``rst_n``                                                south   beside ``clk``
``apb_*``, ``pclk``, ``preset_n``                        west
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``    west
======================================================== ======= ==============

With a die of 770 um the central third runs from about 257 um to 513 um, which
holds the 130 spectrum pins and the 258 field pins.

Reserved M7 tracks
------------------

Every fourth track of the die's M7 grid is kept free for chip nets that cross
the engine between its northern and southern neighbours. M7 is vertical with a
pitch of 0.064 um and its first track 0.016 um from the west edge of the die,
so the reserved tracks are at x = 0.016 + 0.256 k um for every k, over the full
height of the die. The engine draws nothing on them, power included. You can
route chip nets on these tracks without checking the engine's layout. The
engine uses the other three tracks of each group for its own signals and for
M7 power lines of minimum width.

M8 and M9 carry the engine's power mesh, so chip nets cross the engine only on
the reserved M7 tracks.

Power
-----

The power analysis assumes a bump array with one VDD bump and one VSS bump
every 40 um in both directions, each taken as a set of source points on the M9
straps under its pad. The chip's bump plan must be at least this dense over
the engine. The static drop limit of 2% per rail is shared out as 0.8% inside a
lane and 1.2% in the top level.

Clocks and resets
-----------------

======== ============================================ =========================================================
signal   requirement                                  note
======== ============================================ =========================================================
clk      0.952 ns in functional mode, 10 ns in shift  Enters at the south edge centre. The engine balances its
                                                      own tree to 100 ps of skew.
pclk     10 ns                                        Asynchronous to ``clk``. No phase relation is needed.
rst_n    asynchronous, low for at least 50 ns         Both clocks must run during the reset. Share it with
                                                      both stream neighbours.
preset_n asynchronous, low for at least 50 ns         Both clocks must run during the reset. Normally the reset
                                                      of the APB master.
======== ============================================ =========================================================

Both stream neighbours must take the same core reset as the engine. The
streams carry no start marker, so after a core reset all three must restart
at beat 0 of a step. A neighbour on its own reset would misframe every
later step.

The port budgets below are the time outside the engine, each way, counted from
the mean clock arrival at the engine's registers.

=============== ============== ========
interface       clock          outside
=============== ============== ========
spectrum        ``clk``        380 ps
field           ``clk``        430 ps
APB             ``pclk``       5 ns
scan, in shift  both, 10 ns    5 ns
=============== ============== ========

Scan
----

The engine has 16 scan chains of nearly equal length on ``scan_in[15:0]`` and
``scan_out[15:0]``. For a shift you hold ``test_mode`` and ``scan_en`` high
and run both clocks at 10 ns. ``test_mode`` keeps both synchronized resets
inactive, and ``scan_en`` also turns on every clock gate. In functional
operation both must be low. After a shift you must apply both resets before
you start a step.

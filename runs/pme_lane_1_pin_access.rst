Lane run 1: SRAM pins off their tracks
======================================

The first run of the lane through the router used the floorplan as handed over, with the
stock clock tree and one corner. It stopped at global routing, before any wire was drawn,
because pin access found no access point on 1,221 macro pins::

   [ERROR DRT-0073] No access point for u_transpose.g_bank\[1\].u_regfile.u_macro/wmask_in[0] (fakeregfile_128x64).

Every pin of all five macros was affected. The SRAM pins are horizontal M4 bars, and the M4
tracks start at y = 0.012 um with a 0.048 um pitch. The lane core starts 1.08 um up, and the
floorplan placed the macros exactly at the core edge, so every pin centre lay 0.024 um, half a
pitch, between two tracks.

The floorplan script now measures the offset of a macro's first horizontal pin from its
track and moves the macro by the remainder toward the inside of the core. The field macros
moved up to y = 1.104 um and the transpose macros down to y = 94.896 um. Both stay within the
floorplan check's 0.27 um of the core edge. The top's macros and lanes already sit on whole
multiples of 1.728 um, so the shift is zero there.

============================== ============ ==========
figure                         before       after
============================== ============ ==========
macro pins without access      1,221        0
global route                   stopped      completed
field macro y (um)             1.080        1.104
transpose macro y (um)         94.920       94.896
============================== ============ ==========

No timing was judged in this run, since it ended before routing.

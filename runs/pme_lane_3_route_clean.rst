Lane run 3: overflow and detailed-route violations
==================================================

With the clock fixed, global routing still ended with a few M6 edges over capacity, all at the
east and west edges of field macro 2, where rows of wires cross the macro on M6 between the
power straps. With the M6 reserve lowered from the platform's 0.25 to 0.15 the overflow fell
to four tracks, and detailed routing was run to see where it would end::

   M6              369851         92339           24.97%             1 /  0 /  4

The detailed router left 471 violations after its last pass. All of them lay on M4 at
x = 36.07 um, along the pins of transpose bank 0 (254 metal spacing, 106 end-of-line spacing,
61 end-of-line keep-out, 50 corner spacing), each between a pin's via and the end of the
macro's own VDD or VSS bar. Bank 1 was clean. Bank 0 stood at x = 27.756 um and bank 1 at
54.432 um, which differ in their phase to the M5 tracks (0.048 um), so the vias onto the pins
of bank 0 landed near the ends of its supply bars.

The transpose macros are now placed on a 0.432 um grid, the common period of the sites and the
M5 tracks, which puts bank 0 at x = 27.648 um with the same phase as bank 1. The M6 reserve is
0.05 in the global-route hook.

============================== ============ ============
figure                         before       after
============================== ============ ============
global-route overflow          4            0
detailed-route violations      471          0
worst setup slack (ps)         48.6         50.4
worst hold slack (ps)          8.5          7.4
cells and macros (um2)         9,509        9,517
============================== ============ ============

Slack figures are the flow's final report, read with one set of parasitics.

Top run 6: whole sign-off of the hand-off build
===============================================

The hand-off build of the top was judged once by the whole sign-off run, on the routed lane's
views and with the bump feed points written from the routed DEF. It ran for 35 minutes with
eight jobs. The verdict::

    SIGNOFF FAIL catawba_pme (not signed off): 25 passed; failed: equiv, rtl, structure;
    open: levels, record

Timing, layout, power, the drop, DRC and LVS all pass. The failures are in the comparison of
the netlist with the RTL and in its structure, not in the layout:

* ``equiv`` and ``rtl``: the 32 scan inputs of the four lanes differ from the synthesized
  netlist and the RTL, because the chains are stitched through the lanes after placement.
  ``[[inserted]]`` names only ports, so these rewired macro inputs are not excused. The 234
  undecided registers of ``rtl`` (``u_ik.product_im``) are reported with these differences.
* ``structure``: 18 APB write-data inputs (``apb_wdata[14]`` up) are read by no register and
  have no ``[[allow]]`` entry.
* ``levels`` is open because no run of the lane has judged the lane GDS that the top merges.
* ``record`` is open because ``runs/signoff.csv`` has no whole run yet.

===================================== ==============
figure                                value
===================================== ==============
setup slack, worst mode and corner    +86.5 ps
hold slack, worst mode and corner     +7.1 ps
clock skew of the top's registers     30.1 ps
port skew                             20.0 ps
static drop (VSS, the worse rail)     0.64% (4.5 mV)
router violations                     0
DRC markers outside the stock rules   0 (247 of 1232 windows)
placed cells, utilization             37,458, 78.6%
===================================== ==============

Flat timing with the lane netlist and both levels' parasitics gives +45.3 ps of setup and
64.7 ps of skew at SS and 51.8 ps at FF, within the 100 ps limit. Its hold misses at FF by
0.9 ps in functional and 4.1 ps in shift mode on seven input paths, because its mean clock
arrival takes in the lane registers. The yield rules pass on the routed DEF (no clock net
below M5 beyond the pin allowance, no padding site taken, no shape on a reserved M7 track),
and so do the floorplan check (30 of 30) and the scan shift through all 16 chains (longest
2,335 flops).

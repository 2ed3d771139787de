Crosstalk run 2: repair trials on the routed levels
===================================================

Before any flow changes, this run asks how much a repair under the
window-aware model (reading (b)) would need at each level. Each trial loads a
routed database of release 1.2, reads sign-off's parasitics of the corner,
sets the model at coupling 2, runs the router's routed-timing repair (which
routes and extracts again with its own rules), reports, and takes everything
back (``tools/xtalk/repair_trial.tcl``). Nothing was written to any database,
and the figures are the router's own, on its own extraction, not sign-off's.

Results
-------

======================== ========== =============== ================ ===============================
trial                    corner     before          after            changes
======================== ========== =============== ================ ===============================
base top, setup          SS         -172.1 ps       +3.6 ps          68 cells added, 404 resized,
                                                                     35 pin swaps, two rounds
base top, hold           FF         -2.4 ps         +6.1 ps          233 hold buffers
lane, hold               FF         -4.2 ps         +4.5 ps          64 hold buffers
ECO top, setup           SS         -312.0 ps       -186.6 ps        11 hold buffers, 42 resized,
                                                                     three rounds, then stopped
======================== ========== =============== ================ ===============================

The first try at the base top's setup ran the repair without its option for
gains of any size and with the extractor's default, which grounds most
couplings: it stopped at once because the miss was too large for new wires to
pay (``RCX-0970``) and changed nothing. A plain setup repair on the sign-off
parasitics changed nothing either. With both options the repair closed the
base top in two rounds.

Sessions on a database read the top 15 ps worse than the netlist and SPEF
runs of the first record (-172.1 against -156.7 ps), and the ECO top 55 ps
worse (-312.0 against -257.1 ps). The database keeps the router's own net
settings, such as the layer ranges of the outer lanes' nets, which the
netlist runs do not have; the difference was not analysed further.

What it decides
---------------

The base top and the lane can be mended by a scripted repair stage on their
routed databases: a few hundred cells and resizes, within the engine's margin
of 3,541 cells under its 120,000 limit. The ECO top cannot be mended on its
own routed database. Its failing paths run through the step-end cone that ECO 1
added and through base paths whose neighbours ECO 1 rerouted, and three
rounds left it 187 ps short. The order that follows is a crosstalk stage on the lane and the base top,
then ECO 1 applied again by its own stage on the new base top, with its
repair under the model and a new ``[frozen]`` table from that base.

Not done
--------

None of the trials was routed clean and read back by sign-off. The lane's and
the base top's hold trials repaired one corner each, so their effect on the
other corner is unknown. The ECO's hold at FF was not tried.

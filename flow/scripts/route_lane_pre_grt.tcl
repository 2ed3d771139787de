# Lane global route preparation

source [file join [file dirname [info script]] padding.tcl]

# Give global routing all of M6
# Over the field macros M6 is the only horizontal layer, and it has no cell pins below it to
# reach, which the platform's reserve stands for. With 5% kept, one or two edges at the macros'
# pin faces stayed one track over after repair. M2 to M5 keep the platform's reserve.
set_global_routing_layer_adjustment M6 0.0

# Keep the clock tree above M4
# Every clock net from the root to the last buffer level must run on M5 and M6. Leaf nets stay free.
source [file join [file dirname [info script]] clock_tree_nets.tcl]

# Offer the delay cells to hold repair
# The repair after global routing mends setup and hold in one call, and its slew repair has
# little left to do by then, so the kit's delay cells are freed for the rest of the stage.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

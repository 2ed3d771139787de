# After the first global placement

# Add the spare clusters, then stitch the chains, which take the spare flops too
source [file dirname [info script]]/spare_cells.tcl
source [file dirname [info script]]/scan_stitch.tcl

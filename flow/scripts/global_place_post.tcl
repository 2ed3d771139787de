# After the second global placement

# Move the spare clusters to the registers' new places, then the output buffers to their pins
source [file dirname [info script]]/spare_cells.tcl
source [file dirname [info script]]/port_buffers.tcl

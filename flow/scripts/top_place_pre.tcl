# Top placement preparation

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] outer_lane_nets.tcl]

# Nets of the outer lanes

# Find the lanes that another lane separates from the centre
# Their buses, commands and scan nets run along a channel past the inner lane, several hundred
# microns, so they are held to the upper layers, whose resistance is a half to a third of M2 and M3.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "pme_lane"} {
    lappend lanes $inst
  }
}
set outer_lanes {}
foreach lane $lanes {
  set box [$lane getBBox]
  set lane_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach other $lanes {
    set other_box [$other getBBox]
    set other_x [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
    if {($other_x - $centre_x) * ($lane_x - $centre_x) > 0 && abs($other_x - $centre_x) < abs($lane_x - $centre_x)} {
      lappend outer_lanes $lane
      break
    }
  }
}
if {[llength $outer_lanes] == 0} {
  error "outer_lane_nets: no lane lies behind another"
}

# Collect their signal nets
set ::outer_lane_nets {}
foreach lane $outer_lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend ::outer_lane_nets [$net getName]
    }
  }
}
puts "outer_lane_nets: [llength $::outer_lane_nets] nets of [join [lmap lane $outer_lanes {$lane getName}] {, }]"
source $::env(LONG_NET_LAYERS_TCL)

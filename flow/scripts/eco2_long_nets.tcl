# Long rewired nets of ECO 2

# Find the touched nets whose pins lie far apart
# A spare can read a signal whose driver sits at the other end of the top, and a wire of some
# hundred microns on the lower layers then gives a slew of over 1 ns. Each touched net whose pins
# span more than ECO2_LONG_NET_UM (100 um) in half perimeter is held to the upper layers, whose
# resistance is several times lower.
set long_net_dbu [expr {round([expr {[info exists ::env(ECO2_LONG_NET_UM)] ? $::env(ECO2_LONG_NET_UM) : 100}] \
  * [[ord::get_db_block] getDbUnitsPerMicron])}]
set ::eco2_long_nets {}
set long_net_names {}
set touched_file [open $::env(ECO2_DIR)/touched_nets.txt]
while {[gets $touched_file line] >= 0} {
  if {[llength $line] > 0} {
    lappend long_net_names [lindex $line 0]
  }
}
close $touched_file

# Take in the nets of the repair's spares once it has run
if {[file exists $::env(ECO2_DIR)/repair_spares.txt]} {
  set repair_file [open $::env(ECO2_DIR)/repair_spares.txt]
  while {[gets $repair_file line] >= 0} {
    if {[llength $line] == 4} {
      lappend long_net_names [lindex $line 2] [lindex $line 3]
    }
  }
  close $repair_file
}

foreach name [lsort -unique $long_net_names] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco2_long_nets: rewired net $name is not in the layout"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $long_net_dbu} {
    lappend ::eco2_long_nets [$net getName]
  }
}
if {![info exists ::env(ECO2_LONG_NETS_TCL)]} {
  error "eco2_long_nets: ECO2_LONG_NETS_TCL names no script for the per-net layer rule"
}
source $::env(ECO2_LONG_NETS_TCL)

# ECO 1 cone edits and placement

read_db $::env(ECO1_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set eco_dir $::env(ECO1_DIR)

# Keep the fill for the end
# The fill is taken out so that the new cells find room, and every filler that no new cell
# covers is put back under its own name after routing, so the frozen layout keeps it.
set fill_out [open $eco_dir/fillers.txt w]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    puts $fill_out "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    incr fill_count
  }
}
close $fill_out
remove_fillers
puts "eco1_edit: $fill_count fillers recorded and removed"

# Apply the cone edits
source $eco_dir/edits.tcl
set added {}
set in [open $eco_dir/added_cells.txt]
while {[gets $in line] >= 0} {
  lappend added [lindex [split $line " "] 0]
}
close $in

# Place the new pins beside their neighbours
# A new pin takes the layer, size and edge of its neighbour, on the nearest free spot at the
# neighbour's own spacing to the next pin of that edge, inside the central third.
set die [$block getDieArea]
set third [expr {[$die dx] / 3}]
set low [expr {[$die xMin] + $third + 4 * $dbu}]
set high [expr {[$die xMin] + 2 * $third - 4 * $dbu}]
set in [open $eco_dir/new_ports.txt]
while {[gets $in line] >= 0} {
  lassign [split $line " "] port_name direction neighbour_name
  set neighbour [lindex [[$block findBTerm $neighbour_name] getBPins] 0]
  set box [lindex [$neighbour getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]

  # Find the pins of the same edge and layer
  set others {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach other [$bpin getBoxes] {
        if {[$other getTechLayer] eq $layer && [$other yMin] == [$box yMin] && [$other yMax] == [$box yMax]} {
          lappend others [expr {([$other xMin] + [$other xMax]) / 2}]
        }
      }
    }
  }
  set pitch 0
  foreach x $others {
    set distance [expr {abs($x - $centre)}]
    if {$distance > 0 && ($pitch == 0 || $distance < $pitch)} {
      set pitch $distance
    }
  }
  if {$pitch == 0} {
    error "eco1_edit: no pin beside $neighbour_name to take the spacing from"
  }

  # Step out from the neighbour, alternating sides, to the first free spot
  set spot ""
  for {set step 1} {$step < 200 && $spot eq ""} {incr step} {
    foreach side {1 -1} {
      set x [expr {$centre + $side * $step * $pitch}]
      if {$x - $width / 2 < $low || $x + $width / 2 > $high} {
        continue
      }
      set free 1
      foreach other $others {
        if {abs($other - $x) < $pitch} {
          set free 0
          break
        }
      }
      if {$free} {
        set spot $x
        break
      }
    }
  }
  if {$spot eq ""} {
    error "eco1_edit: no free spot for $port_name beside $neighbour_name"
  }
  set bterm [$block findBTerm $port_name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$spot - $width / 2}] [$box yMin] [expr {$spot + $width / 2}] [$box yMax]
  $bpin setPlacementStatus PLACED
  puts [format "eco1_edit: %s on %s at x %.3f um, %.3f um from %s" $port_name [$layer getName] \
    [expr {double($spot) / $dbu}] [expr {double($spot - $centre) / $dbu}] $neighbour_name]

  # Put the port's buffer on its pin, inside the core
  set buffer [$block findInst eco1_port_$port_name]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {max([$core xMin], min($spot - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {[$box yMin] == [$die yMin] ? [$core yMin] : [$core yMax] - [$master getHeight]}]
  $buffer setLocation $x $y
}
close $in

# Legalize the new cells with every other cell locked
# The padding rule binds the new cells too, and locked cells keep their own padding sites free.
source [file join [file dirname [info script]] padding.tcl]
set new_cells [dict create]
foreach name $added {
  dict set new_cells $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    continue
  }
  lappend locked [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Connect the supplies of the new cells
global_connect
write_db $eco_dir/eco1_1_edit.odb
puts "eco1_edit: [llength $added] new cells placed, [llength $locked] cells locked in place"

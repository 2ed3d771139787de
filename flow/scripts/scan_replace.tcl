# Scan flop replacement
#
# Sourced after the floorplan. Every DFFHQNx1..x3 becomes the SDFHx1..x3 of
# the same threshold voltage, with the same name and connections. SE goes to
# scan_en and SI is left open until the chains are stitched after global
# placement. Both cells output QN, so the logic keeps its polarity.

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_enable_net [$scan_block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_term [$scan_block findBTerm scan_en]
  if {$scan_enable_term eq "NULL"} {
    error "scan_replace: no scan_en port"
  }
  set scan_enable_net [$scan_enable_term getNet]
}

set scan_replaced 0
set scan_kept 0
foreach inst [$scan_block getInsts] {
  set old_master [$inst getMaster]
  set old_name [$old_master getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $old_name -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $old_name] && ![regexp {^SDFH} $old_name]} {
      incr scan_kept
      puts "scan_replace: no scan twin for [$inst getName] ($old_name)"
    }
    continue
  }
  set new_master [$scan_db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$new_master eq "NULL"} {
    error "scan_replace: no master SDFHx${drive}_ASAP7_75t_${flavour}"
  }

  # Record the connections and the place
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]
  set module [$inst getModule]

  # Replace the instance under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $new_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$module ne "NULL" && $module ne [$scan_block getTopModule]} {
    $module addInst $scan_inst
  }
  incr scan_replaced
}

puts "scan_replace: $scan_replaced flops replaced, $scan_kept without a scan twin"
if {$scan_kept > 0} {
  error "scan_replace: $scan_kept flops have no scan twin"
}

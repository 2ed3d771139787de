# Netlist listing for the ECO cone comparison

set out_file $::env(ECO1_LIST)
if {[info exists ::env(ECO1_DB)]} {
  read_db $::env(ECO1_DB)
} else {
  foreach lef $::env(ECO1_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(ECO1_VERILOG)
  link_design catawba_pme
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "eco1_netlist: no block read"
}

# Write ports, then each instance with its pins
# Lines: P port direction net, I instance master x y status, N pin direction net.
set out [open $out_file w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "P [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK} && ![string match CORE_* [$master getType]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out "I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "N [$mterm getName] [$mterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  incr count
}
close $out
puts "eco1_netlist: [llength [$block getBTerms]] ports and $count instances written to $out_file"

# ECO 2 spare rewiring

read_db $::env(ECO2_BASE_DB)
set block [ord::get_db_block]
set eco_dir $::env(ECO2_DIR)

# Record every cell as it stands
proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set before [cell_table $block]

# Rewire the spares
source $eco_dir/rewire.tcl

# Stop on any cell added, removed, moved or resized
# The change is metal-only, so the cell table must come out exactly as it went in.
set after [cell_table $block]
set differences 0
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    puts "eco2_rewire: $name removed"
    incr differences
  } elseif {[dict get $after $name] ne $entry} {
    puts "eco2_rewire: $name changed from $entry to [dict get $after $name]"
    incr differences
  }
}
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    puts "eco2_rewire: $name added"
    incr differences
  }
}
if {$differences > 0} {
  error "eco2_rewire: $differences cells differ from the start"
}
puts "eco2_rewire: [dict size $after] cells, none added, removed, moved or resized"

write_db $eco_dir/eco2_1_rewire.odb

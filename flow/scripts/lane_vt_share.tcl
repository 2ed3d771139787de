# Lane threshold share

# Count cells by threshold
# Taps, fill, decap and macros are left out, as in the cell count of the placement figures.
set counts [dict create LVT 0 SLVT 0 RVT 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    default { error "lane_vt_share: no threshold in the name of [$master getName]" }
  }
}

# Hold SLVT to its share of the cells
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts [format "lane_vt_share: %d cells, LVT %d, SLVT %d (%.1f%%), RVT %d, limit %s%% SLVT" $cells \
  [dict get $counts LVT] [dict get $counts SLVT] $share [dict get $counts RVT] $::env(SLVT_LIMIT_PCT)]
if {$share > $::env(SLVT_LIMIT_PCT)} {
  error "lane_vt_share: SLVT share over the limit"
}

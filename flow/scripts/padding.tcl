# Cell padding

# Pad every cell with five or more signal pins by one site on each side
# The rule binds from the first placement on, and the padding lives only in the session, so each
# placing step sources this file again. Fill and decap cells have no signal pins and may stand
# in the padded sites.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}
if {[llength $padded_masters] == 0} {
  error "padding: no master has five or more signal pins"
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: one site each side on [llength $padded_masters] masters"

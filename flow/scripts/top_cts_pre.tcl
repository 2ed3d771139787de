# Top clock tree preparation

source [file join [file dirname [info script]] padding.tcl]

# Estimate clock wires on M5
# The tree above the leaves is routed on M5 to M7, whose resistance is far below the
# platform's default estimate.
set_wire_rc -clock -layer M5

# Take the store clock pins off the clock net
# The tree builder would put the store macros on the lanes' macro tree and clock them far
# ahead of the registers that feed them. They are joined to the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::top_sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] || [$master getName] ne "fakeram_256x128"} {
    continue
  }
  lappend ::top_sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
if {[llength $::top_sram_clock_pins] != 3} {
  error "top_cts_pre: expected 3 store clock pins on [$clock_net getName], found [llength $::top_sram_clock_pins]"
}
puts "top_cts_pre: [llength $::top_sram_clock_pins] store clock pins taken off [$clock_net getName]"

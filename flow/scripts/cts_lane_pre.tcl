# Lane clock tree preparation

source [file join [file dirname [info script]] padding.tcl]

# Estimate clock wires on M5
# The tree's nets above the leaves are routed on M5 and M6, whose resistance is far below the
# platform's default estimate.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# Left on the net, the macros can be put on a tree of their own that clocks them ahead of the
# registers that feed them. They are joined to the register tree after it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::lane_sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend ::lane_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
if {[llength $::lane_sram_clock_pins] == 0} {
  error "cts_lane_pre: no SRAM clock pin on [$clock_net getName]"
}
puts "cts_lane_pre: [llength $::lane_sram_clock_pins] SRAM clock pins taken off [$clock_net getName]"

# Output buffers at their pins

# The flow puts a buffer in front of every output port, and global placement leaves it next to
# the logic that drives it, up to 140 um from the pin in the lane. The wire from that buffer to
# the pin then lies outside what a level's timing view can describe: the view gives the buffer's
# delay into the load at the pin and leaves out the wire before it, which made the lane's
# clock-to-output arcs up to 80 ps optimistic. Each output buffer is therefore moved to its pin
# here, before repair and legalization, so that the long wire lies inside the level, where repair
# buffers it and the view times it, and the buffer drives the pin directly.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set strengthened 0
set skipped {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }

  # The port buffer is the net's only driver and the port its only load
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || $loads != 0} {
    lappend skipped [$bterm getName]
    continue
  }
  set buffer [lindex $drivers 0]
  set master [$buffer getMaster]
  if {![regexp {^BUF} [$master getName]] || [$buffer isFixed]} {
    lappend skipped [$bterm getName]
    continue
  }

  # Put the buffer on the pin, inside the core
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved

  # Strengthen a weak driver of a long wire to the buffer
  # Release 1.1's placement keeps no trial repairs, and an INVx1 was left driving up to 140 um of
  # wire to the buffer at the pin. The lane's timing model then read those clock-to-output arcs up
  # to 16 ps early. An x4 driver, kept from later resizing, brought them within 1.4 ps.
  set input_net [[$buffer findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    lassign [$driver getLocation] driver_x driver_y
    set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([$block getDefUnits])}]
    if {$length > 30.0 && [regexp {^(INV|BUF)x(1|2|3)_(ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> kind size flavour]} {
      set strong [[ord::get_db] findMaster ${kind}x4_$flavour]
      if {$strong ne "NULL"} {
        $driver swapMaster $strong
        set_dont_touch [get_cells [$driver getName]]
        incr strengthened
      }
    }
  }
}
if {$moved == 0} {
  error "port_buffers: no output port has a buffer of its own to move"
}
puts "port_buffers: $moved output buffers moved to their pins, $strengthened drivers of long wires strengthened"
if {[llength $skipped] > 0} {
  puts "port_buffers: [llength $skipped] outputs without a buffer of their own: [lrange $skipped 0 9]"
}

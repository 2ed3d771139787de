# Pin regions

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Collect port names that match a pattern
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [regexp -- $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  return $names
}

proc pin_region {pattern region} {
  set names [ports_matching $pattern]
  set_io_pin_constraint -pin_names $names -region $region
  puts "pins: [llength $names] ports of $pattern on $region"
}

switch $::env(DESIGN_NAME) {
  pme_lane {
    # Bus edge
    # The east edge faces the centre in lanes 0 and 1, and the west edge of a mirrored lane does
    # in lanes 2 and 3. Inbound words keep to the southern quarter and outbound words to the
    # northern quarter. An outer lane's buses then reach the central region's logic, which stands
    # between the south and north channels, shorter by their own channel. With the words on each
    # half, half of the inbound bus took the north channel at the top.
    set middle [expr {$die_height / 2.0}]
    set quarter [expr {$die_height / 4.0}]
    set edge 2.0
    pin_region {^li_} [format "right:%.3f-%.3f" $edge $quarter]
    pin_region {^(ctl_|cfg_|rst_n$|scan_)} [format "right:%.3f-%.3f" [expr {$middle - 10.0}] [expr {$middle + 10.0}]]
    pin_region {^lo_} [format "right:%.3f-%.3f" [expr {$die_height - $quarter}] [expr {$die_height - $edge}]]

    # Clock at the middle of the south edge, under the top's trunk
    set centre [expr {$die_width / 2.0}]
    pin_region {^clk$} [format "bottom:%.3f-%.3f" [expr {$centre - 2.0}] [expr {$centre + 2.0}]]
  }

  catawba_pme {
    # Streams on the central third
    set third [expr {$die_width / 3.0}]
    set centre [expr {$die_width / 2.0}]
    pin_region {^spec_} [format "bottom:%.3f-%.3f" [expr {$third + 4.0}] [expr {2 * $third - 4.0}]]
    pin_region {^field_} [format "top:%.3f-%.3f" [expr {$third + 4.0}] [expr {2 * $third - 4.0}]]

    # Clock at the middle of the south edge
    pin_region {^clk$} [format "bottom:%.3f-%.3f" [expr {$centre - 2.0}] [expr {$centre + 2.0}]]

    # APB, resets and scan on the west edge
    # Lane 0 covers M1 to M6 of the west edge between the channels, so these pins stay in the
    # channels' ends. The APB bus takes the south channel and scan the north one, because the
    # outer lanes' outbound buses and the scan chains' fewer nets then share the north channel.
    set lane [$block findInst u_lane0]
    if {$lane eq "NULL"} {
      error "pins: no lane u_lane0 to take the channel height from"
    }
    set channel [expr {double([[$lane getBBox] yMin] - [$die yMin]) / $dbu}]
    set margin 1.0
    pin_region {^(apb_|pclk$|preset_n$)} [format "left:%.3f-%.3f" $margin [expr {$channel - $margin}]]
    pin_region {^(scan_|test_mode$|rst_n$)} [format "left:%.3f-%.3f" \
      [expr {$die_height - $channel + $margin}] [expr {$die_height - $margin}]]
  }

  default {
    error "pins: no pin plan for $::env(DESIGN_NAME)"
  }
}

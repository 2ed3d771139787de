# Placed design checks

set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "check $name: ok"
    return
  }
  incr failures
  puts "check $name: FAIL, [llength $problems] found"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
}

# Read the libraries and the placed database
foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $env(CHECK_DB)
puts "check: read $env(CHECK_DB)"

# Read the constraints, keeping every warning
# A name that matches nothing only warns, so the warnings are collected and failed on here.
set sdc_text ""
foreach sdc $env(CHECK_SDC) {
  append sdc_text [with_output_to_variable text { read_sdc $sdc }] $text
}
set unmatched {}
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {not found|no match|matches no} $line]} {
    lappend unmatched [string trim $line]
  }
}
verdict "constraints match the design" $unmatched

# Find unconstrained endpoints
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock }
set unconstrained {}
foreach line [split $setup_text "\n"] {
  if {[string trim $line] ne ""} {
    lappend unconstrained [string trim $line]
  }
}
verdict "every endpoint is constrained" $unconstrained

# Check the macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend illegal "$name is not placed ([$inst getPlacementStatus])"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid at $x $y"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare $name [$other getName]] > 0} continue
    set that [$other getBBox]
    if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros"
verdict "macros are legal" $illegal

# Check every supply pin
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "every supply pin is connected" $unconnected

puts "check: $failures failed"
exit [expr {$failures > 0}]

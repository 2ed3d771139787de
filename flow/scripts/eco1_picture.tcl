# Routed ECO picture

# Read the routed top after the ECO
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram_256x128} {
  read_lef $lef_dir/$lef.lef
}
read_lef $::env(PICTURE_LANE_LEF)
read_def $::env(PICTURE_DEF)

# Mark the cells that the ECO added
# The copied cones carry the eco1_ prefix, and the repair cells of the ECO are found by the
# instance list of the stage.
# ECO 2 adds no cell, so its picture marks only the spares that it used (PICTURE_PREFIX empty).
set prefix [expr {[info exists ::env(PICTURE_PREFIX)] ? $::env(PICTURE_PREFIX) : "eco1_*"}]
set marked 0
if {$prefix ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix [$inst getName]] && ![string match ECO1_FILLER* [$inst getName]]} {
      incr marked
    }
  }
  select -type Inst -name $prefix -highlight 0
}
if {[info exists ::env(PICTURE_MORE)] && [file readable $::env(PICTURE_MORE)]} {
  set list [open $::env(PICTURE_MORE) r]
  while {[gets $list line] >= 0} {
    set name [lindex $line 0]
    if {$name ne ""} {
      select -type Inst -name $name -highlight 0
      incr marked
    }
  }
  close $list
}

# Draw the central region, where the changed logic stands
# One pixel is 0.2 um. The wiring is left out, so that the cells and the marked ones show.
set full_colour [file rootname $::env(PICTURE_PNG)]_full.png
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area {297 0 415 153.408} -resolution 0.2 {*}$hidden -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $full_colour
exec convert $full_colour -colors 64 PNG8:$::env(PICTURE_PNG)
file delete $full_colour
puts "eco1_picture: $marked cells marked, wrote $::env(PICTURE_PNG), [file size $::env(PICTURE_PNG)] bytes"

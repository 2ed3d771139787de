# Routed top picture

# Read the routed top
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram_256x128} {
  read_lef $lef_dir/$lef.lef
}
read_lef $::env(PICTURE_LANE_LEF)
read_def $::env(PICTURE_DEF)

# Draw it under 1,600 pixels wide
# The die is 711.936 um wide and the image adds a margin, so one pixel is 0.5 um. The picture is
# cut to 64 colours to keep it small enough for the README. M8 and M9 carry power alone and
# would cover the whole die, so they and the other supply wires are left out.
set full_colour [file rootname $::env(PICTURE_PNG)]_full.png
save_image -resolution 0.5 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $full_colour
exec convert $full_colour -colors 64 PNG8:$::env(PICTURE_PNG)
file delete $full_colour
puts "top_picture: wrote $::env(PICTURE_PNG), [file size $::env(PICTURE_PNG)] bytes"

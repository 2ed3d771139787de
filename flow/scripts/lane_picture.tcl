# Routed lane picture

# Read the routed lane
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram_256x128 fakeregfile_128x64} {
  read_lef $lef_dir/$lef.lef
}
read_def $::env(PICTURE_DEF)

# Draw it about 1,000 pixels wide
# The full-colour picture of the routed wires is over 1 MB, so it is cut to 64 colours.
set full_colour [file rootname $::env(PICTURE_PNG)]_full.png
save_image -resolution 0.16 $full_colour
exec convert $full_colour -colors 64 PNG8:$::env(PICTURE_PNG)
file delete $full_colour
puts "lane_picture: wrote $::env(PICTURE_PNG), [file size $::env(PICTURE_PNG)] bytes"

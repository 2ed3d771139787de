# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the top's own regions
# The lanes block M1 to M6, so these wires stop at the lane outlines.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5

# M7 lines on free tracks
# Every fourth M7 track is reserved, so only minimum-width lines fit between them. VDD and VSS
# take the middle free track of alternate periods, two tracks from the reserved ones on each
# side, so that no power line borders a reserved track. The offset is to the line's centre,
# 0.144 um being the third track of the die's grid.
set m7_period 0.256
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing [expr {$m7_period - 0.032}] \
  -pitch [expr {10 * $m7_period}] -offset 0.144

# Mesh under the bumps
# M9 follows the bump array, one VDD and one VSS strap every 40 um. M8 repeats every 10 um
# because the minimum-width M7 lines are the only vertical path down to the lanes, and the
# drop along them grows with the square of the distance between M8 straps.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0

# Vias between the layers
# M7 is one cut wide, so V6 and V7 are single cuts. M8 to M9 needs a wider cut pitch than the
# default array to keep the cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078 -max_rows 1 -max_columns 1
add_pdn_connect -grid top -layers {M7 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the lanes from above
# A lane's supply pins are its M6 straps, reached by single V6 cuts from the M7 lines.
define_pdn_grid -name lanes -macro -cells {pme_lane} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078 -max_rows 1 -max_columns 1

# Join the spectrum store
define_pdn_grid -name sram -macro -cells {fakeram_256x128} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

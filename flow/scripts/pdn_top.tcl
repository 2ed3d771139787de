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
add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 0.5

# M7 lines on free tracks
# Every fourth M7 track is reserved, so only minimum-width lines fit between them. A power line
# takes the middle free track of every period, two tracks from the reserved ones on each side,
# so that no power line borders a reserved track. VDD and VSS alternate, which gives each rail
# a line every 0.512 um. The offset is to the line's centre, 0.144 um being the third track of
# the die's grid.
set m7_period 0.256
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing [expr {$m7_period - 0.032}] \
  -pitch [expr {2 * $m7_period}] -offset 0.144

# Mesh under the bumps
# M9 follows the bump array, with each rail's strap under its own column of pads: VDD at 20 um
# and VSS at 40 um, every 40 um. M8 carries power alone, so its straps cover most of the layer,
# a VDD and a VSS strap every 1.12 um. They stay under 0.5 um wide, below which M8 needs only
# 0.04 um of spacing, so the M7 lines run at most 0.28 um to a strap of their rail. M9 is as
# wide as the deck allows, just under 2 um.
add_pdn_stripe -grid top -layer M8 -width 0.48 -spacing 0.08 -pitch 1.12 -offset 0.3 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.96 -spacing 18.04 -pitch 40.0 -offset 20.0 -starts_with POWER

# Add two more M9 straps under each pad
# Each lane's current enters the top at its centre, and the drop there grew with the distance
# to the nearest pad column of the rail, up to 20 um of M8 on the 732.672 um die of release 1.0. A 16 um pad
# covers straps 6 um either side of its centre, which shortens that path by 6 um.
add_pdn_stripe -grid top -layer M9 -width 1.96 -spacing 18.04 -pitch 40.0 -offset 14.0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.96 -spacing 18.04 -pitch 40.0 -offset 26.0 -starts_with POWER

# Vias between the layers
# M7 is one cut wide, so V6 and V7 stand in a single column, with as many cuts along the line
# as the crossing holds at a pitch that keeps the cut spacing. M8 to M9 needs a wider cut pitch
# than the default array for the same reason.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078 -max_columns 1
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078 -max_columns 1
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the lanes from above
# A lane's supply pins are its M6 straps, reached from the M7 lines by columns of V6 cuts. Each
# lane's current enters the top's grid only through these cuts.
define_pdn_grid -name lanes -macro -cells {pme_lane} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078 -max_columns 1

# Join the spectrum store
define_pdn_grid -name sram -macro -cells {fakeram_256x128} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

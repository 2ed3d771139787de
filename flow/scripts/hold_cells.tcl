# Hold repair with the delay cells

# Repair setup first, then hold with the kit's delay cells freed
# The platform bars every cell with a fractional drive, the delay cells among them. Freed for the
# whole flow, they would also be taken as port buffers and slew repeaters, so they are offered to
# hold repair alone. One delay cell gives the macros' input hold of about 50 ps where a chain of
# small buffers took two or three.
set hold_delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[llength $hold_delay_cells] == 0} {
  error "hold_cells: no delay cell HB*xp67 in the libraries"
}
repair_timing_helper -setup
unset_dont_use $hold_delay_cells
repair_timing_helper -hold
set_dont_use $hold_delay_cells

# Repair settings in laypnr

# Turn off the noise cures
# set_signoff_parts is laypnr's own command, and the database keeps it for every later stage.
# The cures buffer nets into and over hardened blocks for crosstalk, which no limit of the
# specification asks for. After global routing of the top they added 5,331 buffers on 4,874 such
# nets (RSZ-9972), where slew, load and timing needed 6.
set_signoff_parts -noise_cures 0
puts "repair_settings: noise cures off"

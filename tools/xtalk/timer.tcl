# Timer settings of every crosstalk reading, in laypnr

# Time the inputs of a gate one by one
# laypnr's timer takes inputs of one gate that carry one signal as switching together, and
# sign-off's timing takes them one at a time. Together, an AO32 on the ECO top's worst path read
# 5.3 ps slower, and factor 1 read that top's worst setup 5.8 ps under sign-off's.
set_joint_inputs 0
puts "xtalk_timer: set_joint_inputs 0"

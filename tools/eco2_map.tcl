# ECO 2 patch mapping onto the spare kinds

lassign $argv patch_file mapped_file
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 2

# Read the slow LVT cells
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]

# Keep to the gates that every spare cluster holds
set_dont_use {*}
unset_dont_use {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L}
set_port_buffer -none

# Map for the fewest cells
read_rtl -top eco2_patch $patch_file
synthesize -effort high -goal area
report_results
report_cell_usage
write_netlist $mapped_file

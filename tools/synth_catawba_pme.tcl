# Top-level synthesis

set rtl_files $argv
set out_dir build/catawba_pme/synth
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count 4

# Read the slow LVT cells, then the macros
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
read_liberty [list $lib_dir/fakeram_256x128.lib]

# Keep to flops that have a scan twin
# Only DFFHQNx1 to x3 pair with an SDFH cell, so every other flop, the latches, the fractional
# drives and the clock gates are barred. Instantiated clock gates stay as written.
set_dont_use {DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep read data known after reset in four-state runs
# Without this the cells gave x at apb_rdata from power-up where both arms of the RTL's choice
# agree, because the select comes from registers without a reset.
set_design_rules -needed_arms

# Read the RTL with the lanes as hardened blocks
read_rtl -top catawba_pme -blackbox pme_lane $rtl_files
read_sdc -read_dir /opt/signoff constraints/catawba_pme_func.sdc

# Build for the core clock
synthesize -effort high -stages $out_dir/stages
report_results
report_checks -path_count 3 > $out_dir/timing.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/catawba_pme.v

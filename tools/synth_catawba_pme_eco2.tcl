# Top-level synthesis after ECO 2

set rtl_files $argv
set src_dir [expr {[info exists ::env(ECO2_SRC)] ? $::env(ECO2_SRC) : "build/catawba_pme_eco2/src"}]
set out_dir [expr {[info exists ::env(ECO2_SYNTH)] ? $::env(ECO2_SYNTH) : "build/catawba_pme_eco2/synth"}]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(ECO2_THREADS)] ? $::env(ECO2_THREADS) : 4}]

# Read the slow LVT cells, then the macros
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
read_liberty [list $lib_dir/fakeram_256x128.lib]

# Keep to flops that have a scan twin
set_dont_use {DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL and of ECO 1
# The spare mapping pairs this netlist with the routed ECO 1 top by register name, so none may be
# merged or dropped. Without the list of ECO 1's registers the constant u_sequencer.depth_ready[3],
# which ECO 1's synthesis kept and its layout holds, was dropped.
set like_netlist [expr {[info exists ::env(ECO2_LIKE)] ? $::env(ECO2_LIKE) : "build/catawba_pme_eco1/synth/catawba_pme.v"}]
set_register_policy -like $like_netlist keep
set_keep_registers
set_design_rules -same_polarity
set_design_rules -needed_arms

# Read the patched RTL with the lanes as hardened blocks
read_rtl -top catawba_pme -blackbox pme_lane $rtl_files
read_sdc -read_dir /opt/signoff $src_dir/constraints/catawba_pme_func.sdc

# Build for the core clock
synthesize -effort high -stages $out_dir/stages
report_results
report_checks -path_count 3 > $out_dir/timing.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/catawba_pme.v

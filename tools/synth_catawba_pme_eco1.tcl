# Top-level synthesis after ECO 1

set rtl_files $argv
set src_dir [expr {[info exists ::env(ECO1_SRC)] ? $::env(ECO1_SRC) : "build/catawba_pme_eco1/src"}]
set out_dir [expr {[info exists ::env(ECO1_SYNTH)] ? $::env(ECO1_SYNTH) : "build/catawba_pme_eco1/synth"}]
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
set_dont_use {DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL
# The ECO finds its registers in the routed top by these names, so none may be merged or dropped.
set_register_policy keep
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

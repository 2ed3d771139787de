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

# Keep the sequencer's selects of the stream handshake
# The RTL decides both outcomes of each handshake ahead, so that spec_valid and spec_first drive
# only the last selects. Without these nets held, synthesis merged the selects into a chain of up
# to 17 cells behind spec_valid (in_count[8] at -110 ps in its own report, and the cycle count 38 ps
# short under the crosstalk rule after layout); with them the worst path from spec_valid or
# spec_first has +84 ps in the same report.
set_dont_touch [get_nets {u_sequencer.accept u_sequencer.step_start u_sequencer.abandon u_sequencer.count_enable
  u_sequencer.count_marked u_sequencer.count_unmarked u_sequencer.marked_open u_sequencer.unmarked_open
  u_sequencer.drain_open u_sequencer.beat_capture}]

# Build for the core clock
synthesize -effort high -stages $out_dir/stages
report_results
report_checks -path_count 3 > $out_dir/timing.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/catawba_pme.v

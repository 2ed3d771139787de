diff -ruN a/constraints/catawba_pme_func.sdc b/constraints/catawba_pme_func.sdc
--- a/constraints/catawba_pme_func.sdc	2026-12-25 09:37:59.851522236 +0000
+++ b/constraints/catawba_pme_func.sdc	2026-12-25 09:38:00.011733663 +0000
@@ -119,8 +119,11 @@
 
 # Status payload into the step, cycle and overflow registers
 # The payload is held while its request is high, and only the synchronized request loads it.
-set core_payload [get_cells u_core_config.sts_data*]
-set apb_status [get_pins {u_apb_regs.steps*/D u_apb_regs.cycles*/D u_apb_regs.overflow*/D}]
+# A metal-only change keeps the names of the spare flops that it uses, so the pair also names
+# spare_02_flop_clk, which holds bit 33 (step over budget) as u_core_config.sts_data[33], and
+# spare_00_flop_pclk, which holds OVERFLOW[5] as u_apb_regs.overflow[5].
+set core_payload [get_cells {u_core_config.sts_data* spare_02_flop_clk}]
+set apb_status [get_pins {u_apb_regs.steps*/D u_apb_regs.cycles*/D u_apb_regs.overflow*/D spare_00_flop_pclk/D}]
 set_max_delay -ignore_clock_latency $clk_period -from $core_payload -to $apb_status
 set_false_path -hold -from $core_payload -to $apb_status
 
diff -ruN a/constraints/catawba_pme_shift.sdc b/constraints/catawba_pme_shift.sdc
--- a/constraints/catawba_pme_shift.sdc	2026-12-25 09:37:59.851327150 +0000
+++ b/constraints/catawba_pme_shift.sdc	2026-12-25 09:38:00.199011815 +0000
@@ -98,8 +98,11 @@
 
 # Status payload into the step, cycle and overflow registers
 # The payload is held while its request is high, and only the synchronized request loads it.
-set core_payload [get_cells u_core_config.sts_data*]
-set apb_status [get_pins {u_apb_regs.steps*/D u_apb_regs.cycles*/D u_apb_regs.overflow*/D}]
+# A metal-only change keeps the names of the spare flops that it uses, so the pair also names
+# spare_02_flop_clk, which holds bit 33 (step over budget) as u_core_config.sts_data[33], and
+# spare_00_flop_pclk, which holds OVERFLOW[5] as u_apb_regs.overflow[5].
+set core_payload [get_cells {u_core_config.sts_data* spare_02_flop_clk}]
+set apb_status [get_pins {u_apb_regs.steps*/D u_apb_regs.cycles*/D u_apb_regs.overflow*/D spare_00_flop_pclk/D}]
 set_max_delay -ignore_clock_latency $clk_period -from $core_payload -to $apb_status
 set_false_path -hold -from $core_payload -to $apb_status
 

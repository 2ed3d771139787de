diff -ruN a/constraints/catawba_pme_func.sdc b/constraints/catawba_pme_func.sdc
--- a/constraints/catawba_pme_func.sdc	2026-12-24 04:16:53.894810394 +0000
+++ b/constraints/catawba_pme_func.sdc	2026-12-24 04:16:53.905892584 +0000
@@ -60,14 +60,14 @@
 set apb_edge [at_mean_arrival pclk]
 
 # Spectrum stream
-set spectrum_inputs [get_ports {spec_valid spec_data[*]}]
+set spectrum_inputs [get_ports {spec_valid spec_first spec_data[*]}]
 set_input_delay {*}$core_edge -max 380 $spectrum_inputs
 set_input_delay {*}$core_edge -min 0 $spectrum_inputs
 set_output_delay {*}$core_edge -max 380 [get_ports spec_ready]
 set_output_delay {*}$core_edge -min 0 [get_ports spec_ready]
 
 # Field stream
-set field_outputs [get_ports {field_valid field_data[*]}]
+set field_outputs [get_ports {field_valid field_first field_data[*]}]
 set_input_delay {*}$core_edge -max 430 [get_ports field_ready]
 set_input_delay {*}$core_edge -min 0 [get_ports field_ready]
 set_output_delay {*}$core_edge -max 430 $field_outputs
diff -ruN a/constraints/catawba_pme_shift.sdc b/constraints/catawba_pme_shift.sdc
--- a/constraints/catawba_pme_shift.sdc	2026-12-24 04:16:53.894908989 +0000
+++ b/constraints/catawba_pme_shift.sdc	2026-12-24 04:16:53.906427096 +0000
@@ -38,14 +38,14 @@
 set apb_edge [at_mean_arrival pclk]
 
 # Spectrum stream
-set spectrum_inputs [get_ports {spec_valid spec_data[*]}]
+set spectrum_inputs [get_ports {spec_valid spec_first spec_data[*]}]
 set_input_delay {*}$core_edge -max 380 $spectrum_inputs
 set_input_delay {*}$core_edge -min 0 $spectrum_inputs
 set_output_delay {*}$core_edge -max 380 [get_ports spec_ready]
 set_output_delay {*}$core_edge -min 0 [get_ports spec_ready]
 
 # Field stream
-set field_outputs [get_ports {field_valid field_data[*]}]
+set field_outputs [get_ports {field_valid field_first field_data[*]}]
 set_input_delay {*}$core_edge -max 430 [get_ports field_ready]
 set_input_delay {*}$core_edge -min 0 [get_ports field_ready]
 set_output_delay {*}$core_edge -max 430 $field_outputs

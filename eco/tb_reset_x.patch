diff -ruN a/tb/pme_reset_x_tb.sv b/tb/pme_reset_x_tb.sv
--- a/tb/pme_reset_x_tb.sv	2026-12-24 04:14:26.192063272 +0000
+++ b/tb/pme_reset_x_tb.sv	2026-12-24 04:14:26.387459405 +0000
@@ -22,9 +22,11 @@
   logic spec_valid = 1'b0;
   logic spec_ready;
   logic [127:0] spec_data = '0;
+  logic spec_first = 1'b0;
   logic field_valid;
   logic field_ready = 1'b1;
   logic [255:0] field_data;
+  logic field_first;
   logic apb_sel = 1'b0;
   logic apb_enable = 1'b0;
   logic apb_write = 1'b0;
@@ -55,9 +57,11 @@
     .spec_valid(spec_valid),
     .spec_ready(spec_ready),
     .spec_data(spec_data),
+    .spec_first(spec_first),
     .field_valid(field_valid),
     .field_ready(field_ready),
     .field_data(field_data),
+    .field_first(field_first),
     .apb_sel(apb_sel),
     .apb_enable(apb_enable),
     .apb_write(apb_write),
@@ -111,6 +115,9 @@
       if ($isunknown(field_valid)) begin
         report_unknown("field_valid", 16'(field_valid));
       end
+      if ($isunknown(field_first)) begin
+        report_unknown("field_first", 16'(field_first));
+      end
       if ($isunknown(scan_out)) begin
         report_unknown("scan_out", scan_out);
       end
@@ -161,11 +168,13 @@
     $display("pme_reset_x_tb: offering %0d spectrum beats", SPECTRUM_BEATS);
     accepted = 0;
     spec_valid <= 1'b1;
+    spec_first <= 1'b1;
     spec_data <= {4{32'h0001_0001}};
     while (accepted < SPECTRUM_BEATS) begin
       @(posedge clk);
       if (spec_ready === 1'b1) begin
         accepted++;
+        spec_first <= 1'b0;
         spec_data <= {4{accepted[15:0], 16'h0001}};
       end
     end
@@ -186,6 +195,8 @@
     apb_transfer(1'b0, 12'h000, '0);
     apb_transfer(1'b1, 12'h004, 32'h0000_1555);
     apb_transfer(1'b0, 12'h004, '0);
+    apb_transfer(1'b1, 12'h020, 32'h0000_0001);
+    apb_transfer(1'b0, 12'h020, '0);
     apb_transfer(1'b0, 12'h100, '0);
     repeat (PCLK_CYCLES_AFTER - 28) @(posedge pclk);
     finished = 1'b1;

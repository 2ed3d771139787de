diff -ruN a/tb/pme_reset_x_tb.sv b/tb/pme_reset_x_tb.sv
--- a/tb/pme_reset_x_tb.sv	2026-12-25 10:00:36.662509408 +0000
+++ b/tb/pme_reset_x_tb.sv	2026-12-25 10:00:36.845786016 +0000
@@ -155,6 +155,9 @@
     end while (apb_ready !== 1'b1 && waited < 16);
     $display("pme_reset_x_tb: APB %s 0x%03h: rdata 0x%08h, slverr %b, %0d access cycles", write ? "write" : "read",
              address, apb_rdata, apb_slverr, waited);
+    if (!write && $isunknown(apb_rdata)) begin
+      report_unknown("apb_rdata", apb_rdata[15:0]);
+    end
     apb_sel <= 1'b0;
     apb_enable <= 1'b0;
   endtask
@@ -197,6 +200,8 @@
     apb_transfer(1'b0, 12'h004, '0);
     apb_transfer(1'b1, 12'h020, 32'h0000_0001);
     apb_transfer(1'b0, 12'h020, '0);
+    apb_transfer(1'b0, 12'h010, '0);
+    apb_transfer(1'b0, 12'h014, '0);
     apb_transfer(1'b0, 12'h100, '0);
     repeat (PCLK_CYCLES_AFTER - 28) @(posedge pclk);
     finished = 1'b1;

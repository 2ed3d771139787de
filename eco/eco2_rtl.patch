diff -ruN a/rtl/catawba_pme.sv b/rtl/catawba_pme.sv
--- a/rtl/catawba_pme.sv
+++ b/rtl/catawba_pme.sv
@@ -63,7 +63,7 @@
   logic        core_alive;
   logic        apb_alive;
   logic        sts_req;
-  logic [32:0] sts_payload;
+  logic [33:0] sts_payload;
   logic        sts_ack;
   logic        cfg_valid;
   logic [14:0] cfg_shadow;
diff -ruN a/rtl/pme_apb_regs.sv b/rtl/pme_apb_regs.sv
--- a/rtl/pme_apb_regs.sv
+++ b/rtl/pme_apb_regs.sv
@@ -19,7 +19,7 @@
   input  logic        core_alive,
   output logic        apb_alive,
   input  logic        sts_req,
-  input  logic [32:0] sts_payload,
+  input  logic [33:0] sts_payload,
   output logic        sts_ack
 );
 
@@ -37,7 +37,7 @@
   logic [13:0] scale;
   logic [15:0] steps;
   logic [11:0] cycles;
-  logic [4:0]  overflow;
+  logic [5:0]  overflow;
   logic        framing;
 
   logic        alive;
@@ -105,7 +105,7 @@
       ADDR_SCALE:    read_value = {18'd0, scale};
       ADDR_STATUS:   read_value = {30'd0, core_alive_sync, cfg_pending || cfg_request};
       ADDR_STEPS:    read_value = {16'd0, steps};
-      ADDR_OVERFLOW: read_value = {27'd0, overflow};
+      ADDR_OVERFLOW: read_value = {26'd0, overflow};
       ADDR_CYCLES:   read_value = {20'd0, cycles};
       ADDR_FRAMING:  read_value = {31'd0, framing};
       default:       read_value = 32'd0;
@@ -155,18 +155,18 @@
   // Update the registers
   logic       scale_write;
   logic       framing_write;
-  logic [4:0] overflow_clear;
+  logic [5:0] overflow_clear;
 
   assign scale_write = do_write && (word == ADDR_SCALE);
   assign framing_write = do_write && (word == ADDR_FRAMING);
-  assign overflow_clear = (do_write && (word == ADDR_OVERFLOW)) ? apb_wdata[4:0] : 5'd0;
+  assign overflow_clear = (do_write && (word == ADDR_OVERFLOW)) ? apb_wdata[5:0] : 6'd0;
 
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       scale <= SCALE_RESET;
       steps <= 16'd0;
       cycles <= 12'd0;
-      overflow <= 5'd0;
+      overflow <= 6'd0;
       framing <= 1'b0;
     end else begin
       if (scale_write) begin
@@ -181,7 +181,7 @@
       end
 
       // A flag that arrives with a clear of the same bit stays set
-      overflow <= (overflow & ~overflow_clear) | (sts_capture ? {sts_payload[32], sts_payload[19:16]} : 5'd0);
+      overflow <= (overflow & ~overflow_clear) | (sts_capture ? {sts_payload[33:32], sts_payload[19:16]} : 6'd0);
     end
   end
 
diff -ruN a/rtl/pme_core_config.sv b/rtl/pme_core_config.sv
--- a/rtl/pme_core_config.sv
+++ b/rtl/pme_core_config.sv
@@ -13,7 +13,7 @@
   input  logic [31:0] status_word,
   input  logic        framing_error,
   output logic        sts_req,
-  output logic [32:0] sts_payload,
+  output logic [33:0] sts_payload,
   input  logic        sts_ack
 );
 
@@ -27,7 +27,7 @@
   logic        ack_seen;
   logic        sts_request;
   logic        sts_pending;
-  logic [32:0] sts_data;
+  logic [33:0] sts_data;
 
   // Synchronize the APB side of both handshakes
   pme_sync2 u_sync_cfg_req (
@@ -92,26 +92,32 @@
   // overflow flags of every step are kept until a transfer carries them. A
   // reset leaves an all-zero status pending for the APB side. A framing
   // error sends a status of its own, with steps and cycles as they were.
+  // The step budget is checked only on the status of a finished step,
+  // because a status that is sent again repeats the count of an older one.
+  localparam logic [11:0] STEP_BUDGET = 12'd3200;
+
   logic        apb_alive_rise;
   logic        sts_launch;
   logic        sts_abandon;
-  logic [4:0]  status_flags;
+  logic        over_budget;
+  logic [5:0]  status_flags;
   logic [15:0] latest_steps;
   logic [11:0] latest_cycles;
-  logic [4:0]  flags_unsent;
+  logic [5:0]  flags_unsent;
 
   assign apb_alive_rise = apb_alive_sync && !apb_alive_seen;
   // Launch only while the request can rise, because a launch in the cycle in
   // which the APB side is seen gone would clear flags that nothing gives back.
   assign sts_launch = sts_pending && !sts_request && !ack_seen && apb_alive_seen && apb_alive_sync;
   assign sts_abandon = sts_request && !ack_seen && !apb_alive_sync;
-  assign status_flags = {framing_error, status_send ? status_word[19:16] : 4'd0};
+  assign over_budget = status_send && (status_word[31:20] > STEP_BUDGET);
+  assign status_flags = {over_budget, framing_error, status_send ? status_word[19:16] : 4'd0};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       latest_steps <= 16'd0;
       latest_cycles <= 12'd0;
-      flags_unsent <= 5'd0;
+      flags_unsent <= 6'd0;
       sts_pending <= 1'b1;
     end else begin
       if (status_send) begin
@@ -120,8 +126,8 @@
       end
 
       // Return the flags of a transfer that the APB reset cut off
-      flags_unsent <= (sts_launch ? 5'd0 : flags_unsent) | status_flags
-                      | (sts_abandon ? {sts_data[32], sts_data[19:16]} : 5'd0);
+      flags_unsent <= (sts_launch ? 6'd0 : flags_unsent) | status_flags
+                      | (sts_abandon ? {sts_data[33:32], sts_data[19:16]} : 6'd0);
       sts_pending <= (sts_pending && !sts_launch) || status_send || framing_error || apb_alive_rise;
     end
   end
@@ -138,7 +144,7 @@
   // Load the payload while idle
   always_ff @(posedge clk) begin
     if (sts_launch) begin
-      sts_data <= {flags_unsent[4], latest_cycles, flags_unsent[3:0], latest_steps};
+      sts_data <= {flags_unsent[5:4], latest_cycles, flags_unsent[3:0], latest_steps};
     end
   end
 

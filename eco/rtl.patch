diff -ruN a/rtl/catawba_pme.sv b/rtl/catawba_pme.sv
--- a/rtl/catawba_pme.sv
+++ b/rtl/catawba_pme.sv
@@ -8,10 +8,12 @@
   input  logic         preset_n,
 
   input  logic         spec_valid,
+  input  logic         spec_first,
   output logic         spec_ready,
   input  logic [127:0] spec_data,
 
   output logic         field_valid,
+  output logic         field_first,
   input  logic         field_ready,
   output logic [255:0] field_data,
 
@@ -56,17 +58,18 @@
 
   // Cross configuration and status
   logic        cfg_req;
-  logic [13:0] cfg_payload;
+  logic [14:0] cfg_payload;
   logic        cfg_ack;
   logic        core_alive;
   logic        apb_alive;
   logic        sts_req;
-  logic [31:0] sts_payload;
+  logic [32:0] sts_payload;
   logic        sts_ack;
   logic        cfg_valid;
-  logic [13:0] cfg_shadow;
+  logic [14:0] cfg_shadow;
   logic        status_send;
   logic [31:0] status_word;
+  logic        framing_error;
 
   pme_apb_regs u_apb_regs (
     .pclk(pclk),
@@ -101,6 +104,7 @@
     .cfg_shadow(cfg_shadow),
     .status_send(status_send),
     .status_word(status_word),
+    .framing_error(framing_error),
     .sts_req(sts_req),
     .sts_payload(sts_payload),
     .sts_ack(sts_ack)
@@ -111,6 +115,7 @@
   logic [3:0]       col_shift;
   logic [3:0]       row_shift;
   logic [3:0]       depth_shift;
+  logic             beat_capture;
   logic             beat_load;
   logic [1:0]       beat_macro;
   logic [7:0]       beat_addr;
@@ -134,6 +139,7 @@
   logic [3:0][1:0]  field_read_comp;
   logic [3:0][7:0]  field_read_addr;
   logic             clear;
+  logic             restart;
   logic             field_pop;
   logic [3:0][2:0]  lane_overflow;
   logic             ik_overflow;
@@ -143,6 +149,7 @@
     .rst_n(core_rst_n),
     .scan_en(scan_en),
     .spec_valid(spec_valid),
+    .spec_first(spec_first),
     .spec_ready(spec_ready),
     .cfg_valid(cfg_valid),
     .cfg_shadow(cfg_shadow),
@@ -150,6 +157,7 @@
     .col_shift(col_shift),
     .row_shift(row_shift),
     .depth_shift(depth_shift),
+    .beat_capture(beat_capture),
     .beat_load(beat_load),
     .beat_macro(beat_macro),
     .beat_addr(beat_addr),
@@ -173,11 +181,13 @@
     .field_read_comp(field_read_comp),
     .field_read_addr(field_read_addr),
     .clear(clear),
+    .restart(restart),
     .field_pop(field_pop),
     .lane_overflow(lane_overflow),
     .ik_overflow(ik_overflow),
     .status_send(status_send),
-    .status_word(status_word)
+    .status_word(status_word),
+    .framing_error(framing_error)
   );
 
   // Store the spectrum
@@ -188,6 +198,7 @@
     .clk(clk),
     .rst_n(core_rst_n),
     .scan_en(scan_en),
+    .beat_capture(beat_capture),
     .beat_load(beat_load),
     .beat_macro(beat_macro),
     .beat_addr(beat_addr),
@@ -269,6 +280,7 @@
     .field_valid(field_valid),
     .field_ready(field_ready),
     .field_data(field_data),
+    .field_first(field_first),
     .field_pop(field_pop)
   );
 
@@ -401,4 +413,44 @@
     .scan_out(lane_scan_out[3])
   );
 
+`ifndef SYNTHESIS
+  // Arm the checks
+  // Test mode leaves arbitrary state, so the checks stay off from test mode
+  // until the synchronized reset has been low for four cycles in a row.
+  logic [3:0] reset_history;
+  logic       checks_on;
+
+  always_ff @(posedge clk) begin
+    reset_history <= test_mode ? 4'd0 : {reset_history[2:0], !core_rst_n};
+    if (test_mode) begin
+      checks_on <= 1'b0;
+    end else if (&reset_history) begin
+      checks_on <= 1'b1;
+    end
+  end
+
+  // Check that the drain has emptied the buses
+  // Until the restarted step reads the store for the first time, any word on
+  // a bus would still belong to the abandoned step.
+  logic restart_quiet;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n || read_valid) begin
+      restart_quiet <= 1'b0;
+    end else if (restart) begin
+      restart_quiet <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_rst_n && checks_on && (restart || restart_quiet)) begin
+      assert (!(restart && read_valid) && !word_valid && !ik_valid && row_valid == 4'd0 && !depth_valid
+              && field_read_valid == 4'd0 && li_valid == 4'd0 && lo_valid == 4'd0 && source_valid == 4'd0)
+        else $error("abandoned step on a bus after the restart: store %b%b ik %b row %b depth %b read %b li %b lo %b %b",
+                    read_valid, word_valid, ik_valid, row_valid, depth_valid, field_read_valid, li_valid, lo_valid,
+                    source_valid);
+    end
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/pme_apb_regs.sv b/rtl/pme_apb_regs.sv
--- a/rtl/pme_apb_regs.sv
+++ b/rtl/pme_apb_regs.sv
@@ -6,7 +6,7 @@
   input  logic        apb_enable,
   input  logic        apb_write,
   input  logic [11:0] apb_addr,
-  // Only SCALE and OVERFLOW take write data, both from the low bits
+  // Only SCALE, OVERFLOW and FRAMING take write data, all from the low bits
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] apb_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -14,12 +14,12 @@
   output logic        apb_ready,
   output logic        apb_slverr,
   output logic        cfg_req,
-  output logic [13:0] cfg_payload,
+  output logic [14:0] cfg_payload,
   input  logic        cfg_ack,
   input  logic        core_alive,
   output logic        apb_alive,
   input  logic        sts_req,
-  input  logic [31:0] sts_payload,
+  input  logic [32:0] sts_payload,
   output logic        sts_ack
 );
 
@@ -32,11 +32,13 @@
   localparam logic [9:0] ADDR_STEPS = 10'h003;
   localparam logic [9:0] ADDR_OVERFLOW = 10'h004;
   localparam logic [9:0] ADDR_CYCLES = 10'h005;
+  localparam logic [9:0] ADDR_FRAMING = 10'h008;
 
   logic [13:0] scale;
   logic [15:0] steps;
   logic [11:0] cycles;
-  logic [3:0]  overflow;
+  logic [4:0]  overflow;
+  logic        framing;
 
   logic        alive;
   logic        ack_seen;
@@ -44,7 +46,7 @@
   logic        core_alive_seen;
   logic        cfg_request;
   logic        cfg_pending;
-  logic [13:0] cfg_data;
+  logic [14:0] cfg_data;
   logic        sts_req_sync;
   logic        sts_acknowledge;
 
@@ -89,8 +91,8 @@
   assign decide = apb_sel && (!apb_enable || !ready_q);
   assign word_aligned = (apb_addr[1:0] == 2'b00);
   assign word = apb_addr[11:2];
-  assign mapped = word_aligned && (word <= ADDR_CYCLES);
-  assign read_only = (word != ADDR_SCALE) && (word != ADDR_OVERFLOW);
+  assign mapped = word_aligned && ((word <= ADDR_CYCLES) || (word == ADDR_FRAMING));
+  assign read_only = (word != ADDR_SCALE) && (word != ADDR_OVERFLOW) && (word != ADDR_FRAMING);
   assign access_error = !mapped || (apb_write && read_only);
   assign do_write = decide && apb_write && !access_error;
 
@@ -103,8 +105,9 @@
       ADDR_SCALE:    read_value = {18'd0, scale};
       ADDR_STATUS:   read_value = {30'd0, core_alive_sync, cfg_pending || cfg_request};
       ADDR_STEPS:    read_value = {16'd0, steps};
-      ADDR_OVERFLOW: read_value = {28'd0, overflow};
+      ADDR_OVERFLOW: read_value = {27'd0, overflow};
       ADDR_CYCLES:   read_value = {20'd0, cycles};
+      ADDR_FRAMING:  read_value = {31'd0, framing};
       default:       read_value = 32'd0;
     endcase
   end
@@ -151,28 +154,34 @@
 
   // Update the registers
   logic       scale_write;
-  logic [3:0] overflow_clear;
+  logic       framing_write;
+  logic [4:0] overflow_clear;
 
   assign scale_write = do_write && (word == ADDR_SCALE);
-  assign overflow_clear = (do_write && (word == ADDR_OVERFLOW)) ? apb_wdata[3:0] : 4'd0;
+  assign framing_write = do_write && (word == ADDR_FRAMING);
+  assign overflow_clear = (do_write && (word == ADDR_OVERFLOW)) ? apb_wdata[4:0] : 5'd0;
 
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       scale <= SCALE_RESET;
       steps <= 16'd0;
       cycles <= 12'd0;
-      overflow <= 4'd0;
+      overflow <= 5'd0;
+      framing <= 1'b0;
     end else begin
       if (scale_write) begin
         scale <= apb_wdata[13:0];
       end
+      if (framing_write) begin
+        framing <= apb_wdata[0];
+      end
       if (sts_capture) begin
         steps <= sts_payload[15:0];
         cycles <= sts_payload[31:20];
       end
 
       // A flag that arrives with a clear of the same bit stays set
-      overflow <= (overflow & ~overflow_clear) | (sts_capture ? sts_payload[19:16] : 4'd0);
+      overflow <= (overflow & ~overflow_clear) | (sts_capture ? {sts_payload[32], sts_payload[19:16]} : 5'd0);
     end
   end
 
@@ -204,7 +213,7 @@
       cfg_pending <= 1'b1;
       cfg_request <= 1'b0;
     end else begin
-      cfg_pending <= (cfg_pending && !cfg_launch) || scale_write || core_alive_rise;
+      cfg_pending <= (cfg_pending && !cfg_launch) || scale_write || framing_write || core_alive_rise;
       cfg_request <= core_alive_sync && (cfg_launch || (cfg_request && !ack_seen));
     end
   end
@@ -212,7 +221,7 @@
   // Load the payload while idle
   always_ff @(posedge pclk) begin
     if (cfg_launch) begin
-      cfg_data <= scale;
+      cfg_data <= {framing, scale};
     end
   end
 
diff -ruN a/rtl/pme_core_config.sv b/rtl/pme_core_config.sv
--- a/rtl/pme_core_config.sv
+++ b/rtl/pme_core_config.sv
@@ -3,16 +3,17 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        cfg_req,
-  input  logic [13:0] cfg_payload,
+  input  logic [14:0] cfg_payload,
   output logic        cfg_ack,
   input  logic        apb_alive,
   output logic        core_alive,
   output logic        cfg_valid,
-  output logic [13:0] cfg_shadow,
+  output logic [14:0] cfg_shadow,
   input  logic        status_send,
   input  logic [31:0] status_word,
+  input  logic        framing_error,
   output logic        sts_req,
-  output logic [31:0] sts_payload,
+  output logic [32:0] sts_payload,
   input  logic        sts_ack
 );
 
@@ -20,13 +21,13 @@
   logic        cfg_req_sync;
   logic        cfg_acknowledge;
   logic        config_valid;
-  logic [13:0] shadow;
+  logic [14:0] shadow;
   logic        apb_alive_sync;
   logic        apb_alive_seen;
   logic        ack_seen;
   logic        sts_request;
   logic        sts_pending;
-  logic [31:0] sts_data;
+  logic [32:0] sts_data;
 
   // Synchronize the APB side of both handshakes
   pme_sync2 u_sync_cfg_req (
@@ -89,27 +90,28 @@
   // Keep the latest status
   // Steps and cycles of a newer status replace those not yet sent, but the
   // overflow flags of every step are kept until a transfer carries them. A
-  // reset leaves an all-zero status pending for the APB side.
+  // reset leaves an all-zero status pending for the APB side. A framing
+  // error sends a status of its own, with steps and cycles as they were.
   logic        apb_alive_rise;
   logic        sts_launch;
   logic        sts_abandon;
-  logic [3:0]  status_flags;
+  logic [4:0]  status_flags;
   logic [15:0] latest_steps;
   logic [11:0] latest_cycles;
-  logic [3:0]  flags_unsent;
+  logic [4:0]  flags_unsent;
 
   assign apb_alive_rise = apb_alive_sync && !apb_alive_seen;
   // Launch only while the request can rise, because a launch in the cycle in
   // which the APB side is seen gone would clear flags that nothing gives back.
   assign sts_launch = sts_pending && !sts_request && !ack_seen && apb_alive_seen && apb_alive_sync;
   assign sts_abandon = sts_request && !ack_seen && !apb_alive_sync;
-  assign status_flags = status_send ? status_word[19:16] : 4'd0;
+  assign status_flags = {framing_error, status_send ? status_word[19:16] : 4'd0};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       latest_steps <= 16'd0;
       latest_cycles <= 12'd0;
-      flags_unsent <= 4'd0;
+      flags_unsent <= 5'd0;
       sts_pending <= 1'b1;
     end else begin
       if (status_send) begin
@@ -118,8 +120,9 @@
       end
 
       // Return the flags of a transfer that the APB reset cut off
-      flags_unsent <= (sts_launch ? 4'd0 : flags_unsent) | status_flags | (sts_abandon ? sts_data[19:16] : 4'd0);
-      sts_pending <= (sts_pending && !sts_launch) || status_send || apb_alive_rise;
+      flags_unsent <= (sts_launch ? 5'd0 : flags_unsent) | status_flags
+                      | (sts_abandon ? {sts_data[32], sts_data[19:16]} : 5'd0);
+      sts_pending <= (sts_pending && !sts_launch) || status_send || framing_error || apb_alive_rise;
     end
   end
 
@@ -135,7 +138,7 @@
   // Load the payload while idle
   always_ff @(posedge clk) begin
     if (sts_launch) begin
-      sts_data <= {latest_cycles, flags_unsent, latest_steps};
+      sts_data <= {flags_unsent[4], latest_cycles, flags_unsent[3:0], latest_steps};
     end
   end
 
diff -ruN a/rtl/pme_output_assembler.sv b/rtl/pme_output_assembler.sv
--- a/rtl/pme_output_assembler.sv
+++ b/rtl/pme_output_assembler.sv
@@ -13,6 +13,7 @@
   output logic              field_valid,
   input  logic              field_ready,
   output logic [255:0]      field_data,
+  output logic              field_first,
   output logic              field_pop
 );
 
@@ -76,6 +77,13 @@
     hold_word <= low_word;
   end
 
+  // Mark beat 0 of a step
+  // Beat 0 is the only one with component 0, y = 0 and m = 0 that comes from
+  // lane 0.
+  logic push_first;
+
+  assign push_first = high_hit[0] && (source_tag[0][10:9] == 2'd0) && (source_tag[0][5:0] == 6'd0);
+
   // Queue the beats
   logic                    push;
   logic                    bypass;
@@ -86,12 +94,15 @@
   logic                    out_valid;
   logic                    out_clk;
   logic [255:0]            out_data;
+  logic                    out_first;
   logic [DEPTH-1:0][255:0] entry;
+  logic [DEPTH-1:0]        entry_first;
 
   assign push = high_present;
   assign field_valid = out_valid && rst_n;
   assign field_pop = field_valid && field_ready;
   assign field_data = out_data;
+  assign field_first = out_first && field_valid;
   assign load_out = (!out_valid || field_pop) && (count != 4'd0 || push);
   assign bypass = push && count == 4'd0 && load_out;
 
@@ -116,6 +127,7 @@
   for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
     logic         entry_clk;
     logic [255:0] beat_q;
+    logic         first_q;
 
     pme_clock_gate u_gate (
       .clk(clk),
@@ -126,9 +138,11 @@
 
     always_ff @(posedge entry_clk) begin
       beat_q <= {high_word, hold_word};
+      first_q <= push_first;
     end
 
     assign entry[slot] = beat_q;
+    assign entry_first[slot] = first_q;
   end
 
   // Register the port
@@ -146,10 +160,13 @@
   always_ff @(posedge out_clk) begin
     if (!rst_n) begin
       out_data <= '0;
+      out_first <= 1'b0;
     end else if (count != 4'd0) begin
       out_data <= entry[read_ptr];
+      out_first <= entry_first[read_ptr];
     end else begin
       out_data <= {high_word, hold_word};
+      out_first <= push_first;
     end
   end
 
diff -ruN a/rtl/pme_sequencer.sv b/rtl/pme_sequencer.sv
--- a/rtl/pme_sequencer.sv
+++ b/rtl/pme_sequencer.sv
@@ -7,15 +7,17 @@
   input  logic            scan_en,
 
   input  logic            spec_valid,
+  input  logic            spec_first,
   output logic            spec_ready,
 
   input  logic            cfg_valid,
-  input  logic [13:0]     cfg_shadow,
+  input  logic [14:0]     cfg_shadow,
   output logic [1:0]      ik_shift,
   output logic [3:0]      col_shift,
   output logic [3:0]      row_shift,
   output logic [3:0]      depth_shift,
 
+  output logic            beat_capture,
   output logic            beat_load,
   output logic [1:0]      beat_macro,
   output logic [7:0]      beat_addr,
@@ -41,13 +43,15 @@
   output logic [3:0][1:0] field_read_comp,
   output logic [3:0][7:0] field_read_addr,
   output logic            clear,
+  output logic            restart,
 
   input  logic            field_pop,
 
   input  logic [3:0][2:0] lane_overflow,
   input  logic            ik_overflow,
   output logic            status_send,
-  output logic [31:0]     status_word
+  output logic [31:0]     status_word,
+  output logic            framing_error
 );
 
   localparam logic [9:0] SPECTRUM_BEATS = 10'd576;
@@ -71,6 +75,11 @@
   localparam logic [9:0] DEPTH_LAST_COMMAND = 10'd752;
   localparam logic [9:0] DEPTH_END = 10'd817;
 
+  // Restart 40 cycles after the marked beat. The last command of the
+  // abandoned step is issued at most 3 cycles after that beat, and its last
+  // transpose write follows 27 cycles later.
+  localparam logic [5:0] DRAIN_CYCLES = 6'd40;
+
   logic       busy;
   logic [9:0] in_count;
   logic [9:0] out_count;
@@ -78,13 +87,33 @@
   logic       accept;
   logic       step_start;
   logic       step_end;
+  logic       framing_enable;
+  logic       count_enable;
+  logic       abandon;
+  logic       abandon_pending;
+  logic       group_end;
+  logic       group_block;
+  logic [5:0] drain_count;
 
   // Gate the handshake with the reset
   assign spec_ready = spec_ready_q & rst_n;
   assign accept = spec_valid & spec_ready;
-  assign step_start = accept & !busy;
   assign step_end = field_pop & (out_count == FIELD_BEATS - 10'd1);
 
+  // Judge the beat by its marker
+  // With the check on, a marked beat while busy abandons the step and an
+  // unmarked beat while idle is dropped. The outcomes are decided ahead, so
+  // that spec_valid and spec_first drive only the last selects.
+  logic count_marked;
+  logic count_unmarked;
+
+  assign framing_enable = cfg_shadow[14];
+  assign step_start = accept && (spec_first ? !busy : !busy && !framing_enable);
+  assign count_marked = (spec_ready && !(busy && framing_enable)) || restart;
+  assign count_unmarked = (spec_ready && (busy || !framing_enable)) || restart;
+  assign count_enable = spec_valid ? (spec_first ? count_marked : count_unmarked) : restart;
+  assign abandon = accept && spec_first && busy && framing_enable;
+
   // Place plane kz in macro kz mod 3 at bank kz div 3
   function automatic logic [1:0] plane_macro(input logic [3:0] plane);
     case (plane)
@@ -126,13 +155,13 @@
   assign window_last = (window == LAST_WINDOW) ? (cycle == DEPTH_START) : (cycle == 8'd127);
 
   always_ff @(posedge clk) begin
-    if (!rst_n || step_end) begin
+    if (!rst_n || step_end || group_end) begin
       phase <= 3'd0;
       window_active <= 1'b0;
       window <= 4'd0;
       window_cycle <= 8'd0;
     end else begin
-      if (step_start) begin
+      if (step_start || restart) begin
         phase <= 3'd1;
       end else if (busy) begin
         phase <= phase + 3'd1;
@@ -152,7 +181,7 @@
   logic [1:0] plan_macro;
   logic [7:0] plan_addr;
 
-  assign plan_read = window_run && (window != LAST_WINDOW) && !cycle[2];
+  assign plan_read = window_run && (window != LAST_WINDOW) && !cycle[2] && !group_block;
   assign plan_macro = plane_macro(window);
   assign plan_addr = {plane_bank(window), cycle[6:3], cycle[1:0]};
 
@@ -194,6 +223,9 @@
   logic       take_clash;
   logic       hold_open;
   logic       take_open;
+  logic       marked_open;
+  logic       unmarked_open;
+  logic       drain_open;
   logic       spec_ready_next;
 
   assign count_next = in_count + 10'd1;
@@ -201,11 +233,15 @@
   assign take_clash = plan_read && (count_next[9:6] != NYQUIST_PLANE) && (plane_macro(count_next[9:6]) == plan_macro);
   assign hold_open = cfg_valid && (in_count < SPECTRUM_BEATS) && !hold_clash;
   assign take_open = cfg_valid && (count_next < SPECTRUM_BEATS) && !take_clash;
-  assign spec_ready_next = step_end ? cfg_valid : (accept ? take_open : hold_open);
+  assign marked_open = (busy && framing_enable) ? 1'b0 : take_open;
+  assign unmarked_open = (!busy && framing_enable) ? hold_open : take_open;
+  assign drain_open = (drain_count != 6'd0) ? restart && take_open : hold_open;
+  assign spec_ready_next = step_end ? cfg_valid : (accept ? (spec_first ? marked_open : unmarked_open) : drain_open);
 
   // Count the step
   // cycles counts from the cycle after the first beat, so the status adds one
-  // for the cycle of the last field beat.
+  // for the cycle of the last field beat. A restarted step counts from its
+  // marked beat, drain included.
   logic [11:0] cycles;
   logic [15:0] steps;
 
@@ -228,14 +264,16 @@
         if (step_start) begin
           busy <= 1'b1;
         end
-        if (accept) begin
+        if (group_end) begin
+          in_count <= 10'd0;
+        end else if (count_enable) begin
           in_count <= count_next;
         end
         if (field_pop) begin
           out_count <= out_count + 10'd1;
         end
       end
-      if (step_start) begin
+      if (step_start || abandon) begin
         cycles <= 12'd1;
       end else if (busy && cycles != 12'hFFF) begin
         cycles <= cycles + 12'd1;
@@ -243,8 +281,41 @@
     end
   end
 
+  // Abandon the step on a marked beat
+  // A lane's FFT takes a transform's settings with beat 0 and reads it out
+  // after beat 3, so the four-beat group in flight is finished and the next
+  // one is held back. Store reads take phases 0 to 3 and row commands 4 to 7,
+  // so a group ends where phase[1:0] is 3. The step state is cleared there
+  // while busy stays high, and the held beat restarts the step when the
+  // drain has ended.
+  assign group_end = abandon_pending && (phase[1:0] == 2'd3 || phase[1:0] == 2'd0);
+  assign group_block = abandon_pending && (phase[1:0] == 2'd0);
+  assign restart = (drain_count == 6'd1);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      abandon_pending <= 1'b0;
+      drain_count <= 6'd0;
+      framing_error <= 1'b0;
+    end else begin
+      framing_error <= accept && framing_enable && (spec_first == busy);
+      if (abandon) begin
+        abandon_pending <= 1'b1;
+      end else if (group_end) begin
+        abandon_pending <= 1'b0;
+      end
+      if (abandon) begin
+        drain_count <= DRAIN_CYCLES;
+      end else if (drain_count != 6'd0) begin
+        drain_count <= drain_count - 6'd1;
+      end
+    end
+  end
+
   // Load the accepted beat into the store
-  assign beat_load = accept && (in_count[9:6] != NYQUIST_PLANE);
+  // in_count is 0 at a restart, so the held beat goes to the place of beat 0.
+  assign beat_capture = spec_valid && (drain_count == 6'd0);
+  assign beat_load = count_enable && (in_count[9:6] != NYQUIST_PLANE);
   assign beat_macro = plane_macro(in_count[9:6]);
   assign beat_addr = {plane_bank(in_count[9:6]), in_count[5:0]};
 
@@ -257,8 +328,8 @@
       depth_shift <= 4'd0;
       clear <= 1'b0;
     end else begin
-      clear <= step_start;
-      if (step_start) begin
+      clear <= step_start || restart;
+      if (step_start || restart) begin
         ik_shift <= cfg_shadow[1:0];
         col_shift <= cfg_shadow[5:2];
         row_shift <= cfg_shadow[9:6];
@@ -269,11 +340,13 @@
 
   // Track the crossbar slot
   // The output register loads the word of the next inbound cycle, whose
-  // superframe phase is the plan phase of 6 cycles ago.
+  // superframe phase is the plan phase of 6 cycles ago. The slot keeps
+  // running through a drain, because scatter words of the abandoned step are
+  // still on their way to the crossbar.
   always_ff @(posedge clk) begin
     if (!rst_n || step_end) begin
       slot_phase <= 3'd0;
-    end else if (step_start) begin
+    end else if (step_start || restart) begin
       slot_phase <= 3'd3;
     end else if (busy) begin
       slot_phase <= slot_phase + 3'd1;
@@ -294,10 +367,10 @@
   assign row_run = row_active || row_begin;
   assign row_step = row_active ? row_count : 7'd0;
   assign row_job_plane = row_active ? row_plane_q : window[2:0] - 3'd1;
-  assign row_command = row_run && !row_step[2];
+  assign row_command = row_run && !row_step[2] && !group_block;
 
   always_ff @(posedge clk) begin
-    if (!rst_n || step_end) begin
+    if (!rst_n || step_end || group_end) begin
       row_active <= 1'b0;
       row_count <= 7'd0;
     end else if (row_run) begin
diff -ruN a/rtl/pme_spectrum_store.sv b/rtl/pme_spectrum_store.sv
--- a/rtl/pme_spectrum_store.sv
+++ b/rtl/pme_spectrum_store.sv
@@ -4,6 +4,7 @@
   input  logic         rst_n,
   input  logic         scan_en,
 
+  input  logic         beat_capture,
   input  logic         beat_load,
   input  logic [1:0]   beat_macro,
   input  logic [7:0]   beat_addr,
@@ -20,6 +21,9 @@
   localparam int MACROS = 3;
 
   // Register the accepted beat
+  // The data is taken from every beat on the port outside a drain, not only
+  // from accepted ones, so that its enables stay off the handshake path. A
+  // beat that abandons a step is held here until it is written as beat 0.
   logic         write_valid;
   logic [1:0]   write_macro;
   logic [7:0]   write_addr;
@@ -37,6 +41,11 @@
     if (beat_load) begin
       write_macro <= beat_macro;
       write_addr <= beat_addr;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (beat_capture) begin
       write_data <= beat_data;
     end
   end

diff -ruN a/tb/catawba_pme_tb.sv b/tb/catawba_pme_tb.sv
--- a/tb/catawba_pme_tb.sv
+++ b/tb/catawba_pme_tb.sv
@@ -25,7 +25,8 @@
   localparam real LAUNCH_PCLK_PERIOD = 9.996;
   localparam int LAUNCH_PHASES = 21;
   localparam int LAUNCH_CYCLES = 1;
-  localparam int LAUNCH_STEP_CYCLES = 2400;
+  // A step of 3,300 cycles also carries the budget flag, so its status must read 0x2F.
+  localparam int LAUNCH_STEP_CYCLES = 3300;
   localparam real LAUNCH_LEAD_NS = 26.0;
   localparam real LAUNCH_RESET_NS = 80.0;
   localparam real FLAG_READ_NS = 2000.0;
@@ -74,6 +75,25 @@
   localparam int BACK_TO_BACK = 10;
   localparam int DRAIN_OFF = 11;
 
+  // step-budget scenarios, numbered as in the model's table
+  localparam int BUDGET_WORDS = 20;
+  localparam int MAX_BUDGET_SCENARIOS = 24;
+  localparam int EXACT = 12;
+  localparam int ARRIVAL = 13;
+  localparam int CLEAR_AT = 14;
+  localparam int HELD_STEPS = 15;
+  localparam int APB_RESET_AT = 16;
+  localparam int FRAMING_AFTER_CLEAR = 17;
+  localparam int CORE_RESET_IN_STEP = 18;
+  localparam int CORE_RESET_PENDING = 19;
+  localparam int CORE_RESET_AFTER = 20;
+  localparam int RESTART_AFTER_PAUSE = 21;
+  localparam int OFFSET_BIAS = 256;
+  localparam int PROFILE_EDGES = 112;
+  localparam real BUDGET_FLAG_NS = 1000.0;
+  localparam real PROFILE_LEAD_NS = 100.0;
+  localparam real SETTLE_NS = 1000.0;
+
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_SCALE = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
@@ -87,6 +107,7 @@
   localparam logic [31:0] SCALE_MASK = 32'h00003FFF;
   localparam logic [31:0] STATUS_READY = 32'h00000002;
   localparam logic [31:0] FLAG_FRAMING = 32'h00000010;
+  localparam logic [31:0] FLAG_BUDGET = 32'h00000020;
 
   // design ports
   logic clk;
@@ -159,6 +180,8 @@
   logic [35:0] word_file [1];
   logic [7:0] digit_file [1];
   logic [19:0] scenario_file [MAX_SCENARIOS * SCENARIO_WORDS];
+  logic [19:0] budget_file [MAX_BUDGET_SCENARIOS * BUDGET_WORDS];
+  int budget_count;
   int scenario_count;
   int cases_loaded;
 
@@ -212,7 +235,7 @@
   int apb_waits_allowed;
   bit apb_ready_seen;
   int steps_since_core_reset;
-  logic [3:0] overflow_expected;
+  logic [5:0] overflow_expected;
   int unsigned random_state;
   real pclk_period;
   realtime pclk_rise;
@@ -228,6 +251,16 @@
   int first_stall_left;
   bit framing_enabled;
   int cycles_expected;
+  int ready_stop_beat;
+  int steps_base;
+  realtime grid_ns;
+  realtime grid_start;
+  realtime first_beat_delay;
+  realtime first_edge_lead;
+  int edge_index;
+  int arrival_edge;
+  bit profile_seen [PROFILE_EDGES];
+  bit profile_read [PROFILE_EDGES];
 
   // reporting
   task automatic note(input string message);
@@ -747,6 +780,10 @@
           field_ready = clk_cycle == first_cycle[step] + hold_cycles - 2;
         end
 
+        // stop readout from a field beat on
+        if (ready_stop_beat >= 0 && total % FIELD_BEATS >= ready_stop_beat)
+          field_ready = 1'b0;
+
         // Readout may start only after the step's last spectrum beat was accepted.
         if (check_input_complete && field_valid === 1'b1 &&
             spec_fires - stream_base < plan_position[total / FIELD_BEATS] + SPECTRUM_BEATS)
@@ -769,7 +806,9 @@
             last_cycle[step] = clk_cycle + 1;
             if (plan_expect[step] >= 0) begin
               steps_since_core_reset = steps_since_core_reset + 1;
-              overflow_expected = overflow_expected | overflow_mem[plan_expect[step]];
+              overflow_expected = overflow_expected | {2'b00, overflow_mem[plan_expect[step]]};
+              if (last_cycle[step] - first_cycle[step] + 1 > STEP_LIMIT)
+                overflow_expected = overflow_expected | FLAG_BUDGET[5:0];
             end
             note($sformatf("step %0d (%s) checked, %0d cycles", step, case_name(plan_expect[step]),
                            last_cycle[step] - first_cycle[step] + 1));
@@ -1011,7 +1050,7 @@
 
     // read back status
     check_status(step_cycles(3));
-    expect_read(ADDR_OVERFLOW, {28'h0, overflow_expected}, "OVERFLOW");
+    expect_read(ADDR_OVERFLOW, {26'h0, overflow_expected}, "OVERFLOW");
   endtask
 
   task automatic test_stalls();
@@ -1035,6 +1074,10 @@
     for (int step = 0; step < 4; step++)
       run_step(cases[step], cases[step], valid_levels[next_random() % 4], ready_levels[next_random() % 4]);
     check_status(step_cycles(0));
+
+    // Steps over the budget leave OVERFLOW[5] set, and the status read above carried the last flags.
+    expect_read(ADDR_OVERFLOW, {26'h0, overflow_expected}, "OVERFLOW");
+    note($sformatf("OVERFLOW %s after the stalled steps", hex32({26'h0, overflow_expected})));
   endtask
 
   task automatic test_apb();
@@ -1587,6 +1630,7 @@
     int error_position;
     logic [31:0] overflow;
     int fields_before;
+    int longest;
     kind = scenario_word(index, 0);
     check = scenario_word(index, 1) != 0;
     first_case = scenario_word(index, 2);
@@ -1745,6 +1789,13 @@
     if (plan_steps > 0) begin
       check_status(step_cycles(plan_steps - 1));
       cycles_expected = step_cycles(plan_steps - 1) > 4095 ? 4095 : step_cycles(plan_steps - 1);
+
+      // The table takes the budget flag from the model's bound on each step, so hold it to the counts.
+      longest = 0;
+      for (int step = 0; step < plan_steps; step++)
+        longest = step_cycles(step) > longest ? step_cycles(step) : longest;
+      if ((longest > STEP_LIMIT) != overflow[5])
+        fail($sformatf("the longest step took %0d cycles, but the table expects OVERFLOW %s", longest, hex32(overflow)));
     end else begin
       poll_read(ADDR_STEPS, steps_since_core_reset, "STEPS");
       expect_read(ADDR_CYCLES, cycles_expected, "CYCLES");
@@ -2094,6 +2145,493 @@
     check_input_complete = 1'b0;
   endtask
 
+  // step-budget table
+  function automatic int budget_word(input int index, input int word);
+    return int'(budget_file[index * BUDGET_WORDS + word][15:0]);
+  endfunction
+
+  task automatic load_budget_table();
+    string path;
+    int malformed;
+    path = {case_folder, "/budget/scenarios.hex"};
+    require_file(path);
+    for (int i = 0; i < MAX_BUDGET_SCENARIOS * BUDGET_WORDS; i++)
+      budget_file[i] = 20'hE_0000;
+    $readmemh(path, budget_file);
+
+    // count whole lines
+    budget_count = 0;
+    while (budget_count < MAX_BUDGET_SCENARIOS && budget_file[budget_count * BUDGET_WORDS][19:16] == 4'h0)
+      budget_count = budget_count + 1;
+    if (budget_count == 0)
+      fail($sformatf("%s holds no scenario", path));
+    malformed = -1;
+    for (int i = MAX_BUDGET_SCENARIOS * BUDGET_WORDS - 1; i >= 0; i--)
+      if ($isunknown(budget_file[i]) || (i < budget_count * BUDGET_WORDS) != (budget_file[i][19:16] == 4'h0))
+        malformed = i;
+    if (malformed >= 0)
+      fail($sformatf("%s: word %0d missing or malformed", path, malformed));
+
+    // check the cases it names
+    for (int index = 0; index < budget_count; index++)
+      for (int word = 1; word < 3; word++)
+        if (budget_word(index, word) != NONE && (budget_word(index, word) >= CASES ||
+            scale_mem[budget_word(index, word)] != SCALE_RESET || overflow_mem[budget_word(index, word)] != 4'h0))
+          malformed = index;
+    if (malformed >= 0)
+      fail($sformatf("%s: scenario %0d names a case that saturates or is not at the reset SCALE", path, malformed));
+    note($sformatf("loaded %0d scenarios from %s", budget_count, path));
+  endtask
+
+  function automatic string budget_kind_name(input int kind);
+    case (kind)
+      EXACT: return "step of a planned length";
+      ARRIVAL: return "arrival of the budget flag";
+      CLEAR_AT: return "OVERFLOW[5] cleared near the arrival";
+      HELD_STEPS: return "two steps while preset_n is held";
+      APB_RESET_AT: return "preset_n near the arrival";
+      FRAMING_AFTER_CLEAR: return "framing error after a cleared flag";
+      CORE_RESET_IN_STEP: return "rst_n in a step past the budget";
+      CORE_RESET_PENDING: return "rst_n while the flag waits for the APB side";
+      CORE_RESET_AFTER: return "rst_n after the flag arrived";
+      RESTART_AFTER_PAUSE: return "restart of a step paused past the budget";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  // Poll STEPS and CYCLES until the status has arrived, give a late status time to follow, and
+  // then read all three. Every read of a flag that should stay clear needs this wait.
+  task automatic budget_checkpoint(input int index, input int checkpoint);
+    int overflow;
+    int steps;
+    int cycles;
+    overflow = budget_word(index, 11 + 3 * checkpoint);
+    steps = budget_word(index, 12 + 3 * checkpoint);
+    cycles = budget_word(index, 13 + 3 * checkpoint);
+    if (overflow == NONE)
+      fail($sformatf("scenario %0d has no checkpoint %0d", index, checkpoint));
+    poll_read(ADDR_STEPS, steps_base + steps, "STEPS");
+    poll_read(ADDR_CYCLES, cycles, "CYCLES");
+    #(SETTLE_NS);
+    expect_read(ADDR_OVERFLOW, overflow, "OVERFLOW");
+    expect_read(ADDR_STEPS, steps_base + steps, "STEPS");
+    expect_read(ADDR_CYCLES, cycles, "CYCLES");
+    note($sformatf("checkpoint %0d: OVERFLOW %s, STEPS %0d, CYCLES %0d", checkpoint, hex32(overflow),
+                   steps_base + steps, cycles));
+  endtask
+
+  task automatic clear_overflow();
+    expect_write(ADDR_OVERFLOW, 32'hFFFF_FFFF, "OVERFLOW");
+    expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
+  endtask
+
+  // One step whose last field beat is held until the step has exactly the given length
+  task automatic planned_step(input int spectrum_case, input int cycles, input int valid_density,
+                              input int ready_density);
+    note($sformatf("step of %0d cycles with the %s spectrum, valid %0d%%, ready %0d%%", cycles,
+                   case_name(spectrum_case), valid_density, ready_density));
+    plan_step(spectrum_case, spectrum_case);
+    hold_cycles = cycles;
+    stream(valid_density, ready_density);
+    hold_cycles = 0;
+    if (step_cycles(0) != cycles)
+      fail($sformatf("the step took %0d cycles, %0d planned", step_cycles(0), cycles));
+  endtask
+
+  // Start a timed trial on a multiple of both clock periods, so that every trial meets the same
+  // phase of pclk and the flag arrives on the same edge. Each trial starts from an idle engine.
+  task automatic align_to_clock_grid();
+    realtime next;
+    next = grid_ns * $floor($realtime / grid_ns + 2.0);
+    #(next - clk_period / 4.0 - $realtime);
+    @(negedge clk);
+    grid_start = $realtime;
+  endtask
+
+  // Count pclk falling edges from PROFILE_LEAD_NS before the posedge that takes the last field beat.
+  // Every timed step must take its first beat, and meet its first pclk edge, as long after the
+  // grid point and the reference as the first timed step did.
+  task automatic wait_profile_reference(input int cycles);
+    realtime reference;
+    realtime delay;
+    realtime lead;
+    while (first_cycle[0] < 0)
+      @(negedge clk);
+    delay = $realtime - clk_period / 2.0 - grid_start;
+    reference = $realtime - clk_period / 2.0 + (cycles - 1) * clk_period - PROFILE_LEAD_NS;
+    #(reference - $realtime);
+    @(negedge pclk);
+    edge_index = 0;
+    lead = $realtime - reference;
+    if (first_beat_delay < 0.0) begin
+      first_beat_delay = delay;
+      first_edge_lead = lead;
+    end
+    if (longint'(delay * 1000.0) != longint'(first_beat_delay * 1000.0) ||
+        longint'(lead * 1000.0) != longint'(first_edge_lead * 1000.0))
+      fail($sformatf("first beat %0.3f ns after the grid point and pclk edge 0 %0.3f ns after the reference, %s",
+                     delay, lead, $sformatf("%0.3f and %0.3f ns in the first timed step", first_beat_delay,
+                                            first_edge_lead)));
+  endtask
+
+  task automatic wait_edge(input int index);
+    if (edge_index > index)
+      fail($sformatf("pclk edge %0d wanted at edge %0d", index, edge_index));
+    while (edge_index < index) begin
+      @(negedge pclk);
+      edge_index = edge_index + 1;
+    end
+  endtask
+
+  // A transfer whose setup cycle starts at falling edge index and ends at the next rising edge
+  task automatic timed_access(input int index, input bit write, input logic [31:0] data,
+                              output logic [31:0] read_data);
+    wait_edge(index);
+    apb_sel = 1'b1;
+    apb_enable = 1'b0;
+    apb_write = write;
+    apb_addr = ADDR_OVERFLOW;
+    apb_wdata = data;
+    @(negedge pclk);
+    edge_index = edge_index + 1;
+    apb_enable = 1'b1;
+    if (apb_ready !== 1'b1 || apb_slverr !== 1'b0)
+      fail($sformatf("timed %s of OVERFLOW at edge %0d: apb_ready %b apb_slverr %b", write ? "write" : "read",
+                     index, apb_ready, apb_slverr));
+    read_data = apb_rdata;
+    @(negedge pclk);
+    edge_index = edge_index + 1;
+    apb_sel = 1'b0;
+    apb_enable = 1'b0;
+    apb_completions = apb_completions + 1;
+  endtask
+
+  // Read OVERFLOW on every second pclk edge through the end of the step, starting at edge first.
+  task automatic profile_trial(input int spectrum_case, input int cycles, input int first);
+    logic [31:0] data;
+    align_to_clock_grid();
+    plan_step(spectrum_case, spectrum_case);
+    hold_cycles = cycles;
+    fork
+      stream(100, 100);
+      begin
+        wait_profile_reference(cycles);
+        for (int index = first; index < PROFILE_EDGES; index += 2) begin
+          timed_access(index, 1'b0, 32'h0, data);
+          if (data !== 32'h0 && data !== FLAG_BUDGET)
+            fail($sformatf("OVERFLOW reads %s at edge %0d of the profile", hex32(data), index));
+          profile_seen[index] = 1'b1;
+          profile_read[index] = data[5];
+        end
+      end
+    join
+    hold_cycles = 0;
+    if (step_cycles(0) != cycles)
+      fail($sformatf("the step took %0d cycles, %0d planned", step_cycles(0), cycles));
+  endtask
+
+  // The arrival edge is the first whose read shows the flag, so the flag was set at the rising
+  // edge that ends the setup cycle before it.
+  task automatic find_arrival();
+    arrival_edge = -1;
+    for (int index = 0; index < PROFILE_EDGES; index++) begin
+      if (!profile_seen[index])
+        fail($sformatf("no profile read at edge %0d", index));
+      if (profile_read[index] && arrival_edge < 0)
+        arrival_edge = index;
+      if (!profile_read[index] && arrival_edge >= 0)
+        fail($sformatf("OVERFLOW[5] read set at edge %0d and clear at edge %0d, so the trials differ",
+                       arrival_edge, index));
+    end
+    if (arrival_edge == 0)
+      fail("OVERFLOW[5] read set before the step ended");
+    if (arrival_edge < 0 || arrival_edge * PCLK_PERIOD - PROFILE_LEAD_NS > BUDGET_FLAG_NS)
+      fail($sformatf("OVERFLOW[5] not set within %0.0f ns of the last field beat", BUDGET_FLAG_NS));
+    note($sformatf("OVERFLOW[5] first read at pclk edge %0d, about %0.0f ns after the last field beat", arrival_edge,
+                   arrival_edge * PCLK_PERIOD - PROFILE_LEAD_NS));
+  endtask
+
+  // One trial with a write of the flag or an APB reset at a pclk edge relative to the arrival
+  task automatic timed_trial(input int kind, input int spectrum_case, input int cycles, input int offset);
+    logic [31:0] data;
+    int index;
+    if (arrival_edge < 0)
+      fail("a timed trial needs the arrival scenario first");
+    index = arrival_edge - 1 + offset;
+    if (index < 0)
+      fail($sformatf("edge %0d of the trial lies before the reference", index));
+    align_to_clock_grid();
+    plan_step(spectrum_case, spectrum_case);
+    hold_cycles = cycles;
+    fork
+      stream(100, 100);
+      begin
+        wait_profile_reference(cycles);
+        if (kind == CLEAR_AT) begin
+          timed_access(index, 1'b1, FLAG_BUDGET, data);
+          note($sformatf("OVERFLOW[5] cleared in the setup cycle of edge %0d, arrival at %0d", index, arrival_edge));
+        end else begin
+          wait_edge(index);
+          @(posedge pclk);
+          #1.0;
+          preset_n = 1'b0;
+          note($sformatf("preset_n asserted after the rising edge of setup edge %0d, arrival at %0d", index,
+                         arrival_edge));
+          #(RESET_NS);
+          preset_n = 1'b1;
+          note("preset_n released");
+        end
+      end
+    join
+    hold_cycles = 0;
+    if (step_cycles(0) != cycles)
+      fail($sformatf("the step took %0d cycles, %0d planned", step_cycles(0), cycles));
+  endtask
+
+  task automatic core_reset_pulse();
+    @(negedge clk);
+    rst_n = 1'b0;
+    note("rst_n asserted");
+    #(RESET_NS);
+    rst_n = 1'b1;
+    steps_since_core_reset = 0;
+    steps_base = 0;
+    note("rst_n released");
+  endtask
+
+  task automatic run_budget_scenario(input int index);
+    int kind;
+    int first_case;
+    int second_case;
+    int first_cycles;
+    int second_cycles;
+    int valid;
+    int ready;
+    int offset;
+    int at;
+    int extra;
+    realtime start;
+    kind = budget_word(index, 0);
+    first_case = budget_word(index, 1);
+    second_case = budget_word(index, 2);
+    first_cycles = budget_word(index, 3);
+    second_cycles = budget_word(index, 4);
+    valid = budget_word(index, 5);
+    ready = budget_word(index, 6);
+    offset = budget_word(index, 7) == NONE ? 0 : budget_word(index, 7) - OFFSET_BIAS;
+    at = budget_word(index, 8);
+    extra = budget_word(index, 9);
+    note($sformatf("scenario %0d: %s, %0d cycles", index, budget_kind_name(kind), first_cycles));
+    steps_base = steps_since_core_reset;
+    expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
+
+    case (kind)
+      EXACT: begin
+        planned_step(first_case, first_cycles, valid, ready);
+        budget_checkpoint(index, 0);
+        expect_write(ADDR_OVERFLOW, ~FLAG_BUDGET, "OVERFLOW");
+        budget_checkpoint(index, 1);
+        expect_write(ADDR_OVERFLOW, FLAG_BUDGET, "OVERFLOW");
+        budget_checkpoint(index, 2);
+      end
+
+      ARRIVAL: begin
+        for (int position = 0; position < PROFILE_EDGES; position++)
+          profile_seen[position] = 1'b0;
+        profile_trial(first_case, first_cycles, 0);
+        budget_checkpoint(index, 0);
+        clear_overflow();
+        profile_trial(first_case, first_cycles, 1);
+        budget_checkpoint(index, 1);
+        find_arrival();
+      end
+
+      CLEAR_AT, APB_RESET_AT: begin
+        timed_trial(kind, first_case, first_cycles, offset);
+        if (kind == APB_RESET_AT) begin
+          expect_read(ADDR_SCALE, SCALE_RESET, "SCALE");
+          wait_configured();
+        end
+        budget_checkpoint(index, 0);
+      end
+
+      // Statuses wait in the core while the APB side is in reset, and arrive in one transfer.
+      HELD_STEPS: begin
+        @(negedge pclk);
+        preset_n = 1'b0;
+        note("preset_n asserted and held");
+        planned_step(first_case, first_cycles, valid, ready);
+        planned_step(second_case, second_cycles, valid, ready);
+        @(negedge pclk);
+        preset_n = 1'b1;
+        note("preset_n released");
+        wait_configured();
+        budget_checkpoint(index, 0);
+      end
+
+      FRAMING_AFTER_CLEAR: begin
+        planned_step(first_case, first_cycles, valid, ready);
+        budget_checkpoint(index, 0);
+        expect_write(ADDR_OVERFLOW, FLAG_BUDGET, "OVERFLOW");
+        expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
+        program_framing(32'h1);
+
+        // unmarked beats while idle, then a marked step held back until the flags are read
+        segments = 0;
+        gate_open = 1'b0;
+        add_segment(second_case, at, extra, 1'b0, 0, 1'b0);
+        add_segment(first_case, 0, SPECTRUM_BEATS, 1'b1, 0, 1'b1);
+        plan_steps = 1;
+        plan_expect[0] = first_case;
+        plan_position[0] = extra;
+        first_cycle[0] = -1;
+        last_cycle[0] = -1;
+        hold_cycles = second_cycles;
+        fork
+          send_segments();
+          check_fields(ready);
+          begin
+            expect_framing_error(0);
+            budget_checkpoint(index, 1);
+            gate_open = 1'b1;
+          end
+        join
+        hold_cycles = 0;
+        if (step_cycles(0) != second_cycles)
+          fail($sformatf("the marked step took %0d cycles, %0d planned", step_cycles(0), second_cycles));
+        budget_checkpoint(index, 2);
+        program_framing(32'h0);
+      end
+
+      // The marked beat of b abandons a step that has run past the budget, and the new step
+      // counts from that beat, the drain included.
+      RESTART_AFTER_PAUSE: begin
+        program_framing(32'h1);
+        segments = 0;
+        gate_open = 1'b0;
+        add_segment(first_case, 0, at, 1'b1, 0, 1'b0);
+        add_segment(second_case, 0, SPECTRUM_BEATS, 1'b1, extra, 1'b0);
+        plan_steps = 1;
+        plan_expect[0] = second_case;
+        plan_position[0] = at;
+        first_cycle[0] = -1;
+        last_cycle[0] = -1;
+        hold_cycles = first_cycles;
+        fork
+          send_segments();
+          check_fields(ready);
+        join
+        hold_cycles = 0;
+        if (step_cycles(0) != first_cycles)
+          fail($sformatf("the restarted step took %0d cycles, %0d planned", step_cycles(0), first_cycles));
+        if (accept_cycle[at] - accept_cycle[0] + 1 <= STEP_LIMIT)
+          fail($sformatf("the abandoned step ran only %0d cycles", accept_cycle[at] - accept_cycle[0] + 1));
+        note($sformatf("step abandoned after %0d cycles", accept_cycle[at] - accept_cycle[0] + 1));
+        budget_checkpoint(index, 0);
+        program_framing(32'h0);
+      end
+
+      // Readout stops at a field beat, and rst_n falls once the step has run past the budget.
+      CORE_RESET_IN_STEP: begin
+        plan_step(first_case, first_case);
+        ready_stop_beat = at;
+        fork
+          stream(100, 100);
+          begin
+            while (first_cycle[0] < 0 || clk_cycle - first_cycle[0] + 1 < extra)
+              @(negedge clk);
+            if (last_cycle[0] >= 0)
+              fail("the step ended before the core reset");
+            start_core_reset(start);
+          end
+        join
+        ready_stop_beat = -1;
+        repeat (4) @(posedge clk);
+        @(negedge clk);
+        step_abort = 1'b0;
+        #(start + RESET_NS - $realtime);
+        rst_n = 1'b1;
+        steps_since_core_reset = 0;
+        steps_base = 0;
+        note("rst_n released");
+        wait_configured();
+        budget_checkpoint(index, 0);
+        planned_step(first_case, first_cycles, valid, ready);
+        budget_checkpoint(index, 1);
+      end
+
+      CORE_RESET_PENDING: begin
+        @(negedge pclk);
+        preset_n = 1'b0;
+        note("preset_n asserted and held");
+        planned_step(first_case, first_cycles, valid, ready);
+        core_reset_pulse();
+        #(300.0);
+        @(negedge pclk);
+        preset_n = 1'b1;
+        note("preset_n released");
+        wait_configured();
+        budget_checkpoint(index, 0);
+      end
+
+      CORE_RESET_AFTER: begin
+        planned_step(first_case, first_cycles, valid, ready);
+        budget_checkpoint(index, 0);
+        core_reset_pulse();
+        wait_configured();
+        budget_checkpoint(index, 1);
+      end
+
+      default:
+        fail($sformatf("scenario %0d has unknown kind %0d", index, kind));
+    endcase
+
+    clear_overflow();
+    note($sformatf("scenario %0d passed", index));
+  endtask
+
+  task automatic test_budget();
+    int only;
+    if (!$value$plusargs("scenario=%d", only))
+      only = -1;
+    initial_reset();
+    check_field_first = 1'b1;
+    check_input_complete = 1'b1;
+    framing_enabled = 1'b0;
+    arrival_edge = -1;
+    first_beat_delay = -1.0;
+    load_budget_table();
+
+    // OVERFLOW[5] on its own
+    note("OVERFLOW[5] with no step");
+    expect_write(ADDR_OVERFLOW, FLAG_BUDGET, "OVERFLOW");
+    expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
+    if (only >= budget_count)
+      fail($sformatf("scenario %0d asked for, the table holds %0d", only, budget_count));
+    for (int index = 0; index < budget_count; index++)
+      if (only < 0 || index == only)
+        run_budget_scenario(index);
+  endtask
+
+  // Both periods are whole picoseconds, so their phases repeat after the least common multiple.
+  function automatic realtime clock_grid_ns();
+    longint clk_ps;
+    longint pclk_ps;
+    longint a;
+    longint b;
+    longint r;
+    clk_ps = longint'(clk_period * 1000.0);
+    pclk_ps = longint'(PCLK_PERIOD * 1000.0);
+    a = clk_ps;
+    b = pclk_ps;
+    while (b != 0) begin
+      r = a % b;
+      a = b;
+      b = r;
+    end
+    return real'(clk_ps / a * pclk_ps) / 1000.0;
+  endfunction
+
   // test list, names separated by commas
   function automatic string list_head(input string list);
     for (int i = 0; i < list.len(); i++)
@@ -2122,6 +2660,8 @@
       return 2 * (4 * 4000 * clk_period + 2 * SCAN_CYCLES * SCAN_PERIOD + 2000.0) + 10000.0;
     if (name == "framing")
       return 40000 * clk_period + 20000.0;
+    if (name == "budget")
+      return 100000 * clk_period + 60000.0;
     return 25000 * clk_period + 10000.0;
   endfunction
 
@@ -2154,6 +2694,8 @@
       test_framing();
     else if (name == "last_plane")
       test_last_plane();
+    else if (name == "budget")
+      test_budget();
     else
       fail($sformatf("unknown test '%s'", name));
     note("test done");
@@ -2203,7 +2745,7 @@
     apb_waits_allowed = 0;
     apb_ready_seen = 1'b0;
     steps_since_core_reset = 0;
-    overflow_expected = 4'h0;
+    overflow_expected = 6'h0;
     pclk_period = PCLK_PERIOD;
     pclk_rise = 0.0;
     check_input_complete = 1'b0;
@@ -2216,6 +2758,11 @@
     first_stall_left = -1;
     framing_enabled = 1'b0;
     cycles_expected = 0;
+    ready_stop_beat = -1;
+    steps_base = 0;
+    edge_index = -1;
+    arrival_edge = -1;
+    budget_count = 0;
     segments = 0;
     gate_open = 1'b0;
     stream_accepted = 0;
@@ -2244,7 +2791,7 @@
       clk_period = 0.952;
     functional_clk_period = clk_period;
     if (!$value$plusargs("cases=%s", case_folder))
-      case_folder = "tests/cases";
+      case_folder = "build/catawba_pme_eco2/src/tests/cases";
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
     if (random_state == 0)
       random_state = 1;
@@ -2265,6 +2812,12 @@
       end
     join_none
 
+    // find the common period of both clocks
+    grid_ns = clock_grid_ns();
+    grid_start = 0.0;
+    first_beat_delay = -1.0;
+    note($sformatf("clock phases repeat every %0.3f ns", grid_ns));
+
     // arm the watchdog
     test_list = test_name;
     watchdog_ns = 0.0;

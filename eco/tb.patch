diff -ruN a/tb/catawba_pme_tb.sv b/tb/catawba_pme_tb.sv
--- a/tb/catawba_pme_tb.sv
+++ b/tb/catawba_pme_tb.sv
@@ -50,6 +50,29 @@
   localparam int SATURATE_COLUMN = 8;
   localparam int SATURATE_ROW = 9;
   localparam int SATURATE_DEPTH = 10;
+  localparam int FRAMING_MIXED = 11;
+  localparam int FRAMING_CASES = 1;
+
+  // framing scenarios, numbered as in the model's tables
+  localparam int SCENARIO_WORDS = 16;
+  localparam int MAX_SCENARIOS = 12;
+  localparam int MAX_SEGMENTS = 4;
+  localparam int MAX_POSITIONS = 2048;
+  localparam int NONE = 16'hFFFF;
+  localparam int FIRST_BEAT_STALL = 6;
+  localparam int DRAIN_CYCLES = 40;
+  localparam real FRAMING_FLAG_NS = 1000.0;
+  localparam int IDLE_UNMARKED = 1;
+  localparam int RESET_GOES_ON = 2;
+  localparam int RESET_STOPS = 3;
+  localparam int RESET_MARKED = 4;
+  localparam int RESTART = 5;
+  localparam int RESTART_NEXT = 6;
+  localparam int ENABLE_OFF = 7;
+  localparam int ENABLE_ON = 8;
+  localparam int PAUSE = 9;
+  localparam int BACK_TO_BACK = 10;
+  localparam int DRAIN_OFF = 11;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_SCALE = 12'h004;
@@ -57,11 +80,13 @@
   localparam logic [11:0] ADDR_STEPS = 12'h00C;
   localparam logic [11:0] ADDR_OVERFLOW = 12'h010;
   localparam logic [11:0] ADDR_CYCLES = 12'h014;
+  localparam logic [11:0] ADDR_FRAMING = 12'h020;
 
   localparam logic [31:0] ID_VALUE = 32'h504D4501;
   localparam logic [31:0] SCALE_RESET = 32'h00002AA8;
   localparam logic [31:0] SCALE_MASK = 32'h00003FFF;
   localparam logic [31:0] STATUS_READY = 32'h00000002;
+  localparam logic [31:0] FLAG_FRAMING = 32'h00000010;
 
   // design ports
   logic clk;
@@ -71,9 +96,11 @@
   logic spec_valid;
   logic spec_ready;
   logic [127:0] spec_data;
+  logic spec_first;
   logic field_valid;
   logic field_ready;
   logic [255:0] field_data;
+  logic field_first;
   logic apb_sel;
   logic apb_enable;
   logic apb_write;
@@ -95,9 +122,11 @@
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
@@ -121,14 +150,17 @@
   real watchdog_ns;
 
   // case data
-  logic [127:0] spectrum_mem [CASES * SPECTRUM_BEATS];
-  logic [255:0] field_mem [CASES * FIELD_BEATS];
-  logic [31:0] scale_mem [CASES];
-  logic [3:0] overflow_mem [CASES];
+  logic [127:0] spectrum_mem [(CASES + FRAMING_CASES) * SPECTRUM_BEATS];
+  logic [255:0] field_mem [(CASES + FRAMING_CASES) * FIELD_BEATS];
+  logic [31:0] scale_mem [CASES + FRAMING_CASES];
+  logic [3:0] overflow_mem [CASES + FRAMING_CASES];
   logic [131:0] spectrum_file [SPECTRUM_BEATS];
   logic [259:0] field_file [FIELD_BEATS];
   logic [35:0] word_file [1];
   logic [7:0] digit_file [1];
+  logic [19:0] scenario_file [MAX_SCENARIOS * SCENARIO_WORDS];
+  int scenario_count;
+  int cases_loaded;
 
   // step plan, filled before each stream
   int plan_steps;
@@ -140,6 +172,22 @@
   int pause_beat [PAUSES];
   int pause_cycles [PAUSES];
 
+  // forward-stage stream, filled before each scenario
+  int segments;
+  int segment_case [MAX_SEGMENTS];
+  int segment_first [MAX_SEGMENTS];
+  int segment_count [MAX_SEGMENTS];
+  bit segment_marked [MAX_SEGMENTS];
+  int segment_gap [MAX_SEGMENTS];
+  bit segment_gated [MAX_SEGMENTS];
+  int segment_offered [MAX_SEGMENTS];
+  bit gate_open;
+  int stream_accepted;
+  int accept_cycle [MAX_POSITIONS];
+  realtime accept_time [MAX_POSITIONS];
+  bit ready_after_beat [MAX_POSITIONS];
+  int reset_lost;
+
   // monitor state
   bit monitors_on;
   bit step_abort;
@@ -173,6 +221,13 @@
   int hold_cycles;
   string test_list;
   string tests_left;
+  bit check_field_first;
+  bit field_first_seen;
+  bit field_hold_first;
+  int first_beat_stall;
+  int first_stall_left;
+  bit framing_enabled;
+  int cycles_expected;
 
   // reporting
   task automatic note(input string message);
@@ -198,6 +253,7 @@
       SATURATE_COLUMN: return "saturate_column";
       SATURATE_ROW: return "saturate_row";
       SATURATE_DEPTH: return "saturate_depth";
+      FRAMING_MIXED: return "framing_mixed";
       default: return "unchecked";
     endcase
   endfunction
@@ -289,6 +345,47 @@
     note($sformatf("loaded %0d cases from %s", CASES, case_folder));
   endtask
 
+  function automatic int scenario_word(input int index, input int word);
+    return int'(scenario_file[index * SCENARIO_WORDS + word][15:0]);
+  endfunction
+
+  task automatic load_scenarios(input string folder);
+    string path;
+    int malformed;
+    path = {case_folder, "/", folder, "/scenarios.hex"};
+    require_file(path);
+    for (int i = 0; i < MAX_SCENARIOS * SCENARIO_WORDS; i++)
+      scenario_file[i] = 20'hE_0000;
+    $readmemh(path, scenario_file);
+
+    // count whole lines
+    scenario_count = 0;
+    while (scenario_count < MAX_SCENARIOS && scenario_file[scenario_count * SCENARIO_WORDS][19:16] == 4'h0)
+      scenario_count = scenario_count + 1;
+    if (scenario_count == 0)
+      fail($sformatf("%s holds no scenario", path));
+    malformed = -1;
+    for (int i = MAX_SCENARIOS * SCENARIO_WORDS - 1; i >= 0; i--)
+      if ($isunknown(scenario_file[i]) || (i < scenario_count * SCENARIO_WORDS) != (scenario_file[i][19:16] == 4'h0))
+        malformed = i;
+    if (malformed >= 0)
+      fail($sformatf("%s: word %0d missing or malformed", path, malformed));
+
+    // check the cases it names
+    for (int index = 0; index < scenario_count; index++) begin
+      for (int word = 2; word < 5; word++)
+        if (scenario_word(index, word) != NONE &&
+            (scenario_word(index, word) >= CASES || scale_mem[scenario_word(index, word)] != SCALE_RESET))
+          malformed = index;
+      for (int word = 9; word < 11; word++)
+        if (scenario_word(index, word) != NONE && scenario_word(index, word) >= cases_loaded)
+          malformed = index;
+    end
+    if (malformed >= 0)
+      fail($sformatf("%s: scenario %0d names a case that is not loaded or not at the reset SCALE", path, malformed));
+    note($sformatf("loaded %0d scenarios from %s", scenario_count, path));
+  endtask
+
   // Outputs are sampled and inputs driven on falling edges, so no bench read races a design
   // register or a cell model at the rising edge.
 
@@ -303,6 +400,8 @@
       if (monitors_on && core_reset_edges >= 3)
         fail("spectrum beat accepted while the core is in reset");
     end
+    if (spec_valid && spec_ready_seen && !rst_n)
+      reset_lost = reset_lost + 1;
     if (field_valid_seen && field_ready) begin
       field_fires = field_fires + 1;
       idle_cycles = 0;
@@ -313,6 +412,7 @@
     // arm the hold check
     field_hold = monitors_on && rst_n && field_valid_seen && !field_ready;
     field_hold_data = field_data_seen;
+    field_hold_first = field_first_seen;
 
     // count edges in reset
     if (!rst_n)
@@ -338,6 +438,7 @@
     spec_ready_seen = spec_ready;
     field_valid_seen = field_valid;
     field_data_seen = field_data;
+    field_first_seen = field_first === 1'b1;
     if (monitors_on) begin
 
       // check outputs in reset
@@ -357,6 +458,14 @@
       if (field_hold && (field_valid !== 1'b1 || field_data !== field_hold_data))
         fail($sformatf("field beat changed while stalled: valid %b data %h, held %h",
                        field_valid, field_data, field_hold_data));
+
+      // check field_first against its beat
+      if (check_field_first && field_hold && field_first !== field_hold_first)
+        fail($sformatf("field_first changed from %b to %b while its beat was stalled", field_hold_first, field_first));
+      if (check_field_first && field_valid !== 1'b1 && field_first !== 1'b0)
+        fail($sformatf("field_first %b with field_valid %b", field_first, field_valid));
+      if (check_field_first && field_valid === 1'b1 && $isunknown(field_first))
+        fail("field_first unknown with a field beat");
     end
   end
 
@@ -619,6 +728,16 @@
           stall_last_beat = 1'b0;
         end
 
+        // hold off beat 0 of each step for a few cycles
+        if (first_beat_stall > 0 && field_valid === 1'b1 && total % FIELD_BEATS == 0) begin
+          if (first_stall_left < 0)
+            first_stall_left = first_beat_stall;
+          if (first_stall_left > 0) begin
+            field_ready = 1'b0;
+            first_stall_left = first_stall_left - 1;
+          end
+        end
+
         // hold the last beat until the step has its planned length
         if (hold_cycles > 0 && field_valid === 1'b1 && total % FIELD_BEATS == FIELD_BEATS - 1) begin
           step = total / FIELD_BEATS;
@@ -637,6 +756,10 @@
         if (field_valid === 1'b1 && field_ready) begin
           step = total / FIELD_BEATS;
           beat = total % FIELD_BEATS;
+          if (check_field_first && field_first !== (beat == 0))
+            fail($sformatf("field_first %b with field beat %0d of step %0d", field_first, beat, step));
+          if (beat == 0)
+            first_stall_left = -1;
           if (plan_expect[step] >= 0) begin
             expected = field_mem[plan_expect[step] * FIELD_BEATS + beat];
             if (field_data !== expected)
@@ -1280,6 +1403,398 @@
     check_status(step_cycles(0));
   endtask
 
+  // forward-stage stream
+  // Positions count the beats accepted since the stream started, as the model counts them. The
+  // driver goes on through a core reset, like a neighbour that does not share it.
+  task automatic add_segment(input int spectrum_case, input int first, input int count, input bit marked,
+                             input int gap, input bit gated);
+    if (segments >= MAX_SEGMENTS)
+      fail("too many stream segments");
+    segment_case[segments] = spectrum_case;
+    segment_first[segments] = first;
+    segment_count[segments] = count;
+    segment_marked[segments] = marked;
+    segment_gap[segments] = gap;
+    segment_gated[segments] = gated;
+    segment_offered[segments] = -1;
+    segments = segments + 1;
+  endtask
+
+  function automatic int stream_beats();
+    int total;
+    total = 0;
+    for (int i = 0; i < segments; i++)
+      total = total + segment_count[i];
+    return total;
+  endfunction
+
+  task automatic send_segments();
+    int total;
+    int accepted;
+    int offered;
+    int segment;
+    int segment_start;
+    int gap_left;
+    int beat;
+    total = stream_beats();
+    stream_base = spec_fires;
+    stream_accepted = 0;
+    reset_lost = 0;
+    offered = -1;
+    segment = 0;
+    segment_start = 0;
+    gap_left = segment_gap[0];
+    spectrum_active = 1'b1;
+    forever begin
+      @(negedge clk);
+      accepted = spec_fires - stream_base;
+
+      // record each accepted beat
+      while (stream_accepted < accepted) begin
+        if (stream_accepted >= MAX_POSITIONS)
+          fail("stream longer than the bench records");
+        accept_cycle[stream_accepted] = clk_cycle;
+        accept_time[stream_accepted] = $realtime - clk_period / 2.0;
+        ready_after_beat[stream_accepted] = spec_ready === 1'b1;
+        for (int step = 0; step < plan_steps; step++)
+          if (plan_position[step] == stream_accepted)
+            first_cycle[step] = clk_cycle;
+        stream_accepted = stream_accepted + 1;
+      end
+      if (accepted >= total)
+        break;
+
+      // move to the next segment
+      if (accepted == segment_start + segment_count[segment]) begin
+        segment_start = segment_start + segment_count[segment];
+        segment = segment + 1;
+        gap_left = segment_gap[segment];
+      end
+
+      // offer the next beat, after the segment's pause and gate
+      if (accepted != offered) begin
+        if (accepted == segment_start && (gap_left > 0 || (segment_gated[segment] && !gate_open))) begin
+          spec_valid = 1'b0;
+          spec_first = 1'b0;
+          if (gap_left > 0)
+            gap_left = gap_left - 1;
+        end else begin
+          beat = segment_first[segment] + accepted - segment_start;
+          spec_valid = 1'b1;
+          spec_first = segment_marked[segment] && beat == 0;
+          spec_data = spectrum_mem[segment_case[segment] * SPECTRUM_BEATS + beat];
+          if (accepted == segment_start)
+            segment_offered[segment] = clk_cycle;
+          offered = accepted;
+        end
+      end
+    end
+    spec_valid = 1'b0;
+    spec_first = 1'b0;
+    spectrum_active = 1'b0;
+  endtask
+
+  function automatic int segment_position(input int segment);
+    int position;
+    position = 0;
+    for (int i = 0; i < segment; i++)
+      position = position + segment_count[i];
+    return position;
+  endfunction
+
+  // Cycles that a segment's first beat stood on the port before it was accepted
+  function automatic int first_beat_waits(input int segment);
+    return accept_cycle[segment_position(segment)] - segment_offered[segment] - 1;
+  endfunction
+
+  task automatic wait_positions(input int count);
+    while (stream_accepted < count)
+      @(negedge clk);
+  endtask
+
+  // framing register and flag
+  task automatic program_framing(input logic [31:0] value);
+    expect_write(ADDR_FRAMING, value, "FRAMING");
+    expect_read(ADDR_FRAMING, value & 32'h1, "FRAMING");
+    wait_configured();
+    framing_enabled = value[0];
+    note($sformatf("FRAMING %s programmed", hex32(value)));
+  endtask
+
+  // A read is decided at the end of its setup cycle, which comes after the call, so a read called
+  // after the deadline that still shows the flag clear is late.
+  task automatic expect_framing_error(input int position);
+    realtime deadline;
+    realtime called;
+    logic [31:0] data;
+    bit error;
+    wait_positions(position + 1);
+    deadline = accept_time[position] + FRAMING_FLAG_NS;
+    forever begin
+      called = $realtime;
+      register_read(ADDR_OVERFLOW, data, error);
+      if (error)
+        fail("read of OVERFLOW gave apb_slverr");
+      if ((data & FLAG_FRAMING) == FLAG_FRAMING)
+        break;
+      if (called >= deadline)
+        fail($sformatf("OVERFLOW reads %s %0.1f ns after the framing error at beat %0d", hex32(data),
+                       called - accept_time[position], position));
+    end
+    note($sformatf("OVERFLOW[4] seen %0.1f ns after the framing error at beat %0d", $realtime - accept_time[position],
+                   position));
+  endtask
+
+  task automatic pulse_core_reset();
+    realtime start;
+    rst_n = 1'b0;
+    start = $realtime;
+    steps_since_core_reset = 0;
+    cycles_expected = 0;
+    note($sformatf("rst_n asserted after %0d spectrum beats of the stream", stream_accepted));
+    #(RESET_NS);
+    rst_n = 1'b1;
+    note($sformatf("rst_n released, %0d beats accepted in its first edges", reset_lost));
+  endtask
+
+  function automatic string kind_name(input int kind);
+    case (kind)
+      IDLE_UNMARKED: return "unmarked beats while idle";
+      RESET_GOES_ON: return "core reset while the forward stage goes on";
+      RESET_STOPS: return "core reset, forward stage stops after beat 575";
+      RESET_MARKED: return "marked beat from the first cycle after a core reset";
+      RESTART: return "forward-stage restart";
+      RESTART_NEXT: return "forward-stage restart, then a stalled marked beat";
+      ENABLE_OFF: return "check turned off during a step";
+      ENABLE_ON: return "check turned on during a step";
+      PAUSE: return "spec_valid pause after beat 511";
+      BACK_TO_BACK: return "two steps back to back";
+      DRAIN_OFF: return "check turned off during a drain";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  // scenarios
+  task automatic run_scenario(input int index);
+    int kind;
+    bit check;
+    int first_case;
+    int second_case;
+    int third_case;
+    int at;
+    int extra;
+    int ready;
+    int error_position;
+    logic [31:0] overflow;
+    int fields_before;
+    kind = scenario_word(index, 0);
+    check = scenario_word(index, 1) != 0;
+    first_case = scenario_word(index, 2);
+    second_case = scenario_word(index, 3);
+    third_case = scenario_word(index, 4);
+    at = scenario_word(index, 5);
+    extra = scenario_word(index, 6);
+    ready = scenario_word(index, 7);
+    error_position = scenario_word(index, 13);
+    overflow = scenario_word(index, 14);
+    note($sformatf("scenario %0d: %s, check %0d, at beat %0d", index, kind_name(kind), check, at));
+
+    // set the check while idle
+    if (framing_enabled != check)
+      program_framing({31'h0, check});
+
+    // build the stream
+    segments = 0;
+    gate_open = 1'b0;
+    case (kind)
+      IDLE_UNMARKED: begin
+        add_segment(second_case, at, extra, 1'b0, 0, 1'b0);
+        add_segment(first_case, 0, SPECTRUM_BEATS, 1'b1, 0, 1'b0);
+      end
+      RESET_GOES_ON, RESET_STOPS: begin
+        add_segment(first_case, 0, SPECTRUM_BEATS, 1'b1, 0, 1'b0);
+        if (kind == RESET_GOES_ON)
+          add_segment(second_case, 0, SPECTRUM_BEATS, 1'b1, 0, 1'b0);
+      end
+      RESET_MARKED:
+        add_segment(first_case, 0, SPECTRUM_BEATS, 1'b1, 0, 1'b1);
+      RESTART, RESTART_NEXT, DRAIN_OFF: begin
+        add_segment(first_case, 0, at, 1'b1, 0, 1'b0);
+        add_segment(second_case, 0, SPECTRUM_BEATS, 1'b1, 0, kind == DRAIN_OFF);
+        if (kind == RESTART_NEXT)
+          add_segment(third_case, 0, SPECTRUM_BEATS, 1'b1, 0, 1'b0);
+      end
+      ENABLE_OFF: begin
+        add_segment(first_case, 0, at, 1'b1, 0, 1'b0);
+        add_segment(second_case, 0, SPECTRUM_BEATS - at, 1'b1, 0, 1'b1);
+      end
+      ENABLE_ON: begin
+        add_segment(first_case, 0, at, 1'b0, 0, 1'b0);
+        add_segment(second_case, 0, SPECTRUM_BEATS, 1'b1, 0, 1'b1);
+      end
+      PAUSE: begin
+        add_segment(first_case, 0, at + 1, 1'b1, 0, 1'b0);
+        add_segment(first_case, at + 1, SPECTRUM_BEATS - at - 1, 1'b0, extra, 1'b0);
+      end
+      BACK_TO_BACK: begin
+        add_segment(first_case, 0, SPECTRUM_BEATS, 1'b1, 0, 1'b0);
+        add_segment(second_case, 0, SPECTRUM_BEATS, 1'b1, 0, 1'b0);
+      end
+      default:
+        fail($sformatf("scenario %0d has unknown kind %0d", index, kind));
+    endcase
+    if (stream_beats() != scenario_word(index, 15))
+      fail($sformatf("scenario %0d streams %0d beats, the model framed %0d", index, stream_beats(),
+                     scenario_word(index, 15)));
+
+    // The mixed case must be what the stream sends when the check is off at the restart.
+    if (kind == ENABLE_OFF) begin
+      for (int beat = 0; beat < SPECTRUM_BEATS; beat++)
+        if (spectrum_mem[scenario_word(index, 9) * SPECTRUM_BEATS + beat] !==
+            (beat < at ? spectrum_mem[first_case * SPECTRUM_BEATS + beat]
+                       : spectrum_mem[second_case * SPECTRUM_BEATS + beat - at]))
+          fail($sformatf("case %s differs from the stream at beat %0d", case_name(scenario_word(index, 9)), beat));
+    end
+
+    // plan the steps that the model completes
+    plan_steps = scenario_word(index, 8);
+    if (plan_steps > 2)
+      fail($sformatf("scenario %0d completes %0d steps", index, plan_steps));
+    for (int step = 0; step < plan_steps; step++) begin
+      plan_expect[step] = scenario_word(index, 9 + step);
+      plan_position[step] = scenario_word(index, 11 + step);
+      first_cycle[step] = -1;
+      last_cycle[step] = -1;
+      note($sformatf("expecting step %0d (%s) from stream beat %0d", step, case_name(plan_expect[step]),
+                     plan_position[step]));
+    end
+    first_beat_stall = ready < 100 ? FIRST_BEAT_STALL : 0;
+    first_stall_left = -1;
+    fields_before = field_fires;
+
+    // stream, check and act
+    fork
+      send_segments();
+      if (plan_steps > 0)
+        check_fields(ready);
+      else
+        field_ready = 1'b1;
+      begin
+        case (kind)
+          RESET_GOES_ON, RESET_STOPS: begin
+            wait_positions(at);
+            pulse_core_reset();
+          end
+          RESET_MARKED: begin
+            @(negedge clk);
+            pulse_core_reset();
+            gate_open = 1'b1;
+          end
+          ENABLE_OFF, ENABLE_ON: begin
+            wait_positions(extra);
+            program_framing({31'h0, !check});
+            note($sformatf("FRAMING reached the core by stream beat %0d", stream_accepted));
+            gate_open = 1'b1;
+          end
+
+          // Release the marked beat just after a falling pclk edge, so that the write that
+          // follows reaches the core about 20 ns into the 40-cycle drain.
+          DRAIN_OFF: begin
+            wait_positions(at);
+            @(negedge pclk);
+            gate_open = 1'b1;
+            wait_positions(at + 1);
+            note($sformatf("marked beat accepted, FRAMING write started %0.1f ns later",
+                           $realtime - accept_time[at]));
+            program_framing(32'h0);
+          end
+          default: ;
+        endcase
+
+        // Beats taken in the first edges of a core reset are lost, so the first dropped beat
+        // comes that many positions later.
+        if (error_position != NONE) begin
+          expect_framing_error(error_position + reset_lost);
+
+          // A status sent for a framing error alone leaves STEPS and CYCLES as they were.
+          if (field_fires != fields_before)
+            fail("field beats came before STEPS could be checked after the framing error");
+          expect_read(ADDR_STEPS, steps_since_core_reset, "STEPS");
+          expect_read(ADDR_CYCLES, cycles_expected, "CYCLES");
+        end
+      end
+    join
+
+    // abandon and stall rules
+    if (kind == RESTART || kind == RESTART_NEXT || kind == ENABLE_ON || kind == DRAIN_OFF) begin
+      if (ready_after_beat[error_position])
+        fail($sformatf("spec_ready high in the cycle after the marked beat %0d", error_position));
+      if (accept_cycle[error_position + 1] - accept_cycle[error_position] != DRAIN_CYCLES + 1)
+        fail($sformatf("beat 1 of the new step accepted %0d cycles after the marked beat, %0d expected",
+                       accept_cycle[error_position + 1] - accept_cycle[error_position], DRAIN_CYCLES + 1));
+    end
+    if (kind == RESTART_NEXT || kind == RESET_MARKED) begin
+      if (first_beat_waits(segments - 1) < 1)
+        fail("the marked beat was never stalled, so the scenario missed its purpose");
+      note($sformatf("marked beat stalled for %0d cycles and taken as beat 0", first_beat_waits(segments - 1)));
+    end
+    if (plan_steps == 2 && first_cycle[1] <= last_cycle[0])
+      fail($sformatf("step 1 started in cycle %0d, before step 0 ended in cycle %0d", first_cycle[1], last_cycle[0]));
+
+    // status and flags
+    if (plan_steps > 0) begin
+      check_status(step_cycles(plan_steps - 1));
+      cycles_expected = step_cycles(plan_steps - 1) > 4095 ? 4095 : step_cycles(plan_steps - 1);
+    end else begin
+      poll_read(ADDR_STEPS, steps_since_core_reset, "STEPS");
+      expect_read(ADDR_CYCLES, cycles_expected, "CYCLES");
+      if (field_fires != fields_before)
+        fail($sformatf("%0d field beats from a scenario that completes no step", field_fires - fields_before));
+    end
+    poll_read(ADDR_OVERFLOW, overflow, "OVERFLOW");
+    if (overflow != 0) begin
+      expect_write(ADDR_OVERFLOW, overflow, "OVERFLOW");
+      expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
+    end
+    note($sformatf("scenario %0d passed, OVERFLOW %s cleared", index, hex32(overflow)));
+  endtask
+
+  task automatic test_framing();
+    initial_reset();
+    check_field_first = 1'b1;
+    check_input_complete = 1'b1;
+    load_case(FRAMING_MIXED);
+    cases_loaded = CASES + FRAMING_CASES;
+    load_scenarios("framing");
+
+    // FRAMING and its unmapped neighbours
+    note("FRAMING register");
+    expect_read(ADDR_FRAMING, 32'h0, "FRAMING");
+    expect_write(ADDR_FRAMING, 32'hFFFF_FFFE, "FRAMING");
+    expect_read(ADDR_FRAMING, 32'h0, "FRAMING");
+    expect_write(ADDR_FRAMING, 32'hFFFF_FFFF, "FRAMING");
+    expect_read(ADDR_FRAMING, 32'h1, "FRAMING");
+    expect_read_error(12'h018);
+    expect_read_error(12'h01C);
+    expect_write_error(12'h018, 32'h0000_0000);
+    expect_write_error(12'h01C, 32'h0000_0000);
+    expect_read(ADDR_FRAMING, 32'h1, "FRAMING");
+    program_framing(32'h0);
+    expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
+
+    for (int index = 0; index < scenario_count; index++)
+      run_scenario(index);
+  endtask
+
+  task automatic test_last_plane();
+    initial_reset();
+    check_field_first = 1'b1;
+    check_input_complete = 1'b1;
+    load_scenarios("last_plane");
+    for (int index = 0; index < scenario_count; index++)
+      run_scenario(index);
+  endtask
+
   // APB reset at a status launch
   // Phase of a time against pclk, in steps of half a clk period
   function automatic int pclk_phase(input realtime at);
@@ -1360,6 +1875,43 @@
     program_scale(scale_mem[SATURATE]);
   endtask
 
+  // One framing error whose status launch meets preset_n in the given phase. The unmarked beat is
+  // offered at a falling edge while the engine waits for beat 0, and taken at the rising edge after.
+  task automatic launch_framing_trial(input int phase, inout int lost, inout string phases);
+    int wait_cycles;
+    int fires;
+    realtime launch;
+    realtime release_time;
+
+    // find the first cycle after the lead that puts the launch in the phase
+    @(negedge clk);
+    wait_cycles = int'(LAUNCH_LEAD_NS / clk_period) + 2;
+    while (pclk_phase($realtime + (wait_cycles + 0.5 + LAUNCH_CYCLES) * clk_period) != phase)
+      wait_cycles = wait_cycles + 1;
+    launch = $realtime + (wait_cycles + 0.5 + LAUNCH_CYCLES) * clk_period;
+    fires = spec_fires;
+
+    // pulse preset_n and send the unmarked beat
+    fork
+      apb_reset_before(launch, release_time);
+      begin
+        repeat (wait_cycles) @(negedge clk);
+        spec_valid = 1'b1;
+        spec_first = 1'b0;
+        spec_data = spectrum_mem[RANDOM_A * SPECTRUM_BEATS + 1];
+        @(negedge clk);
+        spec_valid = 1'b0;
+        if (spec_fires != fires + 1)
+          fail("the unmarked beat was not taken in its planned cycle");
+      end
+    join
+
+    // check the flag, then turn the check on again
+    read_flags_after(release_time, FLAG_FRAMING, "framing error", lost, phases, phase);
+    check_status(LAUNCH_STEP_CYCLES);
+    program_framing(32'h1);
+  endtask
+
   task automatic test_reset_launch();
     int lost;
     string phases;
@@ -1380,6 +1932,14 @@
     for (int phase = 0; phase < LAUNCH_PHASES; phase++)
       launch_step_trial(phase, LAUNCH_STEP_CYCLES, lost, phases);
 
+    // sweep the launch of a framing error's status
+    program_framing(32'h1);
+    note($sformatf("preset_n falls %0.1f ns before the status launch of a framing error, in %0d phases",
+                   LAUNCH_LEAD_NS, LAUNCH_PHASES));
+    for (int phase = 0; phase < LAUNCH_PHASES; phase++)
+      launch_framing_trial(phase, lost, phases);
+    program_framing(32'h0);
+
     // report the lost launches
     if (lost > 0)
       fail($sformatf("flags lost at %0d launches: %s", lost, phases));
@@ -1560,6 +2120,8 @@
       return 2 * LAUNCH_PHASES * (4000 * clk_period + FLAG_READ_NS + 2000.0) + 10000.0;
     if (name == "scan")
       return 2 * (4 * 4000 * clk_period + 2 * SCAN_CYCLES * SCAN_PERIOD + 2000.0) + 10000.0;
+    if (name == "framing")
+      return 40000 * clk_period + 20000.0;
     return 25000 * clk_period + 10000.0;
   endfunction
 
@@ -1588,6 +2150,10 @@
       test_scan();
     else if (name == "input_pause")
       test_input_pause();
+    else if (name == "framing")
+      test_framing();
+    else if (name == "last_plane")
+      test_last_plane();
     else
       fail($sformatf("unknown test '%s'", name));
     note("test done");
@@ -1604,6 +2170,7 @@
     preset_n = 1'b0;
     spec_valid = 1'b0;
     spec_data = '0;
+    spec_first = 1'b0;
     field_ready = 1'b0;
     apb_sel = 1'b0;
     apb_enable = 1'b0;
@@ -1642,6 +2209,19 @@
     check_input_complete = 1'b0;
     stream_base = 0;
     hold_cycles = 0;
+    check_field_first = 1'b0;
+    field_first_seen = 1'b0;
+    field_hold_first = 1'b0;
+    first_beat_stall = 0;
+    first_stall_left = -1;
+    framing_enabled = 1'b0;
+    cycles_expected = 0;
+    segments = 0;
+    gate_open = 1'b0;
+    stream_accepted = 0;
+    reset_lost = 0;
+    scenario_count = 0;
+    cases_loaded = CASES;
     plan_steps = 0;
     for (int step = 0; step < MAX_STEPS; step++) begin
       plan_spectrum[step] = 0;

// Catawba-PME top-level testbench
`timescale 1ns / 1ps

module catawba_pme_tb;

  localparam int SPECTRUM_BEATS = 576;
  localparam int FIELD_BEATS = 768;
  localparam int CASES = 11;
  localparam int MAX_STEPS = 8;
  localparam int STEP_LIMIT = 3200;
  localparam int IDLE_LIMIT = 5000;
  localparam int APB_TIMEOUT = 16;
  localparam int POLL_TRIES = 40;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_NS = 50.0;

  // The pclk phase is an odd number of picoseconds, so its edges never meet a clk edge at 0.952 ns.
  localparam real PCLK_PHASE = 3.301;

  // APB reset at a status launch
  // pclk runs at 10.5 clk periods, so 21 starts put the launch edge in 21 phases 476 ps apart.
  // The launch cycle starts one clk edge after the edge that accepts the last field beat, or the
  // beat that raises a framing error. The interface gives no count for it, so it was measured
  // once on the RTL.
  localparam real LAUNCH_PCLK_PERIOD = 9.996;
  localparam int LAUNCH_PHASES = 21;
  localparam int LAUNCH_CYCLES = 1;
  localparam int LAUNCH_STEP_CYCLES = 2400;
  localparam real LAUNCH_LEAD_NS = 26.0;
  localparam real LAUNCH_RESET_NS = 80.0;
  localparam real FLAG_READ_NS = 2000.0;

  // scan shift and capture
  localparam real SCAN_PERIOD = 10.0;
  localparam int SCAN_CYCLES = 300;
  localparam int SCAN_BURST_MAX = 30;
  localparam int SCAN_AFTER_BEAT0 = 700;

  // pauses in the spectrum
  localparam int PAUSES = 2;

  localparam int RANDOM_A = 0;
  localparam int RANDOM_B = 1;
  localparam int RANDOM_C = 2;
  localparam int DISTINCT = 3;
  localparam int SATURATE = 4;
  localparam int SCALE_ALT = 5;
  localparam int IMPULSE = 6;
  localparam int SATURATE_IK = 7;
  localparam int SATURATE_COLUMN = 8;
  localparam int SATURATE_ROW = 9;
  localparam int SATURATE_DEPTH = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCALE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STEPS = 12'h00C;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h010;
  localparam logic [11:0] ADDR_CYCLES = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h504D4501;
  localparam logic [31:0] SCALE_RESET = 32'h00002AA8;
  localparam logic [31:0] SCALE_MASK = 32'h00003FFF;
  localparam logic [31:0] STATUS_READY = 32'h00000002;

  // design ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic preset_n;
  logic spec_valid;
  logic spec_ready;
  logic [127:0] spec_data;
  logic field_valid;
  logic field_ready;
  logic [255:0] field_data;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  catawba_pme dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .preset_n(preset_n),
    .spec_valid(spec_valid),
    .spec_ready(spec_ready),
    .spec_data(spec_data),
    .field_valid(field_valid),
    .field_ready(field_ready),
    .field_data(field_data),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // options
  string test_name;
  string case_folder;
  int unsigned seed;
  real clk_period;
  real functional_clk_period;
  real watchdog_ns;

  // case data
  logic [127:0] spectrum_mem [CASES * SPECTRUM_BEATS];
  logic [255:0] field_mem [CASES * FIELD_BEATS];
  logic [31:0] scale_mem [CASES];
  logic [3:0] overflow_mem [CASES];
  logic [131:0] spectrum_file [SPECTRUM_BEATS];
  logic [259:0] field_file [FIELD_BEATS];
  logic [35:0] word_file [1];
  logic [7:0] digit_file [1];

  // step plan, filled before each stream
  int plan_steps;
  int plan_spectrum [MAX_STEPS];
  int plan_expect [MAX_STEPS];
  int first_cycle [MAX_STEPS];
  int last_cycle [MAX_STEPS];
  int plan_position [MAX_STEPS];
  int pause_beat [PAUSES];
  int pause_cycles [PAUSES];

  // monitor state
  bit monitors_on;
  bit step_abort;
  bit spectrum_active;
  bit checker_active;
  int clk_cycle;
  int spec_fires;
  int field_fires;
  int idle_cycles;
  int core_reset_edges;
  int apb_reset_edges;
  int pclk_since_core_release;
  bit core_release_pending;
  bit spec_ready_seen;
  bit field_valid_seen;
  logic [255:0] field_data_seen;
  bit field_hold;
  bit stall_last_beat;
  logic [255:0] field_hold_data;
  int apb_completions;
  logic [31:0] scale_programmed;
  int apb_waits_allowed;
  bit apb_ready_seen;
  int steps_since_core_reset;
  logic [3:0] overflow_expected;
  int unsigned random_state;
  real pclk_period;
  realtime pclk_rise;
  bit check_input_complete;
  int stream_base;
  int hold_cycles;
  string test_list;
  string tests_left;

  // reporting
  task automatic note(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endtask

  task automatic fail(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string case_name(input int index);
    case (index)
      RANDOM_A: return "random_a";
      RANDOM_B: return "random_b";
      RANDOM_C: return "random_c";
      DISTINCT: return "distinct";
      SATURATE: return "saturate";
      SCALE_ALT: return "scale_alt";
      IMPULSE: return "impulse";
      SATURATE_IK: return "saturate_ik";
      SATURATE_COLUMN: return "saturate_column";
      SATURATE_ROW: return "saturate_row";
      SATURATE_DEPTH: return "saturate_depth";
      default: return "unchecked";
    endcase
  endfunction

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  // random numbers, xorshift32 so every simulator draws the same sequence
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    if (percent >= 100)
      return 1'b1;
    return (next_random() % 100) < percent;
  endfunction

  // case files
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(input int index);
    string folder;
    folder = {case_folder, "/", case_name(index)};

    // read the spectrum
    require_file({folder, "/spectrum.hex"});
    for (int i = 0; i < SPECTRUM_BEATS; i++)
      spectrum_file[i] = {4'hE, 128'h0};
    $readmemh({folder, "/spectrum.hex"}, spectrum_file);
    for (int i = 0; i < SPECTRUM_BEATS; i++) begin
      if ($isunknown(spectrum_file[i]) || spectrum_file[i][131:128] != 4'h0)
        fail($sformatf("%s/spectrum.hex: line %0d missing or malformed", folder, i));
      spectrum_mem[index * SPECTRUM_BEATS + i] = spectrum_file[i][127:0];
    end

    // read the fields
    require_file({folder, "/fields.hex"});
    for (int i = 0; i < FIELD_BEATS; i++)
      field_file[i] = {4'hE, 256'h0};
    $readmemh({folder, "/fields.hex"}, field_file);
    for (int i = 0; i < FIELD_BEATS; i++) begin
      if ($isunknown(field_file[i]) || field_file[i][259:256] != 4'h0)
        fail($sformatf("%s/fields.hex: line %0d missing or malformed", folder, i));
      field_mem[index * FIELD_BEATS + i] = field_file[i][255:0];
    end

    // read scale and flags
    require_file({folder, "/scale.hex"});
    word_file[0] = 36'hE_0000_0000;
    $readmemh({folder, "/scale.hex"}, word_file);
    if ($isunknown(word_file[0]) || word_file[0][35:32] != 4'h0)
      fail($sformatf("%s/scale.hex: missing or malformed", folder));
    scale_mem[index] = word_file[0][31:0];
    require_file({folder, "/overflow.hex"});
    digit_file[0] = 8'hEE;
    $readmemh({folder, "/overflow.hex"}, digit_file);
    if ($isunknown(digit_file[0]) || digit_file[0][7:4] != 4'h0)
      fail($sformatf("%s/overflow.hex: missing or malformed", folder));
    overflow_mem[index] = digit_file[0][3:0];
  endtask

  function automatic bit same_spectrum(input int first, input int second);
    for (int i = 0; i < SPECTRUM_BEATS; i++)
      if (spectrum_mem[first * SPECTRUM_BEATS + i] != spectrum_mem[second * SPECTRUM_BEATS + i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic load_cases();
    for (int index = 0; index < CASES; index++)
      load_case(index);
    if (!same_spectrum(RANDOM_A, SCALE_ALT))
      fail("scale_alt does not carry the spectrum of random_a");
    if (scale_mem[RANDOM_A] != SCALE_RESET)
      fail($sformatf("random_a has SCALE %s, the reset value is needed", hex32(scale_mem[RANDOM_A])));
    if (scale_mem[SCALE_ALT] == SCALE_RESET)
      fail("scale_alt has the reset SCALE");
    note($sformatf("loaded %0d cases from %s", CASES, case_folder));
  endtask

  // Outputs are sampled and inputs driven on falling edges, so no bench read races a design
  // register or a cell model at the rising edge.

  // clk domain monitors
  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;

    // count accepted beats
    if (spec_valid && spec_ready_seen) begin
      spec_fires = spec_fires + 1;
      idle_cycles = 0;
      if (monitors_on && core_reset_edges >= 3)
        fail("spectrum beat accepted while the core is in reset");
    end
    if (field_valid_seen && field_ready) begin
      field_fires = field_fires + 1;
      idle_cycles = 0;
      if (monitors_on && rst_n && core_reset_edges == 0 && !checker_active)
        fail("field beat accepted with no step in flight");
    end

    // arm the hold check
    field_hold = monitors_on && rst_n && field_valid_seen && !field_ready;
    field_hold_data = field_data_seen;

    // count edges in reset
    if (!rst_n)
      core_reset_edges = core_reset_edges < 1000 ? core_reset_edges + 1 : core_reset_edges;
    else
      core_reset_edges = 0;

    // catch a stalled step
    if (spectrum_active || checker_active) begin
      idle_cycles = idle_cycles + 1;
      if (idle_cycles > IDLE_LIMIT)
        fail($sformatf("no beat moved for %0d cycles (spectrum beats %0d, field beats %0d)",
                       IDLE_LIMIT, spec_fires, field_fires));
    end else begin
      idle_cycles = 0;
    end
  end

  always @(negedge clk) begin
    if (monitors_on && core_reset_edges > 1 && ((spec_ready === 1'b1 && !spec_ready_seen) ||
                                                 (field_valid === 1'b1 && !field_valid_seen)))
      fail("spec_ready or field_valid rose after the synchronized rst_n asserted");
    spec_ready_seen = spec_ready;
    field_valid_seen = field_valid;
    field_data_seen = field_data;
    if (monitors_on) begin

      // check outputs in reset
      if (!rst_n && core_reset_edges >= 3 && (spec_ready !== 1'b0 || field_valid !== 1'b0))
        fail($sformatf("spec_ready %b field_valid %b after %0d clk edges in reset",
                       spec_ready, field_valid, core_reset_edges));

      // check the configuration round trip after release
      if (core_release_pending && spec_ready === 1'b1) begin
        if (pclk_since_core_release < 2)
          fail($sformatf("spec_ready rose %0d pclk edges after rst_n release, before a configuration could arrive",
                         pclk_since_core_release));
        core_release_pending = 1'b0;
      end

      // check a stalled field beat is held
      if (field_hold && (field_valid !== 1'b1 || field_data !== field_hold_data))
        fail($sformatf("field beat changed while stalled: valid %b data %h, held %h",
                       field_valid, field_data, field_hold_data));
    end
  end

  // The first transfer after preset_n rises may meet the synchronizer still holding the reset.
  always @(posedge preset_n)
    apb_waits_allowed = 2;

  always @(posedge rst_n) begin
    core_release_pending = 1'b1;
    pclk_since_core_release = 0;
  end

  // pclk domain monitors
  always @(posedge pclk) begin
    pclk_rise = $realtime;
    pclk_since_core_release = pclk_since_core_release + 1;
    if (!preset_n)
      apb_reset_edges = apb_reset_edges < 1000 ? apb_reset_edges + 1 : apb_reset_edges;
    else
      apb_reset_edges = 0;
  end

  always @(negedge pclk) begin
    if (monitors_on && !preset_n && apb_reset_edges >= 3 && apb_ready !== 1'b0)
      fail($sformatf("apb_ready %b after %0d pclk edges in reset", apb_ready, apb_reset_edges));
    if (monitors_on && apb_reset_edges > 1 && apb_ready === 1'b1 && !apb_ready_seen)
      fail("apb_ready rose after the synchronized preset_n asserted");
    apb_ready_seen = apb_ready === 1'b1;
  end

  // APB transfers
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit error);
    int waits;
    int allowed;

    // setup phase
    @(negedge pclk);
    allowed = apb_waits_allowed;
    apb_waits_allowed = 0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;

    // access phase
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    while (apb_ready !== 1'b1) begin
      @(negedge pclk);
      waits = waits + 1;
      if (waits > APB_TIMEOUT)
        fail($sformatf("APB %s of 0x%03h got no apb_ready", write ? "write" : "read", address));
    end
    read_data = apb_rdata;
    error = apb_slverr;
    if (waits > allowed)
      fail($sformatf("APB transfer to 0x%03h took %0d wait states", address, waits));
    if (waits > 0)
      note($sformatf("first transfer after preset_n took %0d wait states", waits));
    @(posedge pclk);
    apb_completions = apb_completions + 1;

    // back to idle
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    register_access(1'b0, address, 32'h0, data, error);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    register_read(address, data, error);
    if (error)
      fail($sformatf("read of %s gave apb_slverr", what));
    if (data !== value)
      fail($sformatf("%s reads %s, expected %s", what, hex32(data), hex32(value)));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input string what);
    bit error;
    register_write(address, value, error);
    if (error)
      fail($sformatf("write of %s to %s gave apb_slverr", hex32(value), what));
  endtask

  task automatic expect_read_error(input logic [11:0] address);
    logic [31:0] data;
    bit error;
    register_read(address, data, error);
    if (error !== 1'b1)
      fail($sformatf("read of 0x%03h ended without apb_slverr", address));
    if (data !== 32'h0)
      fail($sformatf("read of 0x%03h gave apb_slverr with data %s", address, hex32(data)));
  endtask

  task automatic expect_write_error(input logic [11:0] address, input logic [31:0] value);
    bit error;
    register_write(address, value, error);
    if (error !== 1'b1)
      fail($sformatf("write of %s to 0x%03h ended without apb_slverr", hex32(value), address));
  endtask

  task automatic poll_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    int tries;
    tries = 0;
    data = ~value;
    while (data !== value) begin
      register_read(address, data, error);
      if (error)
        fail($sformatf("read of %s gave apb_slverr", what));
      tries = tries + 1;
      if (data !== value && tries >= POLL_TRIES)
        fail($sformatf("%s reads %s after %0d reads, expected %s", what, hex32(data), tries, hex32(value)));
    end
  endtask

  // Two clean STATUS reads in a row are required, because a reader could fall between the
  // APB side seeing the core alive and it raising the request.
  task automatic wait_configured();
    logic [31:0] data;
    bit error;
    int tries;
    int clean;
    tries = 0;
    clean = 0;
    while (clean < 2) begin
      register_read(ADDR_STATUS, data, error);
      if (error)
        fail("read of STATUS gave apb_slverr");
      clean = data === STATUS_READY ? clean + 1 : 0;
      tries = tries + 1;
      if (clean < 2 && tries >= POLL_TRIES)
        fail($sformatf("STATUS reads %s after %0d reads, the configuration never settled", hex32(data), tries));
    end
  endtask

  task automatic program_scale(input logic [31:0] value);
    expect_write(ADDR_SCALE, value, "SCALE");
    expect_read(ADDR_SCALE, value & SCALE_MASK, "SCALE");
    wait_configured();
    scale_programmed = value & SCALE_MASK;
    note($sformatf("SCALE %s programmed", hex32(value)));
  endtask

  task automatic check_status(input int cycles);
    logic [31:0] data;
    bit error;
    int measured;
    poll_read(ADDR_STEPS, steps_since_core_reset, "STEPS");
    register_read(ADDR_CYCLES, data, error);
    measured = cycles > 4095 ? 4095 : cycles;
    if (error)
      fail("read of CYCLES gave apb_slverr");
    if (data !== measured)
      fail($sformatf("CYCLES reads %0d, the bench measured %0d", data, measured));
    note($sformatf("STEPS %0d, CYCLES %0d (measured %0d)", steps_since_core_reset, data[11:0], measured));
  endtask

  // spectrum driver
  function automatic int pause_before(input int beat);
    for (int i = 0; i < PAUSES; i++)
      if (pause_beat[i] == beat)
        return pause_cycles[i];
    return 0;
  endfunction

  // A beat with a pause is offered that many cycles after the beat before it was accepted.
  task automatic send_spectrum(input int valid_density);
    int base;
    int accepted;
    int counted;
    int last_accept;
    int offered;
    int step;
    bit done;
    base = spec_fires;
    stream_base = base;
    counted = 0;
    last_accept = clk_cycle;
    offered = -1;
    done = 1'b0;
    spectrum_active = 1'b1;
    while (!done && !step_abort) begin
      @(negedge clk);
      if (!step_abort) begin
        accepted = spec_fires - base;
        if (accepted != counted) begin
          counted = accepted;
          last_accept = clk_cycle;
        end

        // time the first beat of each step
        if (accepted > 0) begin
          step = (accepted - 1) / SPECTRUM_BEATS;
          if (first_cycle[step] < 0)
            first_cycle[step] = clk_cycle;
        end

        // offer the next beat
        if (accepted >= plan_steps * SPECTRUM_BEATS) begin
          spec_valid = 1'b0;
          done = 1'b1;
        end else if (clk_cycle < last_accept + pause_before(accepted % SPECTRUM_BEATS) - 1) begin
          spec_valid = 1'b0;
        end else if (!spec_valid || accepted != offered) begin
          step = accepted / SPECTRUM_BEATS;
          spec_valid = chance(valid_density);
          spec_data = spectrum_mem[plan_spectrum[step] * SPECTRUM_BEATS + accepted % SPECTRUM_BEATS];
          offered = accepted;
        end
      end
    end
    spectrum_active = 1'b0;
  endtask

  // field checker
  task automatic report_mismatch(input int step, input int beat, input logic [255:0] expected,
                                 input logic [255:0] actual);
    note($sformatf("step %0d (%s) field beat %0d: component %0d, y %0d, x %0d",
                   step, case_name(plan_expect[step]), beat, beat / 256, (beat / 16) % 16, beat % 16));
    note($sformatf("expected %h", expected));
    note($sformatf("actual   %h", actual));
    for (int z = 0; z < 16; z++)
      if (expected[16 * z +: 16] !== actual[16 * z +: 16])
        note($sformatf("z %0d: expected %h actual %h", z, expected[16 * z +: 16], actual[16 * z +: 16]));
    fail("field data mismatch");
  endtask

  task automatic check_fields(input int ready_density);
    int total;
    int step;
    int beat;
    bit done;
    logic [255:0] expected;
    total = 0;
    done = 1'b0;
    checker_active = 1'b1;
    while (!done && !step_abort) begin
      @(negedge clk);
      if (!step_abort) begin
        field_ready = chance(ready_density);

        // hold off the last beat of a step once
        if (stall_last_beat && field_valid === 1'b1 && total % FIELD_BEATS == FIELD_BEATS - 1) begin
          field_ready = 1'b0;
          stall_last_beat = 1'b0;
        end

        // hold the last beat until the step has its planned length
        if (hold_cycles > 0 && field_valid === 1'b1 && total % FIELD_BEATS == FIELD_BEATS - 1) begin
          step = total / FIELD_BEATS;
          if (clk_cycle > first_cycle[step] + hold_cycles - 2)
            fail($sformatf("last field beat of step %0d offered after %0d cycles, later than the %0d planned",
                           step, clk_cycle - first_cycle[step] + 2, hold_cycles));
          field_ready = clk_cycle == first_cycle[step] + hold_cycles - 2;
        end

        // Readout may start only after the step's last spectrum beat was accepted.
        if (check_input_complete && field_valid === 1'b1 &&
            spec_fires - stream_base < plan_position[total / FIELD_BEATS] + SPECTRUM_BEATS)
          fail($sformatf("field beat %0d of step %0d offered after %0d spectrum beats, before beat %0d",
                         total % FIELD_BEATS, total / FIELD_BEATS, spec_fires - stream_base,
                         plan_position[total / FIELD_BEATS] + SPECTRUM_BEATS - 1));
        if (field_valid === 1'b1 && field_ready) begin
          step = total / FIELD_BEATS;
          beat = total % FIELD_BEATS;
          if (plan_expect[step] >= 0) begin
            expected = field_mem[plan_expect[step] * FIELD_BEATS + beat];
            if (field_data !== expected)
              report_mismatch(step, beat, expected, field_data);
          end
          if (beat == FIELD_BEATS - 1) begin
            last_cycle[step] = clk_cycle + 1;
            if (plan_expect[step] >= 0) begin
              steps_since_core_reset = steps_since_core_reset + 1;
              overflow_expected = overflow_expected | overflow_mem[plan_expect[step]];
            end
            note($sformatf("step %0d (%s) checked, %0d cycles", step, case_name(plan_expect[step]),
                           last_cycle[step] - first_cycle[step] + 1));
          end
          total = total + 1;
          done = total == plan_steps * FIELD_BEATS;
        end
      end
    end

    // let the last beat go, then catch any extra beat
    @(negedge clk);
    field_ready = 1'b1;
    checker_active = 1'b0;
  endtask

  // steps
  task automatic plan_step(input int spectrum_case, input int expect_case);
    plan_steps = 1;
    plan_spectrum[0] = spectrum_case;
    plan_expect[0] = expect_case;
    plan_position[0] = 0;
    first_cycle[0] = -1;
    last_cycle[0] = -1;
  endtask

  task automatic stream(input int valid_density, input int ready_density);
    fork
      send_spectrum(valid_density);
      check_fields(ready_density);
    join
  endtask

  task automatic run_step(input int spectrum_case, input int expect_case, input int valid_density,
                          input int ready_density);
    note($sformatf("step with the %s spectrum, expecting %s, valid %0d%%, ready %0d%%",
                   case_name(spectrum_case), case_name(expect_case), valid_density, ready_density));
    plan_step(spectrum_case, expect_case);
    stream(valid_density, ready_density);
  endtask

  function automatic int step_cycles(input int step);
    return last_cycle[step] - first_cycle[step] + 1;
  endfunction

  task automatic wait_spectrum_beats(input int count);
    int base;
    base = spec_fires;
    while (spec_fires - base < count)
      @(negedge clk);
  endtask

  task automatic wait_field_beats(input int count);
    int base;
    base = field_fires;
    while (field_fires - base < count)
      @(negedge clk);
  endtask

  task automatic expect_idle(input int cycles);
    int base;
    base = field_fires;
    field_ready = 1'b1;
    repeat (cycles) @(negedge clk);
    if (field_fires != base)
      fail($sformatf("%0d field beats after the last step", field_fires - base));
  endtask

  // resets
  task automatic start_core_reset(output realtime start);
    @(negedge clk);
    rst_n = 1'b0;
    step_abort = 1'b1;
    start = $realtime;
    note("rst_n asserted");
  endtask

  // Restart the driver and checker only after the synchronized reset has acted, because a beat
  // taken in the first edges after the pin falls is lost and would shift the restarted stream.
  task automatic restart_after_core_reset(input realtime start, input int spectrum_case, input int expect_case);
    repeat (4) @(posedge clk);
    @(negedge clk);
    step_abort = 1'b0;
    steps_since_core_reset = 0;
    fork
      begin
        #(start + RESET_NS - $realtime);
        rst_n = 1'b1;
        note("rst_n released");
      end
      begin
        logic [31:0] data;
        bit error;
        #(start + 40.0 - $realtime);
        register_read(ADDR_STATUS, data, error);
        if (error || data[1] !== 1'b0)
          fail($sformatf("STATUS reads %s in a core reset, the core should not be alive", hex32(data)));
        expect_read(ADDR_SCALE, scale_programmed, "SCALE");
      end
      run_step(spectrum_case, expect_case, 100, 100);
    join
  endtask

  // Start an access once the synchronized reset holds the APB side, to see that apb_ready stays
  // low. The pulse starts and ends 1 ns after a rising pclk edge, so the next setup phase lands
  // in the first cycle after the release.
  task automatic pulse_apb_reset();
    realtime start;
    @(posedge pclk);
    #1.0;
    preset_n = 1'b0;
    start = $realtime;
    note("preset_n asserted");

    // hold a read of ID in reset
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = ADDR_ID;
    @(negedge pclk);
    apb_enable = 1'b1;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;

    #(start + RESET_NS - $realtime);
    preset_n = 1'b1;
    note("preset_n released");
  endtask

  // Hold a SCALE write through an APB reset. It must end after the release and take effect then.
  task automatic hold_write_through_apb_reset(input logic [31:0] value);
    realtime start;
    int waits;
    bit error;
    @(posedge pclk);
    #1.0;
    preset_n = 1'b0;
    start = $realtime;
    note($sformatf("preset_n asserted, then a write of %s held through it", hex32(value)));

    // start the write in reset
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b1;
    apb_addr = ADDR_SCALE;
    apb_wdata = value;
    @(negedge pclk);
    apb_enable = 1'b1;
    #(start + RESET_NS - $realtime);
    preset_n = 1'b1;
    note("preset_n released");

    // wait for the held transfer to end
    waits = 0;
    @(negedge pclk);
    while (apb_ready !== 1'b1) begin
      @(negedge pclk);
      waits = waits + 1;
      if (waits > 4)
        fail("the write held through preset_n did not end after the release");
    end
    error = apb_slverr;
    @(posedge pclk);
    apb_completions = apb_completions + 1;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_waits_allowed = 0;
    if (error)
      fail("the write held through preset_n gave apb_slverr");
    note($sformatf("held write ended with %0d wait states after the release", waits));
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    preset_n = 1'b0;
    #(40.0);
    monitors_on = 1'b1;
    $asserton;
    #(2.0 * RESET_NS - 40.0);
    rst_n = 1'b1;
    preset_n = 1'b1;
    steps_since_core_reset = 0;
    note("resets released");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    wait_configured();
  endtask

  // tests
  task automatic test_workload();
    int cases [4];
    int longest;
    bit error;
    cases[0] = RANDOM_A;
    cases[1] = RANDOM_B;
    cases[2] = RANDOM_C;
    cases[3] = DISTINCT;
    initial_reset();
    program_scale(scale_mem[cases[0]]);

    // stream four steps back to back
    plan_steps = 4;
    for (int step = 0; step < 4; step++) begin
      plan_spectrum[step] = cases[step];
      plan_expect[step] = cases[step];
      first_cycle[step] = -1;
      last_cycle[step] = -1;
    end
    note("four steps back to back, spec_valid and field_ready high");
    fork
      stream(100, 100);
      for (int step = 0; step < 3; step++) begin
        while (first_cycle[step] < 0)
          @(negedge pclk);
        if (scale_mem[cases[step + 1]] != scale_mem[cases[step]])
          register_write(ADDR_SCALE, scale_mem[cases[step + 1]], error);
      end
    join

    // check each step waited for the last field beat of the one before
    for (int step = 1; step < 4; step++)
      if (first_cycle[step] <= last_cycle[step - 1])
        fail($sformatf("step %0d started in cycle %0d, before step %0d ended in cycle %0d",
                       step, first_cycle[step], step - 1, last_cycle[step - 1]));

    // report the longest step
    longest = 0;
    for (int step = 0; step < 4; step++)
      if (step_cycles(step) > longest)
        longest = step_cycles(step);
    $display("FIGURE step_cycles %0d", longest);
    if (longest > STEP_LIMIT)
      fail($sformatf("a step took %0d cycles, the limit is %0d", longest, STEP_LIMIT));

    // read back status
    check_status(step_cycles(3));
    expect_read(ADDR_OVERFLOW, {28'h0, overflow_expected}, "OVERFLOW");
  endtask

  task automatic test_stalls();
    int valid_levels [4];
    int ready_levels [4];
    int cases [4];
    valid_levels[0] = 90;
    valid_levels[1] = 50;
    valid_levels[2] = 25;
    valid_levels[3] = 10;
    ready_levels[0] = 80;
    ready_levels[1] = 40;
    ready_levels[2] = 20;
    ready_levels[3] = 12;
    cases[0] = RANDOM_A;
    cases[1] = RANDOM_B;
    cases[2] = RANDOM_C;
    cases[3] = DISTINCT;
    initial_reset();
    program_scale(scale_mem[RANDOM_A]);
    for (int step = 0; step < 4; step++)
      run_step(cases[step], cases[step], valid_levels[next_random() % 4], ready_levels[next_random() % 4]);
    check_status(step_cycles(0));
  endtask

  task automatic test_apb();
    logic [31:0] data;
    bit error;
    initial_reset();

    // reset values
    note("register map");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_SCALE, SCALE_RESET, "SCALE");
    expect_read(ADDR_STATUS, STATUS_READY, "STATUS");
    expect_read(ADDR_STEPS, 32'h0, "STEPS");
    expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
    expect_read(ADDR_CYCLES, 32'h0, "CYCLES");

    // SCALE fields
    expect_write(ADDR_SCALE, 32'hFFFF_FFFF, "SCALE");
    expect_read(ADDR_SCALE, SCALE_MASK, "SCALE");
    expect_write(ADDR_SCALE, 32'h0000_0000, "SCALE");
    expect_read(ADDR_SCALE, 32'h0, "SCALE");
    expect_write(ADDR_SCALE, 32'hA5A5_1234, "SCALE");
    expect_read(ADDR_SCALE, 32'h0000_1234, "SCALE");

    // read-only registers
    note("read-only and unmapped addresses");
    expect_write_error(ADDR_ID, 32'h1234_5678);
    expect_write_error(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_write_error(ADDR_STEPS, 32'hFFFF_FFFF);
    expect_write_error(ADDR_CYCLES, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_STEPS, 32'h0, "STEPS");
    expect_read(ADDR_CYCLES, 32'h0, "CYCLES");

    // unmapped addresses
    expect_read_error(12'h018);
    expect_read_error(12'h01C);
    expect_read_error(12'h104);
    expect_read_error(12'h804);
    expect_read_error(12'hFFC);
    expect_read_error(12'h006);
    expect_write_error(12'h018, 32'h0000_0000);
    expect_write_error(12'h404, 32'h0000_0000);
    expect_write_error(12'h804, 32'h0000_0000);
    expect_write_error(12'h005, 32'h0000_0000);
    expect_write_error(12'h006, 32'h0000_0000);
    expect_read(ADDR_SCALE, 32'h0000_1234, "SCALE");
    expect_read(ADDR_STATUS, STATUS_READY, "STATUS");

    // OVERFLOW with no flags set
    expect_write(ADDR_OVERFLOW, 32'hFFFF_FFFF, "OVERFLOW");
    expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");

    // SCALE write during a step
    program_scale(scale_mem[RANDOM_A]);
    note("SCALE write during a step");
    plan_step(RANDOM_A, RANDOM_A);
    note("step with the random_a spectrum, expecting random_a");
    fork
      stream(100, 100);
      begin
        wait_spectrum_beats(100);
        expect_write(ADDR_SCALE, scale_mem[SCALE_ALT], "SCALE");
        note($sformatf("SCALE %s written at spectrum beat 100", hex32(scale_mem[SCALE_ALT])));
      end
    join
    expect_read(ADDR_STATUS, STATUS_READY, "STATUS");
    run_step(RANDOM_A, SCALE_ALT, 100, 100);

    // second write during the transfer
    note("second SCALE write during the configuration transfer");
    expect_write(ADDR_SCALE, 32'h0000_0000, "SCALE");
    expect_write(ADDR_SCALE, scale_mem[RANDOM_A], "SCALE");
    expect_read(ADDR_SCALE, scale_mem[RANDOM_A], "SCALE");
    wait_configured();
    run_step(RANDOM_A, RANDOM_A, 100, 100);
    check_status(step_cycles(0));
    expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
  endtask

  task automatic test_saturate();
    initial_reset();
    if (overflow_mem[SATURATE] != 4'hF)
      fail($sformatf("the saturate case sets flags %h, all four are needed", overflow_mem[SATURATE]));
    program_scale(scale_mem[SATURATE]);
    run_step(SATURATE, SATURATE, 100, 100);
    check_status(step_cycles(0));
    poll_read(ADDR_OVERFLOW, 32'hF, "OVERFLOW");

    // leave the flags alone on other writes
    note("writes elsewhere keep OVERFLOW");
    expect_write(ADDR_SCALE, 32'h0000_000F, "SCALE");
    expect_write_error(ADDR_ID, 32'hFFFF_FFFF);
    expect_write_error(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_write_error(12'h018, 32'hFFFF_FFFF);
    expect_write_error(12'h410, 32'hFFFF_FFFF);
    expect_read(ADDR_OVERFLOW, 32'hF, "OVERFLOW");

    // core reset keeps the flags and clears the status
    note("rst_n keeps OVERFLOW and zeroes STEPS and CYCLES");
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    steps_since_core_reset = 0;
    poll_read(ADDR_STEPS, 32'h0, "STEPS");
    expect_read(ADDR_CYCLES, 32'h0, "CYCLES");
    expect_read(ADDR_OVERFLOW, 32'hF, "OVERFLOW");

    // clear the flags a pair at a time
    note("OVERFLOW clear");
    expect_write(ADDR_OVERFLOW, 32'h5, "OVERFLOW");
    expect_read(ADDR_OVERFLOW, 32'hA, "OVERFLOW");
    expect_write(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
    expect_read(ADDR_OVERFLOW, 32'hA, "OVERFLOW");
    expect_write(ADDR_OVERFLOW, 32'hA, "OVERFLOW");
    expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");

    // a clean step leaves the flags clear
    program_scale(scale_mem[RANDOM_A]);
    run_step(RANDOM_A, RANDOM_A, 100, 100);
    check_status(step_cycles(0));
    expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");

    // saturate one pass at a time
    // Each step also gets the next case's SCALE in mid-input, and its ik, column and row shifts
    // differ, so a shift taken from the shadow outside the step start shows in the fields.
    program_scale(scale_mem[SATURATE_IK]);
    for (int index = SATURATE_IK; index <= SATURATE_DEPTH; index++) begin
      logic [3:0] flag;
      flag = 4'(1 << (index - SATURATE_IK));
      if (overflow_mem[index] != flag)
        fail($sformatf("the %s case sets flags %h, only %h is needed", case_name(index), overflow_mem[index], flag));
      note($sformatf("step with the %s spectrum, expecting OVERFLOW %h alone", case_name(index), flag));
      plan_step(index, index);
      fork
        stream(100, 100);
        if (index < SATURATE_DEPTH) begin
          wait_spectrum_beats(100);
          expect_write(ADDR_SCALE, scale_mem[index + 1], "SCALE");
          note($sformatf("SCALE %s written at spectrum beat 100", hex32(scale_mem[index + 1])));
        end
      join
      check_status(step_cycles(0));
      poll_read(ADDR_OVERFLOW, {28'h0, flag}, "OVERFLOW");
      expect_write(ADDR_OVERFLOW, {28'h0, flag}, "OVERFLOW");
      expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
      wait_configured();
    end
  endtask

  task automatic test_reset_core();
    realtime start;
    initial_reset();
    program_scale(scale_mem[SCALE_ALT]);

    // reset in mid-input
    note("rst_n in mid-input");
    plan_step(RANDOM_A, SCALE_ALT);
    fork
      stream(100, 100);
      begin
        wait_spectrum_beats(300);
        start_core_reset(start);
      end
    join
    restart_after_core_reset(start, RANDOM_A, SCALE_ALT);
    check_status(step_cycles(0));

    // reset in mid-readout
    note("rst_n in mid-readout");
    plan_step(RANDOM_A, SCALE_ALT);
    fork
      stream(100, 100);
      begin
        wait_field_beats(300);
        start_core_reset(start);
      end
    join
    restart_after_core_reset(start, RANDOM_A, SCALE_ALT);
    check_status(step_cycles(0));
  endtask

  // A core reset while the store is read, at each of the eight cycles of the read pattern, which
  // reads in four cycles of eight. No read may outlive the reset: the step after it is checked
  // beat by beat, and with its status.
  task automatic test_reset_read();
    realtime start;
    initial_reset();
    program_scale(scale_mem[SCALE_ALT]);
    for (int offset = 0; offset < 8; offset++) begin
      note($sformatf("rst_n %0d cycles after spectrum beat 300", offset));
      plan_step(RANDOM_A, SCALE_ALT);
      fork
        stream(100, 100);
        begin
          wait_spectrum_beats(300);
          repeat (offset) @(negedge clk);
          start_core_reset(start);
        end
      join
      restart_after_core_reset(start, RANDOM_A, SCALE_ALT);
      check_status(step_cycles(0));
    end
  endtask

  task automatic test_reset_apb();
    initial_reset();
    program_scale(scale_mem[SCALE_ALT]);
    run_step(RANDOM_A, SCALE_ALT, 100, 100);
    check_status(step_cycles(0));

    // reset during a step
    note("preset_n during a step");
    plan_step(RANDOM_A, SCALE_ALT);
    fork
      stream(100, 100);
      begin
        wait_spectrum_beats(200);
        pulse_apb_reset();
        expect_read(ADDR_SCALE, SCALE_RESET, "SCALE");
        expect_read(ADDR_ID, ID_VALUE, "ID");
        poll_read(ADDR_STEPS, steps_since_core_reset, "STEPS");
        note("first access after preset_n works, status returned");
      end
    join
    check_status(step_cycles(0));
    wait_configured();
    run_step(RANDOM_A, RANDOM_A, 100, 100);

    // reset during a configuration transfer
    note("preset_n during a configuration transfer");
    expect_write(ADDR_SCALE, scale_mem[SCALE_ALT], "SCALE");
    pulse_apb_reset();
    expect_read(ADDR_SCALE, SCALE_RESET, "SCALE");
    wait_configured();
    run_step(RANDOM_A, RANDOM_A, 100, 100);
    check_status(step_cycles(0));

    // write held through the reset
    note("SCALE write held through preset_n");
    hold_write_through_apb_reset(scale_mem[SCALE_ALT]);
    expect_read(ADDR_SCALE, scale_mem[SCALE_ALT], "SCALE");
    wait_configured();
    run_step(RANDOM_A, SCALE_ALT, 100, 100);
    check_status(step_cycles(0));
  endtask

  task automatic test_reset_both();
    realtime start;
    int traffic;
    initial_reset();
    program_scale(scale_mem[SCALE_ALT]);

    // random traffic, cut by both resets
    traffic = 200 + next_random() % 2400;
    note($sformatf("random traffic for %0d cycles", traffic));
    plan_step(RANDOM_B, -1);
    fork
      stream(20 + next_random() % 80, 20 + next_random() % 80);
      begin
        repeat (traffic) @(negedge clk);
        @(negedge pclk);
        @(negedge clk);
        rst_n = 1'b0;
        preset_n = 1'b0;
        step_abort = 1'b1;
        start = $realtime;
        note("rst_n and preset_n asserted");
      end
    join
    repeat (4) @(posedge clk);
    @(negedge clk);
    step_abort = 1'b0;
    steps_since_core_reset = 0;
    fork
      begin
        #(start + RESET_NS - $realtime);
        rst_n = 1'b1;
        preset_n = 1'b1;
            note("rst_n and preset_n released");
        expect_read(ADDR_SCALE, SCALE_RESET, "SCALE");
      end
      run_step(RANDOM_A, RANDOM_A, 100, 100);
    join
    check_status(step_cycles(0));

    // core released first, with no configuration to receive
    note("both resets, rst_n released 300 ns before preset_n");
    program_scale(scale_mem[SCALE_ALT]);
    @(negedge clk);
    rst_n = 1'b0;
    preset_n = 1'b0;
    steps_since_core_reset = 0;
    #(RESET_NS);
    rst_n = 1'b1;
    fork
      begin
        #(300.0);
        preset_n = 1'b1;
            note("preset_n released");
      end
      begin
        while (preset_n !== 1'b1) begin
          @(negedge clk);
          if (spec_ready !== 1'b0)
            fail("spec_ready rose while the APB side was in reset");
        end
      end
    join
    expect_read(ADDR_SCALE, SCALE_RESET, "SCALE");
    run_step(RANDOM_A, RANDOM_A, 100, 100);
    check_status(step_cycles(0));
  endtask

  task automatic test_reset_cdc();
    int points;
    realtime start;
    bit error;
    logic [31:0] value;
    int expect_case;
    points = int'(8.0 * PCLK_PERIOD / clk_period) + 1;
    initial_reset();

    // core reset across the transfer
    note($sformatf("rst_n at %0d clk offsets after a SCALE write", points));
    for (int offset = 0; offset < points; offset++) begin
      value = offset % 2 == 0 ? scale_mem[SCALE_ALT] : scale_mem[RANDOM_A];
      expect_case = offset % 2 == 0 ? SCALE_ALT : RANDOM_A;
      fork
        register_write(ADDR_SCALE, value, error);
        begin
          int seen;
          seen = apb_completions;
          while (apb_completions == seen)
            @(negedge clk);
          repeat (offset) @(negedge clk);
          rst_n = 1'b0;
          start = $realtime;
        end
      join
      steps_since_core_reset = 0;
      #(start + RESET_NS - $realtime);
      rst_n = 1'b1;
      note($sformatf("rst_n pulse at offset %0d", offset));
      run_step(RANDOM_A, expect_case, 100, 100);
      check_status(step_cycles(0));
    end

    // APB reset across the transfer
    note($sformatf("preset_n at %0d clk offsets after a SCALE write", points));
    for (int offset = 0; offset < points; offset++) begin
      program_scale(scale_mem[SCALE_ALT]);
      fork
        register_write(ADDR_SCALE, scale_mem[SCALE_ALT], error);
        begin
          int seen;
          seen = apb_completions;
          while (apb_completions == seen)
            @(negedge clk);
          repeat (offset) @(negedge clk);
          preset_n = 1'b0;
          start = $realtime;
        end
      join
      #(start + RESET_NS - $realtime);
      preset_n = 1'b1;
        note($sformatf("preset_n pulse at offset %0d", offset));
      expect_read(ADDR_SCALE, SCALE_RESET, "SCALE");
      wait_configured();
      run_step(RANDOM_A, RANDOM_A, 100, 100);
      check_status(step_cycles(0));
    end
  endtask

  task automatic test_impulse();
    initial_reset();
    program_scale(scale_mem[IMPULSE]);
    run_step(IMPULSE, IMPULSE, 100, 100);
    check_status(step_cycles(0));

    // Stall the last beat once, because CYCLES must also be seen odd and every full-rate step
    // takes an even number of cycles.
    note("last field beat stalled for one cycle");
    stall_last_beat = 1'b1;
    run_step(IMPULSE, IMPULSE, 100, 100);
    if (step_cycles(0) % 2 != 1)
      fail($sformatf("the stalled step took %0d cycles, an odd count is needed", step_cycles(0)));
    check_status(step_cycles(0));
  endtask

  // APB reset at a status launch
  // Phase of a time against pclk, in steps of half a clk period
  function automatic int pclk_phase(input realtime at);
    longint offset_ps;
    longint period_ps;
    period_ps = longint'(pclk_period * 1000.0);
    offset_ps = longint'((at - pclk_rise) * 1000.0) % period_ps;
    if (offset_ps < 0)
      offset_ps = offset_ps + period_ps;
    return int'(offset_ps / longint'(clk_period * 500.0));
  endfunction

  task automatic apb_reset_before(input realtime launch, output realtime release_time);
    #(launch - LAUNCH_LEAD_NS - $realtime);
    preset_n = 1'b0;
    #(LAUNCH_RESET_NS);
    preset_n = 1'b1;
    release_time = $realtime;
  endtask

  // Read OVERFLOW once, a fixed time after the release, and clear it.
  task automatic read_flags_after(input realtime release_time, input logic [31:0] expected, input string what,
                                  inout int lost, inout string phases, input int phase);
    logic [31:0] data;
    bit error;
    #(release_time + FLAG_READ_NS - $realtime);
    register_read(ADDR_OVERFLOW, data, error);
    if (error)
      fail("read of OVERFLOW gave apb_slverr");
    if (data === expected) begin
      note($sformatf("%s, phase %0d: OVERFLOW %s", what, phase, hex32(data)));
    end else begin
      note($sformatf("%s, phase %0d: OVERFLOW reads %s %0.0f ns after the release, expected %s", what, phase,
                     hex32(data), FLAG_READ_NS, hex32(expected)));
      lost = lost + 1;
      phases = {phases, phases.len() > 0 ? ", " : "", $sformatf("%s phase %0d", what, phase)};
    end
    expect_write(ADDR_OVERFLOW, 32'hFFFF_FFFF, "OVERFLOW");
    expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
  endtask

  // One step whose status launch meets preset_n in the given phase. stream() offers beat 0 at the
  // next falling edge, and it is accepted at the rising edge after that.
  task automatic launch_step_trial(input int phase, input int cycles, inout int lost, inout string phases);
    realtime accept;
    realtime launch;
    realtime release_time;
    plan_step(SATURATE, SATURATE);
    overflow_expected = '0;
    hold_cycles = cycles;

    // wait for the start that puts the launch in the phase
    @(negedge clk);
    while (pclk_phase($realtime + (cycles + LAUNCH_CYCLES + 0.5) * clk_period) != phase)
      @(negedge clk);

    // stream the step and pulse preset_n before its launch
    fork
      stream(100, 100);
      begin
        while (first_cycle[0] < 0)
          @(negedge clk);
        accept = $realtime - clk_period / 2.0 - (clk_cycle - first_cycle[0]) * clk_period;
        launch = accept + (cycles - 1 + LAUNCH_CYCLES) * clk_period;
        if (pclk_phase(launch) != phase)
          fail($sformatf("beat 0 accepted at %0.3f ns puts the launch in phase %0d, not %0d", accept,
                         pclk_phase(launch), phase));
        apb_reset_before(launch, release_time);
      end
    join
    hold_cycles = 0;
    if (step_cycles(0) != cycles)
      fail($sformatf("the step took %0d cycles, %0d planned", step_cycles(0), cycles));

    // check the flags and the status sent again
    read_flags_after(release_time, 32'(overflow_expected), "step", lost, phases, phase);
    check_status(step_cycles(0));
    program_scale(scale_mem[SATURATE]);
  endtask

  task automatic test_reset_launch();
    int lost;
    string phases;
    pclk_period = LAUNCH_PCLK_PERIOD;
    if (longint'(pclk_period * 1000.0) != LAUNCH_PHASES * longint'(clk_period * 500.0))
      fail($sformatf("pclk at %0.3f ns gives no %0d phases of clk at %0.3f ns", pclk_period, LAUNCH_PHASES,
                     clk_period));
    initial_reset();
    if (overflow_mem[SATURATE] != 4'hF)
      fail($sformatf("the saturate case sets flags %h, all four are needed", overflow_mem[SATURATE]));
    program_scale(scale_mem[SATURATE]);
    lost = 0;
    phases = "";

    // sweep the step's launch
    note($sformatf("preset_n falls %0.1f ns before the status launch of a step of %0d cycles, in %0d phases",
                   LAUNCH_LEAD_NS, LAUNCH_STEP_CYCLES, LAUNCH_PHASES));
    for (int phase = 0; phase < LAUNCH_PHASES; phase++)
      launch_step_trial(phase, LAUNCH_STEP_CYCLES, lost, phases);

    // report the lost launches
    if (lost > 0)
      fail($sformatf("flags lost at %0d launches: %s", lost, phases));
    pclk_period = PCLK_PERIOD;
  endtask

  // scan shift and capture in mid-step
  // Shift or capture for a number of clk cycles, with random inputs on the clk chains
  task automatic scan_cycles(input bit shift, input int cycles);
    scan_en = shift;
    repeat (cycles) begin
      scan_in[14:0] = 15'(next_random());
      @(negedge clk);
      if (!shift && scan_out !== 16'h0)
        fail($sformatf("scan_out %h in capture", scan_out));
    end
  endtask

  task automatic scan_variant(input bit bursts);
    int done;
    int cycles;
    realtime hold;
    realtime start;

    // stop a step 700 cycles after beat 0
    plan_step(RANDOM_A, RANDOM_A);
    fork
      stream(100, 100);
      begin
        while (first_cycle[0] < 0 || clk_cycle - first_cycle[0] < SCAN_AFTER_BEAT0)
          @(negedge clk);
        step_abort = 1'b1;
      end
    join

    // enter test mode with both clocks at the shift period
    @(negedge clk);
    monitors_on = 1'b0;
    spec_valid = 1'b0;
    field_ready = 1'b0;
    test_mode = 1'b1;
    clk_period = SCAN_PERIOD;
    pclk_period = SCAN_PERIOD;
    note($sformatf("test_mode 1, %0d cycles after beat 0", clk_cycle - first_cycle[0]));
    fork

      // drive chain 15 on its own clock
      while (test_mode) begin
        @(negedge pclk);
        scan_in[15] = 1'(next_random());
      end

      // shift, or alternate shift and capture
      begin
        if (!bursts) begin
          scan_cycles(1'b1, SCAN_CYCLES);
          note($sformatf("%0d shift cycles", SCAN_CYCLES));
        end else begin
          done = 0;
          while (done < SCAN_CYCLES) begin
            cycles = 1 + next_random() % SCAN_BURST_MAX;
            scan_cycles(1'b1, cycles);
            done = done + cycles;
            cycles = 1 + next_random() % SCAN_BURST_MAX;
            scan_cycles(1'b0, cycles);
            done = done + cycles;
          end
          note($sformatf("%0d cycles of shift and capture bursts", done));
        end

        // leave test mode with both resets at the same edge
        hold = 50.0 + (next_random() % 51);
        scan_en = 1'b0;
        test_mode = 1'b0;
        rst_n = 1'b0;
        preset_n = 1'b0;
        start = $realtime;
        clk_period = functional_clk_period;
        pclk_period = PCLK_PERIOD;
        note($sformatf("test_mode 0, rst_n and preset_n held %0.0f ns", hold));
      end
    join
    scan_in = '0;
    #(start + 40.0 - $realtime);
    monitors_on = 1'b1;
    #(start + hold - $realtime);
    step_abort = 1'b0;
    steps_since_core_reset = 0;
    overflow_expected = '0;
    rst_n = 1'b1;
    preset_n = 1'b1;
    note("resets released");

    // run steps from the reset state
    expect_read(ADDR_ID, ID_VALUE, "ID");
    wait_configured();
    poll_read(ADDR_STEPS, 32'h0, "STEPS");
    expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
    run_step(RANDOM_B, RANDOM_B, 100, 100);
    run_step(RANDOM_C, RANDOM_C, 100, 100);
    check_status(step_cycles(0));
    expect_read(ADDR_OVERFLOW, 32'h0, "OVERFLOW");
  endtask

  task automatic test_scan();
    initial_reset();
    program_scale(scale_mem[RANDOM_A]);
    note("shift in mid-step");
    scan_variant(1'b0);
    note("shift and capture bursts in mid-step");
    scan_variant(1'b1);
  endtask

  // pauses before beats 512 and 575
  task automatic test_input_pause();
    logic [31:0] data;
    bit error;
    initial_reset();
    program_scale(scale_mem[RANDOM_A]);
    check_input_complete = 1'b1;
    pause_beat[0] = 512;
    pause_cycles[0] = 2000;
    pause_beat[1] = 575;
    pause_cycles[1] = 1500;

    // stream two steps back to back
    plan_steps = 2;
    for (int step = 0; step < 2; step++) begin
      plan_spectrum[step] = step == 0 ? RANDOM_A : RANDOM_B;
      plan_expect[step] = plan_spectrum[step];
      plan_position[step] = step * SPECTRUM_BEATS;
      first_cycle[step] = -1;
      last_cycle[step] = -1;
    end
    note("two steps, beat 512 offered 2000 cycles after beat 511, beat 575 1500 cycles after beat 574");
    stream(100, 100);

    // check the pauses took place and the steps followed each other
    for (int step = 0; step < 2; step++)
      if (step_cycles(step) < SPECTRUM_BEATS + pause_cycles[0] + pause_cycles[1] + FIELD_BEATS)
        fail($sformatf("step %0d took %0d cycles, too few for its pauses", step, step_cycles(step)));
    if (first_cycle[1] <= last_cycle[0])
      fail($sformatf("step 1 started in cycle %0d, before step 0 ended in cycle %0d", first_cycle[1], last_cycle[0]));
    check_status(step_cycles(1));

    // Steps this long may carry a budget flag from a later release, so only the pass flags are read.
    register_read(ADDR_OVERFLOW, data, error);
    if (error || data[3:0] !== 4'h0)
      fail($sformatf("OVERFLOW reads %s after the paused steps, no pass flag expected", hex32(data)));
    for (int i = 0; i < PAUSES; i++)
      pause_beat[i] = -1;
    check_input_complete = 1'b0;
  endtask

  // test list, names separated by commas
  function automatic string list_head(input string list);
    for (int i = 0; i < list.len(); i++)
      if (list[i] == ",")
        return list.substr(0, i - 1);
    return list;
  endfunction

  function automatic string list_rest(input string list);
    for (int i = 0; i < list.len(); i++)
      if (list[i] == ",")
        return list.substr(i + 1, list.len() - 1);
    return "";
  endfunction

  function automatic realtime test_watchdog_ns(input string name);
    if (name == "workload")
      return 20000 * clk_period + 5000.0;
    if (name == "stalls")
      return 80000 * clk_period + 5000.0;
    if (name == "reset_read")
      return 2 * 8 * (4000 * clk_period + 400.0) + 10000.0;
    if (name == "reset_cdc")
      return 2 * (8.0 * PCLK_PERIOD / clk_period + 1) * (4000 * clk_period + 400.0) + 5000.0;
    if (name == "reset_launch")
      return 2 * LAUNCH_PHASES * (4000 * clk_period + FLAG_READ_NS + 2000.0) + 10000.0;
    if (name == "scan")
      return 2 * (4 * 4000 * clk_period + 2 * SCAN_CYCLES * SCAN_PERIOD + 2000.0) + 10000.0;
    return 25000 * clk_period + 10000.0;
  endfunction

  task automatic run_test(input string name);
    if (name == "workload")
      test_workload();
    else if (name == "stalls")
      test_stalls();
    else if (name == "apb")
      test_apb();
    else if (name == "saturate")
      test_saturate();
    else if (name == "reset_core")
      test_reset_core();
    else if (name == "reset_read")
      test_reset_read();
    else if (name == "reset_apb")
      test_reset_apb();
    else if (name == "reset_both")
      test_reset_both();
    else if (name == "reset_cdc")
      test_reset_cdc();
    else if (name == "impulse")
      test_impulse();
    else if (name == "reset_launch")
      test_reset_launch();
    else if (name == "scan")
      test_scan();
    else if (name == "input_pause")
      test_input_pause();
    else
      fail($sformatf("unknown test '%s'", name));
    note("test done");
  endtask

  // main sequence
  // Design assertions stay off until the synchronized resets have acted, because a random start
  // state breaks them in the first clock edges.
  initial begin
    $assertoff;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    preset_n = 1'b0;
    spec_valid = 1'b0;
    spec_data = '0;
    field_ready = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    monitors_on = 1'b0;
    step_abort = 1'b0;
    spectrum_active = 1'b0;
    checker_active = 1'b0;
    clk_cycle = 0;
    spec_fires = 0;
    field_fires = 0;
    idle_cycles = 0;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    pclk_since_core_release = 0;
    core_release_pending = 1'b0;
    spec_ready_seen = 1'b0;
    field_valid_seen = 1'b0;
    field_data_seen = '0;
    field_hold = 1'b0;
    field_hold_data = '0;
    stall_last_beat = 1'b0;
    apb_completions = 0;
    scale_programmed = SCALE_RESET;
    apb_waits_allowed = 0;
    apb_ready_seen = 1'b0;
    steps_since_core_reset = 0;
    overflow_expected = 4'h0;
    pclk_period = PCLK_PERIOD;
    pclk_rise = 0.0;
    check_input_complete = 1'b0;
    stream_base = 0;
    hold_cycles = 0;
    plan_steps = 0;
    for (int step = 0; step < MAX_STEPS; step++) begin
      plan_spectrum[step] = 0;
      plan_expect[step] = -1;
      first_cycle[step] = -1;
      last_cycle[step] = -1;
      plan_position[step] = 0;
    end
    for (int i = 0; i < PAUSES; i++) begin
      pause_beat[i] = -1;
      pause_cycles[i] = 0;
    end

    // read options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.952;
    functional_clk_period = clk_period;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 1;
    note($sformatf("seed %0d, clk period %0.3f ns", seed, clk_period));
    load_cases();

    // start clocks
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE);
        forever begin
          pclk = 1'b1;
          #(pclk_period / 2.0);
          pclk = 1'b0;
          #(pclk_period / 2.0);
        end
      end
    join_none

    // arm the watchdog
    test_list = test_name;
    watchdog_ns = 0.0;
    tests_left = test_list;
    while (tests_left.len() > 0) begin
      watchdog_ns = watchdog_ns + test_watchdog_ns(list_head(tests_left));
      tests_left = list_rest(tests_left);
    end
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run passed %0.0f ns", watchdog_ns));
      end
    join_none

    // run each test of the list
    // Start each later test 1 ns after a rising pclk edge, so that its resets are released away
    // from every clock edge.
    tests_left = test_list;
    while (tests_left.len() > 0) begin
      if (tests_left != test_list) begin
        @(posedge pclk);
        #1.0;
      end
      test_name = list_head(tests_left);
      tests_left = list_rest(tests_left);
      run_test(test_name);
    end
    expect_idle(200);
    note("done");
    $display("BENCH PASS");
    $finish;
  end

endmodule

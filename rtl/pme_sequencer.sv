// Step sequencer
module pme_sequencer
  import pme_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            spec_valid,
  output logic            spec_ready,

  input  logic            cfg_valid,
  input  logic [13:0]     cfg_shadow,
  output logic [1:0]      ik_shift,
  output logic [3:0]      col_shift,
  output logic [3:0]      row_shift,
  output logic [3:0]      depth_shift,

  output logic            beat_load,
  output logic [1:0]      beat_macro,
  output logic [7:0]      beat_addr,
  output logic            read_valid,
  output logic [1:0]      read_macro,
  output logic [7:0]      read_addr,
  output logic [2:0]      read_plane,
  output logic [3:0]      read_column,
  output logic [1:0]      read_beat,

  output logic [2:0]      slot_phase,

  output logic [3:0]      row_valid,
  output logic [2:0]      row_plane,
  output logic [3:0][1:0] row_comp,
  output logic [3:0]      row_y,
  output logic [1:0]      row_beat,
  output logic [3:0][1:0] row_rot,
  output logic            depth_valid,
  output logic [1:0]      depth_comp,
  output logic [3:0]      depth_y,
  output logic [3:0]      field_read_valid,
  output logic [3:0][1:0] field_read_comp,
  output logic [3:0][7:0] field_read_addr,
  output logic            clear,

  input  logic            field_pop,

  input  logic [3:0][2:0] lane_overflow,
  input  logic            ik_overflow,
  output logic            status_send,
  output logic [31:0]     status_word
);

  localparam logic [9:0] SPECTRUM_BEATS = 10'd576;
  localparam logic [9:0] FIELD_BEATS = 10'd768;
  localparam logic [3:0] LAST_WINDOW = 4'd8;
  localparam logic [3:0] NYQUIST_PLANE = 4'd8;
  localparam logic [3:0] FIFO_DEPTH = 4'd8;

  // Start the row pass of plane w - 1 in plan cycle 20 of window w. Beat 0 of
  // row y then reaches the lanes 142 + 8 y cycles after the plane's first
  // column word. Row 0 reads the last column 26 cycles after its beat 0,
  // inside the lane's write window of cycles 8 to 28, but it only needs
  // sample y = 0, which leaves the write queue first and is written by cycle
  // 21. Row 15 reads one cycle before window w + 1 can overwrite the plane.
  localparam logic [7:0] ROW_START = 8'd20;

  // Send the first depth command in the cycle in which the last scatter word
  // of window 8 is written, because the depth pass touches the field macro
  // only from the next cycle on.
  localparam logic [7:0] DEPTH_START = 8'd166;
  localparam logic [9:0] DEPTH_LAST_COMMAND = 10'd752;
  localparam logic [9:0] DEPTH_END = 10'd817;

  logic       busy;
  logic [9:0] in_count;
  logic [9:0] out_count;
  logic       spec_ready_q;
  logic       accept;
  logic       step_start;
  logic       step_end;

  // Gate the handshake with the reset
  assign spec_ready = spec_ready_q & rst_n;
  assign accept = spec_valid & spec_ready;
  assign step_start = accept & !busy;
  assign step_end = field_pop & (out_count == FIELD_BEATS - 10'd1);

  // Place plane kz in macro kz mod 3 at bank kz div 3
  function automatic logic [1:0] plane_macro(input logic [3:0] plane);
    case (plane)
      4'd0, 4'd3, 4'd6: plane_macro = 2'd0;
      4'd1, 4'd4, 4'd7: plane_macro = 2'd1;
      default:          plane_macro = 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] plane_bank(input logic [3:0] plane);
    if (plane < 4'd3) begin
      plane_bank = 2'd0;
    end else if (plane < 4'd6) begin
      plane_bank = 2'd1;
    end else begin
      plane_bank = 2'd2;
    end
  endfunction

  // Run the windows in plan time
  // Plan time runs 7 cycles ahead of the inbound buses, so a window starts
  // only on phase 0 and the superframe stays aligned across gaps.
  logic [2:0] phase;
  logic       window_active;
  logic [3:0] window;
  logic [7:0] window_cycle;
  logic       plane_stored;
  logic       window_start;
  logic       window_run;
  logic [7:0] cycle;
  logic       window_last;

  // Window 8 has no stored plane, but it waits for beat 575 all the same, so
  // that readout never starts with input still open.
  assign plane_stored = in_count[9:6] > window;
  assign window_start = busy && !window_active && (phase == 3'd0) && (window <= LAST_WINDOW) && plane_stored;
  assign window_run = window_active || window_start;
  assign cycle = window_active ? window_cycle : 8'd0;
  assign window_last = (window == LAST_WINDOW) ? (cycle == DEPTH_START) : (cycle == 8'd127);

  always_ff @(posedge clk) begin
    if (!rst_n || step_end) begin
      phase <= 3'd0;
      window_active <= 1'b0;
      window <= 4'd0;
      window_cycle <= 8'd0;
    end else begin
      if (step_start) begin
        phase <= 3'd1;
      end else if (busy) begin
        phase <= phase + 3'd1;
      end
      if (window_run) begin
        window_active <= !window_last;
        window_cycle <= cycle + 8'd1;
        if (window_last) begin
          window <= window + 4'd1;
        end
      end
    end
  end

  // Plan the store reads of windows 0 to 7
  logic       plan_read;
  logic [1:0] plan_macro;
  logic [7:0] plan_addr;

  assign plan_read = window_run && (window != LAST_WINDOW) && !cycle[2];
  assign plan_macro = plane_macro(window);
  assign plan_addr = {plane_bank(window), cycle[6:3], cycle[1:0]};

  // Delay the reads by two cycles
  // The delay lets the registered spec_ready see a read before the write of
  // the beat that it admits.
  logic       read_valid_q1;
  logic [1:0] read_macro_q1;
  logic [7:0] read_addr_q1;
  logic [2:0] read_plane_q1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q1 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid_q1 <= plan_read;
      read_valid <= read_valid_q1;
    end
  end

  always_ff @(posedge clk) begin
    read_macro_q1 <= plan_read ? plan_macro : 2'd0;
    read_addr_q1 <= plan_read ? plan_addr : 8'd0;
    read_plane_q1 <= plan_read ? window[2:0] : 3'd0;
    read_macro <= read_macro_q1;
    read_addr <= read_addr_q1;
    read_plane <= read_plane_q1;
  end

  assign read_column = read_addr[5:2];
  assign read_beat = read_addr[1:0];

  // Hold off a beat whose store write meets a read
  // Both outcomes of this cycle's handshake are decided ahead, so spec_valid
  // only drives the last select.
  logic [9:0] count_next;
  logic       hold_clash;
  logic       take_clash;
  logic       hold_open;
  logic       take_open;
  logic       spec_ready_next;

  assign count_next = in_count + 10'd1;
  assign hold_clash = plan_read && (in_count[9:6] != NYQUIST_PLANE) && (plane_macro(in_count[9:6]) == plan_macro);
  assign take_clash = plan_read && (count_next[9:6] != NYQUIST_PLANE) && (plane_macro(count_next[9:6]) == plan_macro);
  assign hold_open = cfg_valid && (in_count < SPECTRUM_BEATS) && !hold_clash;
  assign take_open = cfg_valid && (count_next < SPECTRUM_BEATS) && !take_clash;
  assign spec_ready_next = step_end ? cfg_valid : (accept ? take_open : hold_open);

  // Count the step
  // cycles counts from the cycle after the first beat, so the status adds one
  // for the cycle of the last field beat.
  logic [11:0] cycles;
  logic [15:0] steps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      in_count <= 10'd0;
      out_count <= 10'd0;
      spec_ready_q <= 1'b0;
      cycles <= 12'd0;
      steps <= 16'd0;
    end else begin
      spec_ready_q <= spec_ready_next;
      if (step_end) begin
        busy <= 1'b0;
        in_count <= 10'd0;
        out_count <= 10'd0;
        steps <= steps + 16'd1;
      end else begin
        if (step_start) begin
          busy <= 1'b1;
        end
        if (accept) begin
          in_count <= count_next;
        end
        if (field_pop) begin
          out_count <= out_count + 10'd1;
        end
      end
      if (step_start) begin
        cycles <= 12'd1;
      end else if (busy && cycles != 12'hFFF) begin
        cycles <= cycles + 12'd1;
      end
    end
  end

  // Load the accepted beat into the store
  assign beat_load = accept && (in_count[9:6] != NYQUIST_PLANE);
  assign beat_macro = plane_macro(in_count[9:6]);
  assign beat_addr = {plane_bank(in_count[9:6]), in_count[5:0]};

  // Copy the configuration at step start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ik_shift <= 2'd0;
      col_shift <= 4'd0;
      row_shift <= 4'd0;
      depth_shift <= 4'd0;
      clear <= 1'b0;
    end else begin
      clear <= step_start;
      if (step_start) begin
        ik_shift <= cfg_shadow[1:0];
        col_shift <= cfg_shadow[5:2];
        row_shift <= cfg_shadow[9:6];
        depth_shift <= cfg_shadow[13:10];
      end
    end
  end

  // Track the crossbar slot
  // The output register loads the word of the next inbound cycle, whose
  // superframe phase is the plan phase of 6 cycles ago.
  always_ff @(posedge clk) begin
    if (!rst_n || step_end) begin
      slot_phase <= 3'd0;
    end else if (step_start) begin
      slot_phase <= 3'd3;
    end else if (busy) begin
      slot_phase <= slot_phase + 3'd1;
    end
  end

  // Run the row pass
  logic       row_active;
  logic [6:0] row_count;
  logic [2:0] row_plane_q;
  logic       row_begin;
  logic       row_run;
  logic [6:0] row_step;
  logic [2:0] row_job_plane;
  logic       row_command;

  assign row_begin = window_run && (window != 4'd0) && (cycle == ROW_START);
  assign row_run = row_active || row_begin;
  assign row_step = row_active ? row_count : 7'd0;
  assign row_job_plane = row_active ? row_plane_q : window[2:0] - 3'd1;
  assign row_command = row_run && !row_step[2];

  always_ff @(posedge clk) begin
    if (!rst_n || step_end) begin
      row_active <= 1'b0;
      row_count <= 7'd0;
    end else if (row_run) begin
      row_active <= (row_step != 7'd127);
      row_count <= row_step + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_run) begin
      row_plane_q <= row_job_plane;
    end
  end

  // Send row commands to the lanes that hold a job of the plane
  // Job 3 kz + c sits in lane (3 kz + c) mod 4, so lane L works on component
  // (L + kz) mod 4 and the lane that computes 3 has no job.
  logic [3:0][1:0] row_lane_comp;
  logic [3:0]      row_lane_job;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_lane_comp[lane] = 2'(lane) + row_job_plane[1:0];
      row_lane_job[lane] = row_command && (row_lane_comp[lane] != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 4'd0;
    end else begin
      row_valid <= row_lane_job;
    end
  end

  always_ff @(posedge clk) begin
    row_plane <= row_command ? row_job_plane : 3'd0;
    row_y <= row_command ? row_step[6:3] : 4'd0;
    row_beat <= row_command ? row_step[1:0] : 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      row_comp[lane] <= row_lane_job[lane] ? row_lane_comp[lane] : 2'd0;
      row_rot[lane] <= row_lane_job[lane] ? 2'(lane) : 2'd0;
    end
  end

  // Run the depth passes
  logic       depth_active;
  logic [9:0] depth_count;
  logic       depth_begin;
  logic [9:0] depth_step;
  logic [3:0] depth_ready;

  assign depth_begin = window_run && (window == LAST_WINDOW) && (cycle == DEPTH_START);
  assign depth_step = depth_active ? depth_count : 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || step_end) begin
      depth_active <= 1'b0;
      depth_count <= 10'd0;
      depth_valid <= 1'b0;
      depth_ready <= 4'd0;
    end else begin
      if (depth_active || depth_begin) begin
        depth_active <= 1'b1;
        if (depth_step != DEPTH_END) begin
          depth_count <= depth_step + 10'd1;
        end
      end
      depth_valid <= (depth_active || depth_begin) && (depth_step[3:0] == 4'd0) && (depth_step <= DEPTH_LAST_COMMAND);

      // Release a component 65 cycles after its last depth command
      for (int comp = 0; comp < 3; comp++) begin
        if ((depth_active || depth_begin) && depth_step == 10'(256 * comp + 240 + DEPTH_DONE)) begin
          depth_ready[comp] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    depth_comp <= depth_step[9:8];
    depth_y <= depth_step[7:4];
  end

  // Read the field words
  // Beat n needs words 2m and 2m + 1 of one lane. The first is read when a
  // credit is free and the second always follows in the next cycle, on the
  // lane of the previous beat.
  logic [9:0] read_next;
  logic [3:0] credits;
  logic       second_pending;
  logic [9:0] second_beat;
  logic       issue;
  logic [1:0] issue_comp;

  assign issue_comp = read_next[9:8];
  assign issue = busy && (read_next < FIELD_BEATS) && (credits != 4'd0) && depth_ready[issue_comp];

  always_ff @(posedge clk) begin
    if (!rst_n || step_end) begin
      read_next <= 10'd0;
      credits <= FIFO_DEPTH;
      second_pending <= 1'b0;
    end else begin
      if (issue) begin
        read_next <= read_next + 10'd1;
      end
      credits <= credits - {3'd0, issue} + {3'd0, field_pop};
      second_pending <= issue;
    end
  end

  always_ff @(posedge clk) begin
    second_beat <= read_next;
  end

  // Pick the lane of each read
  logic [3:0] first_read;
  logic [3:0] second_read;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_read[lane] = issue && read_next[1:0] == 2'(lane);
      second_read[lane] = second_pending && second_beat[1:0] == 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_read_valid <= 4'd0;
    end else begin
      field_read_valid <= first_read | second_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_read[lane]) begin
        field_read_comp[lane] <= read_next[9:8];
        field_read_addr[lane] <= {1'b0, read_next[7:4], read_next[3:2], 1'b0};
      end else if (second_read[lane]) begin
        field_read_comp[lane] <= second_beat[9:8];
        field_read_addr[lane] <= {1'b0, second_beat[7:4], second_beat[3:2], 1'b1};
      end else begin
        field_read_comp[lane] <= 2'd0;
        field_read_addr[lane] <= 8'd0;
      end
    end
  end

  // Return the status of the finished step
  logic [3:0] overflow;

  always_comb begin
    overflow = {3'd0, ik_overflow};
    for (int lane = 0; lane < LANES; lane++) begin
      overflow[3:1] = overflow[3:1] | {lane_overflow[lane][2], lane_overflow[lane][1], lane_overflow[lane][0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_send <= 1'b0;
    end else begin
      status_send <= step_end;
    end
  end

  always_ff @(posedge clk) begin
    if (step_end) begin
      status_word <= {(cycles == 12'hFFF) ? cycles : cycles + 12'd1, overflow, steps + 16'd1};
    end
  end

`ifndef SYNTHESIS
  // Arm the checks
  // A scan shift leaves arbitrary state, so the checks stay off from a shift
  // until the synchronized reset has been low for four cycles in a row.
  logic [3:0] reset_history;
  logic       checks_on;

  always_ff @(posedge clk) begin
    reset_history <= scan_en ? 4'd0 : {reset_history[2:0], !rst_n};
    if (scan_en) begin
      checks_on <= 1'b0;
    end else if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  // Check that readout of a component waits for its depth pass
  logic [3:0][4:0] depth_commands;
  logic [3:0][6:0] depth_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      depth_commands <= '0;
      depth_quiet <= '0;
    end else begin
      for (int comp = 0; comp < 3; comp++) begin
        if (depth_valid && depth_comp == 2'(comp)) begin
          depth_commands[comp] <= depth_commands[comp] + 5'd1;
          depth_quiet[comp] <= 7'(DEPTH_DONE);
        end else if (depth_quiet[comp] != 7'd0) begin
          depth_quiet[comp] <= depth_quiet[comp] - 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (field_read_valid[lane]) begin
          assert (field_read_comp[lane] != 2'd3
                  && depth_commands[field_read_comp[lane]] == 5'd16
                  && depth_quiet[field_read_comp[lane]] == 7'd0)
            else $error("lane %0d reads component %0d before its depth pass has finished", lane, field_read_comp[lane]);
        end
      end
    end
  end
`endif

endmodule

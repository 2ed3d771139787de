// Transform lane
module pme_lane
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         li_valid,
  input  logic [12:0]  li_tag,
  input  logic [127:0] li_data,
  output logic         lo_valid,
  output logic [12:0]  lo_tag,
  output logic [127:0] lo_data,
  input  logic         ctl_row_valid,
  input  logic [2:0]   ctl_row_plane,
  input  logic [1:0]   ctl_row_comp,
  input  logic [3:0]   ctl_row_y,
  input  logic [1:0]   ctl_row_beat,
  input  logic [1:0]   ctl_row_rot,
  input  logic         ctl_depth_valid,
  input  logic [1:0]   ctl_depth_comp,
  input  logic [3:0]   ctl_depth_y,
  input  logic         ctl_read_valid,
  input  logic [1:0]   ctl_read_comp,
  input  logic [7:0]   ctl_read_addr,
  input  logic         ctl_clear,
  output logic [2:0]   ctl_overflow,
  input  logic [3:0]   cfg_col_shift,
  input  logic [3:0]   cfg_row_shift,
  input  logic [3:0]   cfg_depth_shift,
  input  logic         scan_en,
  // Leave scan_in open and tie scan_out low, because the chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Pad the row path so that row input reaches the FFT in cycle
  // ROW_LATENCY - 1 - FFT_LATENCY, counted from the cycle its data leaves the
  // regfile (cycle 2). Start the depth feed so that the writes begin in cycle
  // 25, which is 9 modulo the command spacing and clear of later reads.
  localparam int ROW_PAD = ROW_LATENCY - FFT_LATENCY - 3;
  localparam int DEPTH_FEED_START = 21 - FFT_LATENCY;

  // Check the package latencies
  if (ROW_PAD < 1) begin : g_row_pad_check
    $error("ROW_LATENCY %0d is too short for FFT_LATENCY %0d", ROW_LATENCY, FFT_LATENCY);
  end
  if (DEPTH_FEED_START < 9 || DEPTH_FEED_START > 14) begin : g_depth_check
    $error("depth schedule needs FFT_LATENCY from 7 to 12, not %0d", FFT_LATENCY);
  end
  if (DEPTH_SPACING != 16 || DEPTH_DONE < 32 || READ_LATENCY != 3) begin : g_port_check
    $error("lane schedule is built for depth spacing 16, depth done 32 or later and read latency 3");
  end
  if (LANE_SAMPLES != 4 || WORD_BITS != 128 || TAG_BITS != $bits(tag_t)) begin : g_width_check
    $error("lane is built for four samples a word and a 13-bit tag");
  end

  localparam logic [1:0] PASS_COLUMN = 2'd0;
  localparam logic [1:0] PASS_ROW = 2'd1;
  localparam logic [1:0] PASS_DEPTH = 2'd2;

  assign scan_out = 8'h00;

  // Register the reset like every other port. The lane leaves reset one
  // cycle after the top, so a command in the first cycle after release is lost.
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // Register the inputs
  logic         inbound_valid;
  tag_t         inbound_tag;
  logic [127:0] inbound_data;
  logic         row_valid;
  logic [2:0]   row_plane;
  logic [1:0]   row_comp;
  logic [3:0]   row_y;
  logic [1:0]   row_beat;
  logic [1:0]   row_rot;
  logic         depth_valid;
  logic [1:0]   depth_comp;
  logic [3:0]   depth_y;
  logic         read_valid;
  logic [1:0]   read_comp;
  logic [7:0]   read_addr;
  logic         clear;
  logic [3:0]   column_shift;
  logic [3:0]   row_shift;
  logic [3:0]   depth_shift;

  pme_lane_input u_input (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .li_valid(li_valid),
    .li_tag(li_tag),
    .li_data(li_data),
    .ctl_row_valid(ctl_row_valid),
    .ctl_row_plane(ctl_row_plane),
    .ctl_row_comp(ctl_row_comp),
    .ctl_row_y(ctl_row_y),
    .ctl_row_beat(ctl_row_beat),
    .ctl_row_rot(ctl_row_rot),
    .ctl_depth_valid(ctl_depth_valid),
    .ctl_depth_comp(ctl_depth_comp),
    .ctl_depth_y(ctl_depth_y),
    .ctl_read_valid(ctl_read_valid),
    .ctl_read_comp(ctl_read_comp),
    .ctl_read_addr(ctl_read_addr),
    .ctl_clear(ctl_clear),
    .cfg_col_shift(cfg_col_shift),
    .cfg_row_shift(cfg_row_shift),
    .cfg_depth_shift(cfg_depth_shift),
    .inbound_valid(inbound_valid),
    .inbound_tag(inbound_tag),
    .inbound_data(inbound_data),
    .row_valid(row_valid),
    .row_plane(row_plane),
    .row_comp(row_comp),
    .row_y(row_y),
    .row_beat(row_beat),
    .row_rot(row_rot),
    .depth_valid(depth_valid),
    .depth_comp(depth_comp),
    .depth_y(depth_y),
    .read_valid(read_valid),
    .read_comp(read_comp),
    .read_addr(read_addr),
    .clear(clear),
    .column_shift(column_shift),
    .row_shift(row_shift),
    .depth_shift(depth_shift)
  );

  // Split inbound words by kind
  logic column_in;
  logic scatter_in;

  assign column_in = inbound_valid && inbound_tag.kind == KIND_COLUMN;
  assign scatter_in = inbound_valid && inbound_tag.kind == KIND_SCATTER;

  // Define the FFT side band
  typedef struct packed {
    logic [1:0] pass;
    logic       pair;
    logic [1:0] comp;
    logic [2:0] plane;
    logic [3:0] line;
  } side_t;

  // Run the FFT
  logic         fft_in_valid;
  logic [1:0]   fft_in_beat;
  logic [135:0] fft_in_data;
  logic [3:0]   fft_in_shift;
  logic [1:0]   fft_in_rot;
  logic [1:0]   fft_in_pass;
  side_t        fft_in_side;
  logic         fft_out_valid;
  logic [1:0]   fft_out_beat;
  logic [127:0] fft_out_data;
  side_t        fft_out_side;
  logic [2:0]   fft_overflow;

  pme_fft #(
    .SIDE_BITS($bits(side_t))
  ) u_fft (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .in_valid(fft_in_valid),
    .in_beat(fft_in_beat),
    .in_data(fft_in_data),
    .in_shift(fft_in_shift),
    .in_rot(fft_in_rot),
    .in_pass(fft_in_pass),
    .in_side(fft_in_side),
    .out_valid(fft_out_valid),
    .out_beat(fft_out_beat),
    .out_data(fft_out_data),
    .out_side(fft_out_side),
    .overflow(fft_overflow)
  );

  // Keep the side band of beat 0
  side_t side_held;
  side_t result_side;

  always_ff @(posedge clk) begin
    if (fft_out_valid && fft_out_beat == 2'd0) begin
      side_held <= fft_out_side;
    end
  end

  assign result_side = fft_out_beat == 2'd0 ? fft_out_side : side_held;

  logic column_result;
  logic row_result;
  logic depth_result;

  assign column_result = fft_out_valid && result_side.pass == PASS_COLUMN;
  assign row_result = fft_out_valid && result_side.pass == PASS_ROW;
  assign depth_result = fft_out_valid && result_side.pass == PASS_DEPTH;

  // Transpose columns and read rows
  logic         row_fft_valid;
  logic [1:0]   row_fft_beat;
  logic [127:0] row_fft_data;
  logic [2:0]   row_fft_plane;
  logic [1:0]   row_fft_comp;
  logic [3:0]   row_fft_y;
  logic [1:0]   row_fft_rot;

  pme_lane_transpose #(
    .ROW_PAD(ROW_PAD)
  ) u_transpose (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .column_valid(column_result),
    .column_beat(fft_out_beat),
    .column_data(fft_out_data),
    .column_plane(result_side.plane[0]),
    .column_kx(result_side.line),
    .row_valid(row_valid),
    .row_beat(row_beat),
    .row_plane(row_plane),
    .row_comp(row_comp),
    .row_y(row_y),
    .row_rot(row_rot),
    .fft_valid(row_fft_valid),
    .fft_beat(row_fft_beat),
    .fft_data(row_fft_data),
    .fft_plane(row_fft_plane),
    .fft_comp(row_fft_comp),
    .fft_y(row_fft_y),
    .fft_rot(row_fft_rot)
  );

  // Run the depth pass
  logic [2:0][127:0] field_data;
  logic              depth_read_valid;
  logic [1:0]        depth_read_comp;
  logic [7:0]        depth_read_addr;
  logic              depth_write_valid;
  logic [1:0]        depth_write_comp;
  logic [7:0]        depth_write_addr;
  logic [127:0]      depth_write_data;
  logic              depth_fft_valid;
  logic [1:0]        depth_fft_beat;
  logic [135:0]      depth_fft_data;
  logic [1:0]        depth_fft_comp;
  logic [3:0]        depth_fft_y;
  logic              depth_fft_pair;

  pme_lane_depth #(
    .FEED_START(DEPTH_FEED_START)
  ) u_depth (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .command_valid(depth_valid),
    .command_comp(depth_comp),
    .command_y(depth_y),
    .read_valid(depth_read_valid),
    .read_comp(depth_read_comp),
    .read_addr(depth_read_addr),
    .field_data(field_data),
    .write_valid(depth_write_valid),
    .write_comp(depth_write_comp),
    .write_addr(depth_write_addr),
    .write_data(depth_write_data),
    .fft_valid(depth_fft_valid),
    .fft_beat(depth_fft_beat),
    .fft_data(depth_fft_data),
    .fft_comp(depth_fft_comp),
    .fft_y(depth_fft_y),
    .fft_pair(depth_fft_pair),
    .result_valid(depth_result),
    .result_beat(fft_out_beat),
    .result_data(fft_out_data),
    .result_comp(result_side.comp),
    .result_y(result_side.line),
    .result_pair(result_side.pair)
  );

  // Access the field macros
  pme_lane_field_store u_field_store (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .scatter_valid(scatter_in),
    .scatter_comp(inbound_tag.comp),
    .scatter_addr({1'b0, inbound_tag.line, inbound_tag.plane}),
    .scatter_data(inbound_data),
    .depth_read_valid(depth_read_valid),
    .depth_read_comp(depth_read_comp),
    .depth_read_addr(depth_read_addr),
    .depth_write_valid(depth_write_valid),
    .depth_write_comp(depth_write_comp),
    .depth_write_addr(depth_write_addr),
    .depth_write_data(depth_write_data),
    .read_valid(read_valid),
    .read_comp(read_comp),
    .read_addr(read_addr),
    .field_data(field_data)
  );

  // Sign-extend parts to 17 bits
  function automatic logic [135:0] widen_word(input logic [127:0] word);
    for (int m = 0; m < 4; m++) begin
      widen_word[34*m +: 17] = {word[32*m+15], word[32*m +: 16]};
      widen_word[34*m+17 +: 17] = {word[32*m+31], word[32*m+16 +: 16]};
    end
  endfunction

  // Select one FFT source
  side_t column_side;
  side_t row_side;
  side_t depth_side;

  assign column_side = {PASS_COLUMN, 1'b0, inbound_tag.comp, inbound_tag.plane, inbound_tag.line};
  assign row_side = {PASS_ROW, 1'b0, row_fft_comp, row_fft_plane, row_fft_y};
  assign depth_side = {PASS_DEPTH, depth_fft_pair, depth_fft_comp, 3'd0, depth_fft_y};

  assign fft_in_valid = column_in | row_fft_valid | depth_fft_valid;

  always_comb begin
    fft_in_beat = 2'd0;
    fft_in_data = '0;
    fft_in_shift = 4'd0;
    fft_in_rot = 2'd0;
    fft_in_pass = PASS_COLUMN;
    fft_in_side = '0;
    if (column_in) begin
      fft_in_beat = inbound_tag.beat;
      fft_in_data = widen_word(inbound_data);
      fft_in_shift = column_shift;
      fft_in_pass = PASS_COLUMN;
      fft_in_side = column_side;
    end else if (row_fft_valid) begin
      fft_in_beat = row_fft_beat;
      fft_in_data = widen_word(row_fft_data);
      fft_in_shift = row_shift;
      fft_in_rot = row_fft_rot;
      fft_in_pass = PASS_ROW;
      fft_in_side = row_side;
    end else if (depth_fft_valid) begin
      fft_in_beat = depth_fft_beat;
      fft_in_data = depth_fft_data;
      fft_in_shift = depth_shift;
      fft_in_pass = PASS_DEPTH;
      fft_in_side = depth_side;
    end
  end

`ifndef SYNTHESIS
  // Arm the checks
  // A scan shift leaves arbitrary state, so the checks stay off from a shift
  // until the synchronized reset has been low for four cycles in a row.
  logic [3:0] reset_history;
  logic       checks_on;

  always_ff @(posedge clk) begin
    reset_history <= scan_en ? 4'd0 : {reset_history[2:0], !lane_rst_n};
    if (scan_en) begin
      checks_on <= 1'b0;
    end else if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  // Check FFT sources and beat order
  always_ff @(posedge clk) begin
    if (lane_rst_n && checks_on) begin
      assert ($countones({column_in, row_fft_valid, depth_fft_valid}) <= 1)
        else $error("FFT requests meet: column %b row %b depth %b", column_in, row_fft_valid, depth_fft_valid);
      assert (!($past(fft_in_valid) && $past(fft_in_beat) != 2'd3) || (fft_in_valid && fft_in_beat == $past(fft_in_beat) + 2'd1))
        else $error("FFT beat %0d not followed by the next beat", $past(fft_in_beat));
      assert (!(fft_in_valid && fft_in_beat != 2'd0) || ($past(fft_in_valid) && fft_in_beat == $past(fft_in_beat) + 2'd1))
        else $error("FFT beat %0d without the beat before it", fft_in_beat);
    end
  end
`endif

  // Drive the outputs
  pme_lane_output u_output (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .row_valid(row_result),
    .row_beat(fft_out_beat),
    .row_data(fft_out_data),
    .row_comp(result_side.comp),
    .row_plane(result_side.plane),
    .row_y(result_side.line),
    .read_valid(read_valid),
    .read_comp(read_comp),
    .read_addr(read_addr[6:0]),
    .field_data(field_data),
    .clear(clear),
    .overflow(fft_overflow),
    .lo_valid(lo_valid),
    .lo_tag(lo_tag),
    .lo_data(lo_data),
    .ctl_overflow(ctl_overflow)
  );

endmodule

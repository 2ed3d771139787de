// Lane depth pass
module pme_lane_depth #(
  parameter int FEED_START = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               command_valid,
  input  logic [1:0]         command_comp,
  input  logic [3:0]         command_y,

  output logic               read_valid,
  output logic [1:0]         read_comp,
  output logic [7:0]         read_addr,
  input  logic [2:0][127:0]  field_data,

  output logic               write_valid,
  output logic [1:0]         write_comp,
  output logic [7:0]         write_addr,
  output logic [127:0]       write_data,

  output logic               fft_valid,
  output logic [1:0]         fft_beat,
  output logic [135:0]       fft_data,
  output logic [1:0]         fft_comp,
  output logic [3:0]         fft_y,
  output logic               fft_pair,

  input  logic               result_valid,
  input  logic [1:0]         result_beat,
  input  logic [127:0]       result_data,
  input  logic [1:0]         result_comp,
  input  logic [3:0]         result_y,
  input  logic               result_pair
);

  // Read kz = 0, 4, 1, 3, 5, 7, 2, 6 so that the words of each input beat
  // are staged one cycle before the beat is formed.
  function automatic logic [2:0] read_word(input logic [2:0] step);
    case (step)
      3'd0: read_word = 3'd0;
      3'd1: read_word = 3'd4;
      3'd2: read_word = 3'd1;
      3'd3: read_word = 3'd3;
      3'd4: read_word = 3'd5;
      3'd5: read_word = 3'd7;
      3'd6: read_word = 3'd2;
      default: read_word = 3'd6;
    endcase
  endfunction

  // Read eight words in cycles 1 to 8
  logic       read_busy;
  logic [2:0] read_step;
  logic [2:0] read_index;
  logic [1:0] command_comp_held;
  logic [3:0] command_y_held;

  assign read_valid = command_valid | read_busy;
  assign read_index = command_valid ? 3'd0 : read_step;
  assign read_comp = command_valid ? command_comp : command_comp_held;
  assign read_addr = {1'b0, command_valid ? command_y : command_y_held, read_word(read_index)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_step <= 3'd0;
    end else if (command_valid) begin
      read_busy <= 1'b1;
      read_step <= 3'd1;
    end else if (read_busy) begin
      read_busy <= read_step != 3'd7;
      read_step <= read_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      command_comp_held <= command_comp;
      command_y_held <= command_y;
    end
  end

  // Stage the words
  logic         capture_valid;
  logic [2:0]   capture_word;
  logic [1:0]   capture_comp;
  logic [127:0] staged [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_word <= read_word(read_index);
    capture_comp <= read_comp;
  end

  // Read component 3 as macro 2
  logic [127:0] capture_data;

  assign capture_data = capture_comp[1] ? field_data[2] : field_data[capture_comp[0]];

  for (genvar w = 0; w < 8; w++) begin : g_staged
    logic         staged_clk;
    logic [127:0] word;

    pme_clock_gate u_staged_gate (
      .clk(clk),
      .enable((capture_valid && capture_word == w[2:0]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      word <= capture_data;
    end

    assign staged[w] = word;
  end

  // Count the command age
  logic [3:0] age;
  logic       feed_start;

  assign feed_start = age == 4'(FEED_START - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= 4'd0;
    end else if (command_valid) begin
      age <= 4'd2;
    end else if (feed_start) begin
      age <= 4'd0;
    end else if (age != 4'd0) begin
      age <= age + 4'd1;
    end
  end

  // Feed two transforms of four beats
  logic       feed_busy;
  logic [2:0] feed_step;
  logic [2:0] feed_index;
  logic [1:0] feed_comp;
  logic [3:0] feed_y;
  logic       feed_now;

  assign feed_now = feed_start | feed_busy;
  assign feed_index = feed_start ? 3'd0 : feed_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_busy <= 1'b0;
      feed_step <= 3'd0;
    end else if (feed_start) begin
      feed_busy <= 1'b1;
      feed_step <= 3'd1;
    end else if (feed_busy) begin
      feed_busy <= feed_step != 3'd7;
      feed_step <= feed_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_start) begin
      feed_comp <= command_comp_held;
      feed_y <= command_y_held;
    end
  end

  // Select lines A and B
  logic [1:0]  beat;
  logic        pair;
  logic [63:0] pair_word [8];

  assign beat = feed_index[1:0];
  assign pair = feed_index[2];

  for (genvar w = 0; w < 8; w++) begin : g_pair
    assign pair_word[w] = pair ? staged[w][127:64] : staged[w][63:0];
  end

  // Take Z[b+8] and Z[b+12] from kz = 8-b and 4-b
  logic [63:0]       low_source [2];
  logic [63:0]       high_source [2];
  logic [3:0][33:0]  z_next;

  assign low_source[0] = pair_word[{1'b0, beat}];
  assign low_source[1] = pair_word[{1'b1, beat}];
  assign high_source[0] = pair_word[3'(4'd8 - {2'b0, beat})];
  assign high_source[1] = pair_word[3'(4'd4 - {2'b0, beat})];

  function automatic logic [16:0] widen(input logic [15:0] value);
    widen = {value[15], value};
  endfunction

  function automatic logic [33:0] low_term(input logic [63:0] source);
    logic [16:0] a_re;
    logic [16:0] a_im;
    logic [16:0] b_re;
    logic [16:0] b_im;
    a_re = widen(source[15:0]);
    a_im = widen(source[31:16]);
    b_re = widen(source[47:32]);
    b_im = widen(source[63:48]);
    low_term = {a_im + b_re, a_re - b_im};
  endfunction

  function automatic logic [33:0] high_term(input logic [63:0] source);
    logic [16:0] a_re;
    logic [16:0] a_im;
    logic [16:0] b_re;
    logic [16:0] b_im;
    a_re = widen(source[15:0]);
    a_im = widen(source[31:16]);
    b_re = widen(source[47:32]);
    b_im = widen(source[63:48]);
    high_term = {b_re - a_im, a_re + b_im};
  endfunction

  // Form the four Z samples
  always_comb begin
    if (beat == 2'd0) begin
      z_next[0] = {widen(low_source[0][47:32]), widen(low_source[0][15:0])};
      z_next[2] = '0;
    end else begin
      z_next[0] = low_term(low_source[0]);
      z_next[2] = high_term(high_source[0]);
    end
    z_next[1] = low_term(low_source[1]);
    z_next[3] = high_term(high_source[1]);
  end

  // Register the transform input
  logic z_clk;

  pme_clock_gate u_z_gate (
    .clk(clk),
    .enable(feed_now | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(z_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
    end else begin
      fft_valid <= feed_now;
    end
  end

  always_ff @(posedge z_clk) begin
    fft_data <= z_next;
    fft_beat <= beat;
    fft_pair <= pair;
    fft_comp <= feed_start ? command_comp_held : feed_comp;
    fft_y <= feed_start ? command_y_held : feed_y;
  end

  // Collect output by pair and beat
  logic [127:0] result [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_result_pair
    for (genvar t = 0; t < 4; t++) begin : g_result_beat
      logic         result_clk;
      logic [127:0] word;

      pme_clock_gate u_result_gate (
        .clk(clk),
        .enable((result_valid && result_pair == p[0] && result_beat == t[1:0]) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(result_clk)
      );

      always_ff @(posedge result_clk) begin
        word <= result_data;
      end

      assign result[p][t] = word;
    end
  end

  // Write four words per pair
  logic       write_start;
  logic       write_busy;
  logic       write_pair;
  logic [1:0] write_step;
  logic [3:0] write_y;

  assign write_start = result_valid && result_beat == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_step <= 2'd0;
    end else if (write_start) begin
      write_busy <= 1'b1;
      write_step <= 2'd0;
    end else if (write_busy) begin
      write_busy <= write_step != 2'd3;
      write_step <= write_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_pair <= result_pair;
      write_comp <= result_comp;
      write_y <= result_y;
    end
  end

  // Put values 8h to 8h+7 of line 2 pair + step[1] in word 8y + 2m + h
  assign write_valid = write_busy;
  assign write_addr = {1'b0, write_y, write_pair, write_step};

  always_comb begin
    for (int z = 0; z < 8; z++) begin
      write_data[16*z +: 16] = result[write_pair][z % 4][32*(2*write_step[0] + z/4) + 16*write_step[1] +: 16];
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

  // Check command spacing
  /* verilator lint_off TICKCOUNT */
  for (genvar k = 1; k < 16; k++) begin : g_spacing_check
    always_ff @(posedge clk) begin
      if (rst_n && checks_on && $past(checks_on, k)) begin
        assert (!(command_valid && $past(command_valid, k)))
          else $error("depth commands %0d cycles apart", k);
      end
    end
  end
  /* verilator lint_on TICKCOUNT */

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(write_start && write_busy && write_step != 2'd3))
        else $error("depth write sequences overlap");
    end
  end
`endif

endmodule

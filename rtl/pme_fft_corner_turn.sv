// Corner turn between the two butterflies
module pme_fft_corner_turn (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [1:0]       write_beat,
  input  logic [1:0]       write_rot,
  input  logic [3:0][19:0] write_re,
  input  logic [3:0][19:0] write_im,
  output logic             read_valid,
  output logic [1:0]       read_step,
  output logic [3:0][19:0] read_re,
  output logic [3:0][19:0] read_im
);

  // One transform is written by columns and the next by rows, so every beat
  // lands in the line that the previous transform read out in the same cycle.
  // The line number is the beat plus the previous transform's rotation.
  logic [19:0] entry_re [4][4];
  logic [19:0] entry_im [4][4];

  logic       mode;
  logic [1:0] offset;
  logic [1:0] rotation;
  logic       write_first;
  logic       write_mode;
  logic [1:0] write_offset;
  logic [1:0] write_line;

  assign write_first = write_valid && write_beat == 2'd0;
  assign write_mode = write_first ? !mode : mode;
  assign write_offset = write_first ? rotation : offset;
  assign write_line = write_beat + write_offset;

  // Take the layout of a new transform at its first beat
  // The first transform after reset writes at the rotation of the one
  // before it, so rotation keeps its reset and offset does not need one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 1'b1;
      rotation <= 2'd0;
    end else if (write_first) begin
      mode <= write_mode;
      rotation <= write_rot;
    end
  end

  always_ff @(posedge clk) begin
    if (write_first) begin
      offset <= write_offset;
    end
  end

  // Write one column (mode 0) or one row (mode 1) per beat
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column

      logic        entry_write;
      logic        entry_enable;
      logic        entry_clk;
      logic [19:0] stored_re;
      logic [19:0] stored_im;

      assign entry_write = write_valid && write_line == 2'(write_mode ? row : column);
      assign entry_enable = entry_write || !rst_n;

      pme_clock_gate u_gate (
        .clk(clk),
        .enable(entry_enable),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_re <= write_mode ? write_re[column] : write_re[row];
        stored_im <= write_mode ? write_im[column] : write_im[row];
      end

      assign entry_re[row][column] = stored_re;
      assign entry_im[row][column] = stored_im;

    end
  end

  // Count the four read cycles after the last beat
  logic       read_active;
  logic [1:0] read_count;
  logic [1:0] read_group;
  logic       read_mode;
  logic [1:0] read_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= 2'd0;
      read_group <= 2'd0;
    end else if (write_valid && write_beat == 2'd3) begin
      read_active <= 1'b1;
      read_count <= 2'd0;
      read_group <= rotation;
    end else if (read_active) begin
      read_active <= read_count != 2'd3;
      read_count <= read_count + 2'd1;
      read_group <= read_group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_beat == 2'd3) begin
      read_mode <= mode;
      read_offset <= offset;
    end
  end

  assign read_valid = read_active;
  assign read_step = read_count;

  // Select group k1, then put its samples back in beat order
  logic [19:0] line_re [4];
  logic [19:0] line_im [4];

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      if (read_mode) begin
        line_re[position] = entry_re[position][read_group];
        line_im[position] = entry_im[position][read_group];
      end else begin
        line_re[position] = entry_re[read_group][position];
        line_im[position] = entry_im[read_group][position];
      end
    end
    for (int b = 0; b < 4; b++) begin
      read_re[b] = line_re[2'(b + read_offset)];
      read_im[b] = line_im[2'(b + read_offset)];
    end
  end

endmodule

// Lane transpose buffer
module pme_lane_transpose #(
  parameter int ROW_PAD = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         column_valid,
  input  logic [1:0]   column_beat,
  input  logic [127:0] column_data,
  input  logic         column_plane,
  input  logic [3:0]   column_kx,

  input  logic         row_valid,
  input  logic [1:0]   row_beat,
  input  logic [2:0]   row_plane,
  input  logic [1:0]   row_comp,
  input  logic [3:0]   row_y,
  input  logic [1:0]   row_rot,

  output logic         fft_valid,
  output logic [1:0]   fft_beat,
  output logic [127:0] fft_data,
  output logic [2:0]   fft_plane,
  output logic [1:0]   fft_comp,
  output logic [3:0]   fft_y,
  output logic [1:0]   fft_rot
);

  logic [1:0][63:0] read_data;

  // Queue column writes per macro
  for (genvar q = 0; q < 2; q++) begin : g_bank
    logic         push;
    logic         pop;
    logic         pop_last;
    logic         head;
    logic         tail;
    logic [1:0]   count;
    logic [1:0]   sample;
    logic [127:0] entry_data [2];
    logic [4:0]   entry_base [2];
    logic         entry_slot [2];
    logic         write_clk;
    logic         write_valid;
    logic [6:0]   write_addr;
    logic         write_slot;
    logic [31:0]  write_sample;

    // Route each beat to macro J xor (t mod 2)
    assign push = column_valid && ((column_kx[3] ^ column_beat[0]) == q[0]);
    assign pop = count != 2'd0;
    assign pop_last = pop && sample == 2'd3;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= 1'b0;
        tail <= 1'b0;
        count <= 2'd0;
        sample <= 2'd0;
      end else begin
        if (push) begin
          tail <= ~tail;
        end
        if (pop) begin
          sample <= sample + 2'd1;
        end
        if (pop_last) begin
          head <= ~head;
        end
        count <= count + {1'b0, push} - {1'b0, pop_last};
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic         entry_clk;
      logic [127:0] data;
      logic [4:0]   base;
      logic         slot;

      pme_clock_gate u_entry_gate (
        .clk(clk),
        .enable((push && tail == e[0]) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      // Store the beat with base {p, t, a} and slot h
      always_ff @(posedge entry_clk) begin
        data <= column_data;
        base <= {column_plane, column_beat, column_kx[1:0]};
        slot <= column_kx[2];
      end

      assign entry_data[e] = data;
      assign entry_base[e] = base;
      assign entry_slot[e] = slot;
    end

    // Register each single-sample write
    pme_clock_gate u_write_gate (
      .clk(clk),
      .enable(pop | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= pop;
      end
    end

    // Write sample k2 (y = t + 4 k2) at 64 p + 4 y + a
    always_ff @(posedge write_clk) begin
      write_addr <= {entry_base[head][4], sample, entry_base[head][3:0]};
      write_slot <= entry_slot[head];
      write_sample <= entry_data[head][32*sample +: 32];
    end

    pme_regfile_128x64 u_regfile (
      .clk(clk),
      .read(row_valid),
      .read_addr({row_plane[0], row_y, row_beat}),
      .read_data(read_data[q]),
      .write(write_valid),
      .write_addr(write_addr),
      .write_mask({{32{write_slot}}, {32{~write_slot}}}),
      .write_data({2{write_sample}})
    );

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

    // Check overflow and read-write collisions
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(push && count == 2'd2 && !pop_last))
          else $error("transpose queue %0d overflow", q);
        assert (!(write_valid && row_valid && write_addr == {row_plane[0], row_y, row_beat}))
          else $error("transpose macro %0d read and written at address %0d in one cycle", q, write_addr);
      end
    end
`endif
  end

  // Delay the row control
  logic [ROW_PAD:0] stage_valid;
  logic [1:0]       stage_beat [ROW_PAD+1];
  logic [2:0]       stage_plane [ROW_PAD+1];
  logic [1:0]       stage_comp [ROW_PAD+1];
  logic [3:0]       stage_y [ROW_PAD+1];
  logic [1:0]       stage_rot [ROW_PAD+1];
  logic [127:0]     stage_data [ROW_PAD+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[ROW_PAD-1:0], row_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_beat[0] <= row_beat;
    stage_plane[0] <= row_plane;
    stage_comp[0] <= row_comp;
    stage_y[0] <= row_y;
    stage_rot[0] <= row_rot;
    for (int i = 1; i <= ROW_PAD; i++) begin
      stage_beat[i] <= stage_beat[i-1];
      stage_plane[i] <= stage_plane[i-1];
      stage_comp[i] <= stage_comp[i-1];
      stage_y[i] <= stage_y[i-1];
      stage_rot[i] <= stage_rot[i-1];
    end
  end

  // Order the row samples by kx
  assign stage_data[0] = stage_y[0][0] ? {read_data[0], read_data[1]} : {read_data[1], read_data[0]};

  // Pad the row data to the row latency
  for (genvar i = 1; i <= ROW_PAD; i++) begin : g_pad
    logic         stage_clk;
    logic [127:0] data;

    pme_clock_gate u_pad_gate (
      .clk(clk),
      .enable(stage_valid[i-1] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= stage_data[i-1];
    end

    assign stage_data[i] = data;
  end

  assign fft_valid = stage_valid[ROW_PAD];
  assign fft_beat = stage_beat[ROW_PAD];
  assign fft_data = stage_data[ROW_PAD];
  assign fft_plane = stage_plane[ROW_PAD];
  assign fft_comp = stage_comp[ROW_PAD];
  assign fft_y = stage_y[ROW_PAD];
  assign fft_rot = stage_rot[ROW_PAD];

endmodule

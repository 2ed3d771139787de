// Lane FFT pipeline
module pme_fft #(
  parameter int SIDE_BITS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [1:0]           in_beat,
  input  logic [4*34-1:0]      in_data,
  input  logic [3:0]           in_shift,
  input  logic [1:0]           in_rot,
  input  logic [1:0]           in_pass,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic                 out_valid,
  output logic [1:0]           out_beat,
  output logic [127:0]         out_data,
  output logic [SIDE_BITS-1:0] out_side,
  output logic [2:0]           overflow
);

  // Input register
  logic             input_enable;
  logic             input_clk;
  logic             x_valid;
  logic [1:0]       x_beat;
  logic [1:0]       x_rot;
  logic [1:0]       x_shift;
  logic [3:0][16:0] x_re;
  logic [3:0][16:0] x_im;

  assign input_enable = in_valid || x_valid || !rst_n;

  pme_clock_gate u_input_gate (
    .clk(clk),
    .enable(input_enable),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= in_valid;
    end
  end

  // Beats 1 to 3 follow beat 0 directly, so they keep its shift and rotation
  always_ff @(posedge input_clk) begin
    x_beat <= in_beat;
    if (in_beat == 2'd0) begin
      x_shift <= in_shift[1:0];
      x_rot <= in_rot;
    end
    for (int m = 0; m < 4; m++) begin
      x_re[m] <= in_data[34*m +: 17];
      x_im[m] <= in_data[34*m+17 +: 17];
    end
  end

  // First butterfly
  logic             first_enable;
  logic             first_clk;
  logic [3:0][18:0] butterfly_re;
  logic [3:0][18:0] butterfly_im;
  logic             y_valid;
  logic [1:0]       y_beat;
  logic [1:0]       y_rot;
  logic [1:0]       y_shift;
  logic [3:0][18:0] y_re;
  logic [3:0][18:0] y_im;

  pme_fft_butterfly #(
    .WIDTH(17)
  ) u_first_butterfly (
    .in_re(x_re),
    .in_im(x_im),
    .out_re(butterfly_re),
    .out_im(butterfly_im)
  );

  assign first_enable = x_valid || y_valid || !rst_n;

  pme_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_enable),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= x_valid;
    end
  end

  always_ff @(posedge first_clk) begin
    y_beat <= x_beat;
    y_rot <= x_rot;
    y_shift <= x_shift;
    y_re <= butterfly_re;
    y_im <= butterfly_im;
  end

  // First scaling, no saturation
  logic             scaled_enable;
  logic             scaled_clk;
  logic [3:0][18:0] rounded_re;
  logic [3:0][18:0] rounded_im;
  logic             s_valid;
  logic [1:0]       s_beat;
  logic [1:0]       s_rot;
  logic [3:0][18:0] s_re;
  logic [3:0][18:0] s_im;

  for (genvar k = 0; k < 4; k++) begin : g_first_round
    pme_fft_round #(
      .WIDTH(19)
    ) u_round_re (
      .value(y_re[k]),
      .shift(y_shift),
      .result(rounded_re[k])
    );
    pme_fft_round #(
      .WIDTH(19)
    ) u_round_im (
      .value(y_im[k]),
      .shift(y_shift),
      .result(rounded_im[k])
    );
  end

  assign scaled_enable = y_valid || s_valid || !rst_n;

  pme_clock_gate u_scaled_gate (
    .clk(clk),
    .enable(scaled_enable),
    .test_enable(scan_en),
    .gated_clk(scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= y_valid;
    end
  end

  always_ff @(posedge scaled_clk) begin
    s_beat <= y_beat;
    s_rot <= y_rot;
    s_re <= rounded_re;
    s_im <= rounded_im;
  end

  // Twiddle, two register stages
  logic             product_enable;
  logic             product_clk;
  logic             twiddle_enable;
  logic             twiddle_clk;
  logic             p_valid;
  logic [1:0]       p_beat;
  logic [1:0]       p_rot;
  logic [18:0]      p_re;
  logic [18:0]      p_im;
  logic             t_valid;
  logic [1:0]       t_beat;
  logic [1:0]       t_rot;
  logic [18:0]      t_unity_re;
  logic [18:0]      t_unity_im;
  logic [3:0][19:0] t_re;
  logic [3:0][19:0] t_im;

  assign product_enable = s_valid || p_valid || !rst_n;
  assign twiddle_enable = p_valid || t_valid || !rst_n;

  pme_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  pme_clock_gate u_twiddle_gate (
    .clk(clk),
    .enable(twiddle_enable),
    .test_enable(scan_en),
    .gated_clk(twiddle_clk)
  );

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= s_valid;
    end
  end

  always_ff @(posedge twiddle_clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= p_valid;
    end
  end

  // Carry control and k1 = 0, whose twiddle is 1
  always_ff @(posedge product_clk) begin
    p_beat <= s_beat;
    p_rot <= s_rot;
    p_re <= s_re[0];
    p_im <= s_im[0];
  end

  always_ff @(posedge twiddle_clk) begin
    t_beat <= p_beat;
    t_rot <= p_rot;
    t_unity_re <= p_re;
    t_unity_im <= p_im;
  end

  assign t_re[0] = {t_unity_re[18], t_unity_re};
  assign t_im[0] = {t_unity_im[18], t_unity_im};

  for (genvar k = 1; k < 4; k++) begin : g_twiddle
    pme_fft_twiddle #(
      .K1(k)
    ) u_twiddle (
      .product_clk(product_clk),
      .twiddle_clk(twiddle_clk),
      .beat(s_beat),
      .product_beat(p_beat),
      .in_re(s_re[k]),
      .in_im(s_im[k]),
      .out_re(t_re[k]),
      .out_im(t_im[k])
    );
  end

  // Corner turn
  logic             read_valid;
  logic [1:0]       read_step;
  logic [3:0][19:0] read_re;
  logic [3:0][19:0] read_im;

  pme_fft_corner_turn u_corner_turn (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(t_valid),
    .write_beat(t_beat),
    .write_rot(t_rot),
    .write_re(t_re),
    .write_im(t_im),
    .read_valid(read_valid),
    .read_step(read_step),
    .read_re(read_re),
    .read_im(read_im)
  );

  // Transform settings queue
  //
  // A transform's settings wait here from its beat 0 until its first read.
  // Three transforms at most are in that window.
  localparam int QUEUE_DEPTH = 3;
  localparam int SETTING_BITS = SIDE_BITS + 4;

  logic [SETTING_BITS-1:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]              queue_write;
  logic [1:0]              queue_read;
  logic                    queue_push;
  logic                    queue_pop;
  logic [SETTING_BITS-1:0] queue_head;

  assign queue_push = in_valid && in_beat == 2'd0;
  assign queue_pop = read_valid && read_step == 2'd0;

  always_comb begin
    case (queue_read)
      2'd1:    queue_head = queue_entry[1];
      2'd2:    queue_head = queue_entry[2];
      default: queue_head = queue_entry[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue

    logic                    entry_enable;
    logic                    entry_clk;
    logic [SETTING_BITS-1:0] stored;

    assign entry_enable = (queue_push && queue_write == 2'(e)) || !rst_n;

    pme_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {in_side, in_pass, in_shift[3:2]};
    end

    assign queue_entry[e] = stored;

  end

  // Group register
  logic                 group_enable;
  logic                 group_clk;
  logic                 g_valid;
  logic [1:0]           g_step;
  logic [1:0]           g_shift;
  logic [1:0]           g_pass;
  logic [SIDE_BITS-1:0] g_side;
  logic [3:0][19:0]     g_re;
  logic [3:0][19:0]     g_im;

  assign group_enable = read_valid || g_valid || !rst_n;

  pme_clock_gate u_group_gate (
    .clk(clk),
    .enable(group_enable),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= read_valid;
    end
  end

  always_ff @(posedge group_clk) begin
    g_step <= read_step;
    if (queue_pop) begin
      {g_side, g_pass, g_shift} <= queue_head;
    end
    g_re <= read_re;
    g_im <= read_im;
  end

  // Second butterfly
  logic                 second_enable;
  logic                 second_clk;
  logic [3:0][21:0]     sum_re;
  logic [3:0][21:0]     sum_im;
  logic                 z_valid;
  logic [1:0]           z_step;
  logic [1:0]           z_shift;
  logic [1:0]           z_pass;
  logic [SIDE_BITS-1:0] z_side;
  logic [3:0][21:0]     z_re;
  logic [3:0][21:0]     z_im;

  pme_fft_butterfly #(
    .WIDTH(20)
  ) u_second_butterfly (
    .in_re(g_re),
    .in_im(g_im),
    .out_re(sum_re),
    .out_im(sum_im)
  );

  assign second_enable = g_valid || z_valid || !rst_n;

  pme_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_enable),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= g_valid;
    end
  end

  always_ff @(posedge second_clk) begin
    z_step <= g_step;
    z_shift <= g_shift;
    z_pass <= g_pass;
    z_side <= g_side;
    z_re <= sum_re;
    z_im <= sum_im;
  end

  // Second scaling and saturation to 16 bits
  logic [3:0][21:0] final_re;
  logic [3:0][21:0] final_im;
  logic [127:0]     saturated;
  logic [7:0]       clipped;
  logic [2:0]       pass_overflow;

  for (genvar k = 0; k < 4; k++) begin : g_second_round
    pme_fft_round #(
      .WIDTH(22)
    ) u_round_re (
      .value(z_re[k]),
      .shift(z_shift),
      .result(final_re[k])
    );
    pme_fft_round #(
      .WIDTH(22)
    ) u_round_im (
      .value(z_im[k]),
      .shift(z_shift),
      .result(final_im[k])
    );
  end

  // Clamp when the bits above 15 are not all copies of the sign
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int part = 0; part < 2; part++) begin
        logic [21:0] value;
        value = (part == 0) ? final_re[k] : final_im[k];
        clipped[2*k+part] = value[21:15] != {7{value[21]}};
        if (clipped[2*k+part]) begin
          saturated[32*k+16*part +: 16] = value[21] ? 16'h8000 : 16'h7fff;
        end else begin
          saturated[32*k+16*part +: 16] = value[15:0];
        end
      end
    end
  end

  always_comb begin
    pass_overflow = 3'd0;
    for (int p = 0; p < 3; p++) begin
      pass_overflow[p] = z_pass == 2'(p) && clipped != 8'd0;
    end
  end

  // Output register
  logic output_enable;
  logic output_clk;

  assign output_enable = z_valid || out_valid || !rst_n;

  pme_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      overflow <= 3'd0;
    end else begin
      out_valid <= z_valid;
      overflow <= z_valid ? pass_overflow : 3'd0;
    end
  end

  always_ff @(posedge output_clk) begin
    out_beat <= z_step;
    out_data <= saturated;
    out_side <= z_side;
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

  // Beats of a transform arrive in consecutive cycles
  property beats_in_order;
    @(posedge clk) disable iff (!rst_n || !checks_on)
      in_valid && in_beat != 2'd0 |-> $past(in_valid) && $past(in_beat) == in_beat - 2'd1;
  endproperty

  assert property (beats_in_order);
`endif

endmodule

// ik stage
module pme_ik_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [1:0]        shift,

  input  logic              read_valid,
  input  logic [2:0]        read_plane,
  input  logic [3:0]        read_column,
  input  logic [1:0]        read_beat,
  input  logic              word_valid,
  input  logic [127:0]      word_data,

  output logic              out_valid,
  output logic [2:0][127:0] out_data,
  output logic [2:0]        out_plane,
  output logic [3:0]        out_column,
  output logic [1:0]        out_beat,
  output logic              overflow
);

  localparam int COMPONENTS = 3;
  localparam int SAMPLES = 4;

  // Decode the multipliers during the store read
  // Decoding ahead keeps the index logic out of the multiply cycle. A sample
  // with kx or ky at the Nyquist index gets magnitude 0 in all components.
  logic [COMPONENTS-1:0][SAMPLES-1:0][2:0] magnitude_next;
  logic [COMPONENTS-1:0][SAMPLES-1:0]      negative_next;

  always_comb begin
    for (int comp = 0; comp < COMPONENTS; comp++) begin
      for (int sample = 0; sample < SAMPLES; sample++) begin
        logic [3:0] index;
        logic       nyquist;
        case (comp)
          0:       index = read_column;
          1:       index = {2'(sample), read_beat};
          default: index = {1'b0, read_plane};
        endcase
        nyquist = (read_column == 4'd8) || (read_beat == 2'd0 && sample == 2);
        negative_next[comp][sample] = index[3];
        if (nyquist || index == 4'd8) begin
          magnitude_next[comp][sample] = 3'd0;
        end else if (index[3]) begin
          magnitude_next[comp][sample] = 3'(5'd16 - {1'b0, index});
        end else begin
          magnitude_next[comp][sample] = index[2:0];
        end
      end
    end
  end

  // Follow the read to the store output
  logic                                    pending_valid;
  logic [COMPONENTS-1:0][SAMPLES-1:0][2:0] pending_magnitude;
  logic [COMPONENTS-1:0][SAMPLES-1:0]      pending_negative;
  logic [2:0]                              pending_plane;
  logic [3:0]                              pending_column;
  logic [1:0]                              pending_beat;
  logic                                    word_tag_valid;
  logic [COMPONENTS-1:0][SAMPLES-1:0][2:0] magnitude;
  logic [COMPONENTS-1:0][SAMPLES-1:0]      negative;
  logic [2:0]                              word_plane;
  logic [3:0]                              word_column;
  logic [1:0]                              word_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      word_tag_valid <= 1'b0;
    end else begin
      pending_valid <= read_valid;
      word_tag_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_magnitude <= magnitude_next;
    pending_negative <= negative_next;
    pending_plane <= read_plane;
    pending_column <= read_column;
    pending_beat <= read_beat;
    magnitude <= pending_magnitude;
    negative <= pending_negative;
    word_plane <= pending_plane;
    word_column <= pending_column;
    word_beat <= pending_beat;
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

  // Check that the store word arrives with its tag
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (word_valid == word_tag_valid)
        else $error("store word and ik tag out of step");
    end
  end
`endif

  // Multiply by the magnitude
  logic                                     product_valid;
  logic [COMPONENTS-1:0][SAMPLES-1:0][18:0] product_re;
  logic [COMPONENTS-1:0][SAMPLES-1:0][18:0] product_im;
  logic [COMPONENTS-1:0][SAMPLES-1:0]       product_negative;
  logic [2:0]                               product_plane;
  logic [3:0]                               product_column;
  logic [1:0]                               product_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      for (int comp = 0; comp < COMPONENTS; comp++) begin
        for (int sample = 0; sample < SAMPLES; sample++) begin
          product_re[comp][sample] <= 19'($signed({1'b0, magnitude[comp][sample]}) * $signed(word_data[32 * sample +: 16]));
          product_im[comp][sample] <= 19'($signed({1'b0, magnitude[comp][sample]}) * $signed(word_data[32 * sample + 16 +: 16]));
        end
      end
      product_negative <= negative;
      product_plane <= word_plane;
      product_column <= word_column;
      product_beat <= word_beat;
    end
  end

  // Apply the sign, round, shift and saturate
  // The negation is folded into the rounding adder as an inverted operand and
  // a carry in.
  logic [COMPONENTS-1:0][SAMPLES-1:0][31:0] result;
  logic [COMPONENTS-1:0][SAMPLES-1:0]       clamped;

  function automatic logic [16:0] scale_part(input logic [18:0] product, input logic negate, input logic [1:0] amount);
    logic [19:0] operand;
    logic [19:0] half;
    logic [19:0] sum;
    logic [19:0] shifted;
    logic        fits;
    operand = negate ? ~{product[18], product} : {product[18], product};
    half = (amount == 2'd0) ? 20'd0 : 20'd1 << (amount - 2'd1);
    sum = operand + half + {19'd0, negate};
    shifted = $signed(sum) >>> amount;
    fits = (shifted[19:15] == 5'b00000) || (shifted[19:15] == 5'b11111);
    if (fits) begin
      scale_part = {1'b0, shifted[15:0]};
    end else if (shifted[19]) begin
      scale_part = {1'b1, 16'h8000};
    end else begin
      scale_part = {1'b1, 16'h7FFF};
    end
  endfunction

  always_comb begin
    for (int comp = 0; comp < COMPONENTS; comp++) begin
      for (int sample = 0; sample < SAMPLES; sample++) begin
        logic [16:0] part_re;
        logic [16:0] part_im;
        part_re = scale_part(product_im[comp][sample], !product_negative[comp][sample], shift);
        part_im = scale_part(product_re[comp][sample], product_negative[comp][sample], shift);
        result[comp][sample] = {part_im[15:0], part_re[15:0]};
        clamped[comp][sample] = part_re[16] || part_im[16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      out_data <= result;
      out_plane <= product_plane;
      out_column <= product_column;
      out_beat <= product_beat;
    end
  end

  // Keep the overflow flag until the next step starts
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      overflow <= 1'b0;
    end else if (product_valid && clamped != '0) begin
      overflow <= 1'b1;
    end
  end

endmodule

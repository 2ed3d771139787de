// Twiddle multiplier for one k1
module pme_fft_twiddle #(
  parameter int K1 = 1
) (
  input  logic        product_clk,
  input  logic        twiddle_clk,
  input  logic [1:0]  beat,
  input  logic [1:0]  product_beat,
  input  logic [18:0] in_re,
  input  logic [18:0] in_im,
  output logic [19:0] out_re,
  output logic [19:0] out_im
);

  // Quantized twiddles W(e), e = b k1
  localparam int COSINE [10] = '{16384, 15137, 11585, 6270, 0, -6270, -11585, -15137, -16384, -15137};
  localparam int SINE [10]   = '{0, 6270, 11585, 15137, 16384, 15137, 11585, 6270, 0, -6270};

  localparam int PRODUCT_BITS = 33;
  localparam int SUM_BITS = 34;

  // Map a twiddle part to its magnitude product, 4 for zero
  function automatic int factor_index(int weight);
    int magnitude;
    magnitude = (weight < 0) ? -weight : weight;
    case (magnitude)
      16384:   return 0;
      15137:   return 1;
      11585:   return 2;
      6270:    return 3;
      default: return 4;
    endcase
  endfunction

  logic signed [18:0]             a;
  logic signed [18:0]             b;
  logic signed [PRODUCT_BITS-1:0] a_times [5];
  logic signed [PRODUCT_BITS-1:0] b_times [5];
  logic signed [PRODUCT_BITS-1:0] real_a;
  logic signed [PRODUCT_BITS-1:0] real_b;
  logic signed [PRODUCT_BITS-1:0] imag_a;
  logic signed [PRODUCT_BITS-1:0] imag_b;

  assign a = in_re;
  assign b = in_im;

  // Form the constant products once per operand
  assign a_times[0] = PRODUCT_BITS'(a) <<< 14;
  assign a_times[1] = a * 16'sd15137;
  assign a_times[2] = a * 16'sd11585;
  assign a_times[3] = a * 16'sd6270;
  assign a_times[4] = '0;
  assign b_times[0] = PRODUCT_BITS'(b) <<< 14;
  assign b_times[1] = b * 16'sd15137;
  assign b_times[2] = b * 16'sd11585;
  assign b_times[3] = b * 16'sd6270;
  assign b_times[4] = '0;

  // Pick the magnitudes for this beat
  always_comb begin
    real_a = '0;
    real_b = '0;
    imag_a = '0;
    imag_b = '0;
    for (int j = 0; j < 4; j++) begin
      if (beat == 2'(j)) begin
        real_a = a_times[factor_index(COSINE[j*K1])];
        real_b = b_times[factor_index(SINE[j*K1])];
        imag_a = a_times[factor_index(SINE[j*K1])];
        imag_b = b_times[factor_index(COSINE[j*K1])];
      end
    end
  end

  logic signed [PRODUCT_BITS-1:0] real_a_q;
  logic signed [PRODUCT_BITS-1:0] real_b_q;
  logic signed [PRODUCT_BITS-1:0] imag_a_q;
  logic signed [PRODUCT_BITS-1:0] imag_b_q;

  always_ff @(posedge product_clk) begin
    real_a_q <= real_a;
    real_b_q <= real_b;
    imag_a_q <= imag_a;
    imag_b_q <= imag_b;
  end

  // Signs of the products, from the beat one stage later
  logic cosine_negative;
  logic sine_negative;
  logic sine_positive;

  always_comb begin
    cosine_negative = 1'b0;
    sine_negative = 1'b0;
    sine_positive = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (product_beat == 2'(j)) begin
        cosine_negative = COSINE[j*K1] < 0;
        sine_negative = SINE[j*K1] < 0;
        sine_positive = SINE[j*K1] > 0;
      end
    end
  end

  // Negate terms by inversion, with the carries added to the rounding constant
  logic signed [SUM_BITS-1:0] real_term_a;
  logic signed [SUM_BITS-1:0] real_term_b;
  logic signed [SUM_BITS-1:0] imag_term_a;
  logic signed [SUM_BITS-1:0] imag_term_b;
  logic        [SUM_BITS-1:0] real_constant;
  logic        [SUM_BITS-1:0] imag_constant;
  logic signed [SUM_BITS-1:0] real_sum;
  logic signed [SUM_BITS-1:0] imag_sum;

  assign real_term_a = SUM_BITS'(real_a_q) ^ {SUM_BITS{cosine_negative}};
  assign real_term_b = SUM_BITS'(real_b_q) ^ {SUM_BITS{sine_positive}};
  assign imag_term_a = SUM_BITS'(imag_a_q) ^ {SUM_BITS{sine_negative}};
  assign imag_term_b = SUM_BITS'(imag_b_q) ^ {SUM_BITS{cosine_negative}};

  assign real_constant = SUM_BITS'(8192) + SUM_BITS'(cosine_negative) + SUM_BITS'(sine_positive);
  assign imag_constant = SUM_BITS'(8192) + SUM_BITS'(sine_negative) + SUM_BITS'(cosine_negative);

  // Sum and drop 14 fraction bits
  assign real_sum = real_term_a + real_term_b + real_constant;
  assign imag_sum = imag_term_a + imag_term_b + imag_constant;

  always_ff @(posedge twiddle_clk) begin
    out_re <= 20'(real_sum >>> 14);
    out_im <= 20'(imag_sum >>> 14);
  end

endmodule

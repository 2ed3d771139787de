// Radix-4 inverse butterfly
module pme_fft_butterfly #(
  parameter int WIDTH = 17
) (
  input  logic [3:0][WIDTH-1:0]   in_re,
  input  logic [3:0][WIDTH-1:0]   in_im,
  output logic [3:0][WIDTH+1:0]   out_re,
  output logic [3:0][WIDTH+1:0]   out_im
);

  logic signed [WIDTH-1:0] x_re [4];
  logic signed [WIDTH-1:0] x_im [4];
  logic signed [WIDTH:0]   sum02_re;
  logic signed [WIDTH:0]   sum02_im;
  logic signed [WIDTH:0]   diff02_re;
  logic signed [WIDTH:0]   diff02_im;
  logic signed [WIDTH:0]   sum13_re;
  logic signed [WIDTH:0]   sum13_im;
  logic signed [WIDTH:0]   diff13_re;
  logic signed [WIDTH:0]   diff13_im;
  logic signed [WIDTH+1:0] y_re [4];
  logic signed [WIDTH+1:0] y_im [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      x_re[m] = in_re[m];
      x_im[m] = in_im[m];
    end
  end

  // First level, inputs two apart
  assign sum02_re  = x_re[0] + x_re[2];
  assign sum02_im  = x_im[0] + x_im[2];
  assign diff02_re = x_re[0] - x_re[2];
  assign diff02_im = x_im[0] - x_im[2];
  assign sum13_re  = x_re[1] + x_re[3];
  assign sum13_im  = x_im[1] + x_im[3];
  assign diff13_re = x_re[1] - x_re[3];
  assign diff13_im = x_im[1] - x_im[3];

  // Second level, output k takes i^(m k)
  assign y_re[0] = sum02_re + sum13_re;
  assign y_im[0] = sum02_im + sum13_im;
  assign y_re[1] = diff02_re - diff13_im;
  assign y_im[1] = diff02_im + diff13_re;
  assign y_re[2] = sum02_re - sum13_re;
  assign y_im[2] = sum02_im - sum13_im;
  assign y_re[3] = diff02_re + diff13_im;
  assign y_im[3] = diff02_im - diff13_re;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      out_re[k] = y_re[k];
      out_im[k] = y_im[k];
    end
  end

endmodule

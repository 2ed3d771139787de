// Rounding right shift
module pme_fft_round #(
  parameter int WIDTH = 19
) (
  input  logic [WIDTH-1:0] value,
  input  logic [1:0]       shift,
  output logic [WIDTH-1:0] result
);

  logic signed [WIDTH:0] biased;

  // Add half of the last kept bit, then shift
  always_comb begin
    biased = {value[WIDTH-1], value};
    if (shift != 2'd0) begin
      biased = biased + ((WIDTH+1)'(1) << (shift - 2'd1));
    end
    result = WIDTH'(biased >>> shift);
  end

endmodule

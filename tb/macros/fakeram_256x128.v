// fakeram_256x128 simulation model
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  reg [127:0] mem [0:255];
  reg [127:0] read_data;

  // Return X after every cycle without a read, so that a design which
  // samples rd_out late or after a write shows it in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      read_data <= mem[addr_in];
    end else begin
      read_data <= {128{1'bx}};
    end
  end

  assign rd_out = read_data;

endmodule

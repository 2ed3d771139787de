// Two-port 128x64 register file with bit write mask
module pme_regfile_128x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wen_in(write),
    .waddr_in(write_addr),
    .wmask_in(write_mask),
    .wdata_in(write_data)
  );

endmodule

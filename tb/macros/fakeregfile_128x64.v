// fakeregfile_128x64 simulation model
module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wmask_in,
  input  [63:0] wdata_in
);

  reg [63:0] mem [0:127];
  reg [63:0] read_data;

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read on the read clock
  // A read of the word being written in the same cycle returns X, and so
  // does the cycle after a cycle without a read.
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      read_data <= mem[raddr_in];
    end else begin
      read_data <= {64{1'bx}};
    end
  end

  assign rdata_out = read_data;

endmodule

// Reset synchronizer
module pme_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic reset_released;

  // The raw reset is the data of two plain flops, so assertion and release
  // both reach the domain on a clock edge and every other flop can reset
  // synchronously.
  pme_sync2 u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(arst_n),
    .sync_out(reset_released)
  );

  // Hold the domain out of reset during scan
  assign rst_n_sync = reset_released | test_mode;

endmodule

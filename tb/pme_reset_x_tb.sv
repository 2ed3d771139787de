// Four-state reset testbench
`timescale 1ns / 1ps

module pme_reset_x_tb;

  localparam real CLK_PERIOD = 0.952;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.301;
  localparam real RESET_NS = 50.0;
  localparam int PCLK_CYCLES_AFTER = 300;
  localparam int SPECTRUM_BEATS = 64;
  localparam int SHOWN = 10;

  // Start checking three edges after a reset asserts
  // Two edges cross the synchronizer and the third loads the registered outputs.
  localparam int SETTLE_EDGES = 3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;
  logic spec_valid = 1'b0;
  logic spec_ready;
  logic [127:0] spec_data = '0;
  logic field_valid;
  logic field_ready = 1'b1;
  logic [255:0] field_data;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int core_edges = 0;
  int apb_edges = 0;
  int core_checks = 0;
  int apb_checks = 0;
  int core_reset_checks = 0;
  int apb_reset_checks = 0;
  int unknowns = 0;
  bit finished = 1'b0;

  catawba_pme dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .preset_n(preset_n),
    .spec_valid(spec_valid),
    .spec_ready(spec_ready),
    .spec_data(spec_data),
    .field_valid(field_valid),
    .field_ready(field_ready),
    .field_data(field_data),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Count edges since the resets asserted
  always @(posedge clk) begin
    if (!rst_n || core_edges > 0) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (!preset_n || apb_edges > 0) begin
      apb_edges <= apb_edges + 1;
    end
  end

  function automatic void report_unknown(string name, logic [15:0] value);
    unknowns++;
    if (unknowns <= SHOWN) begin
      $display("pme_reset_x_tb: %0t ps: %s is %b (rst_n %b, preset_n %b)", $realtime, name, value, rst_n, preset_n);
    end
  endfunction

  // Check the core outputs in every clk cycle
  always @(negedge clk) begin
    if (core_edges >= SETTLE_EDGES && !finished) begin
      core_checks++;
      core_reset_checks += !rst_n;
      if ($isunknown(spec_ready)) begin
        report_unknown("spec_ready", 16'(spec_ready));
      end
      if ($isunknown(field_valid)) begin
        report_unknown("field_valid", 16'(field_valid));
      end
      if ($isunknown(scan_out)) begin
        report_unknown("scan_out", scan_out);
      end
    end
  end

  // Check the APB outputs in every pclk cycle
  always @(negedge pclk) begin
    if (apb_edges >= SETTLE_EDGES && !finished) begin
      apb_checks++;
      apb_reset_checks += !preset_n;
      if ($isunknown(apb_ready)) begin
        report_unknown("apb_ready", 16'(apb_ready));
      end
      if ($isunknown(apb_slverr)) begin
        report_unknown("apb_slverr", 16'(apb_slverr));
      end
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 16);
    $display("pme_reset_x_tb: APB %s 0x%03h: rdata 0x%08h, slverr %b, %0d access cycles", write ? "write" : "read",
             address, apb_rdata, apb_slverr, waited);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  // Drive the spectrum after reset
  initial begin
    int accepted;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (200) @(posedge clk);
    $display("pme_reset_x_tb: offering %0d spectrum beats", SPECTRUM_BEATS);
    accepted = 0;
    spec_valid <= 1'b1;
    spec_data <= {4{32'h0001_0001}};
    while (accepted < SPECTRUM_BEATS) begin
      @(posedge clk);
      if (spec_ready === 1'b1) begin
        accepted++;
        spec_data <= {4{accepted[15:0], 16'h0001}};
      end
    end
    spec_valid <= 1'b0;
    $display("pme_reset_x_tb: %0d spectrum beats accepted", accepted);
  end

  // Assert both resets for the minimum length, then run
  initial begin
    $display("pme_reset_x_tb: resets asserted from an unknown state");
    #(RESET_NS);
    rst_n = 1'b1;
    preset_n = 1'b1;
    $display("pme_reset_x_tb: resets released at %0t after %0d clk and %0d pclk edges", $realtime, core_edges,
             apb_edges);

    repeat (20) @(posedge pclk);
    apb_transfer(1'b0, 12'h000, '0);
    apb_transfer(1'b1, 12'h004, 32'h0000_1555);
    apb_transfer(1'b0, 12'h004, '0);
    apb_transfer(1'b0, 12'h100, '0);
    repeat (PCLK_CYCLES_AFTER - 28) @(posedge pclk);
    finished = 1'b1;

    $display("pme_reset_x_tb: checked %0d clk cycles (%0d in reset) and %0d pclk cycles (%0d in reset)", core_checks,
             core_reset_checks, apb_checks, apb_reset_checks);
    $display("pme_reset_x_tb: %0d unknown values", unknowns);
    if (unknowns != 0 || core_reset_checks == 0 || apb_reset_checks == 0) begin
      $error("pme_reset_x_tb: control outputs unknown after reset");
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule

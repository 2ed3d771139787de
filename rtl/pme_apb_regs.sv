// APB register file
module pme_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  // Only SCALE and OVERFLOW take write data, both from the low bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        cfg_req,
  output logic [13:0] cfg_payload,
  input  logic        cfg_ack,
  input  logic        core_alive,
  output logic        apb_alive,
  input  logic        sts_req,
  input  logic [31:0] sts_payload,
  output logic        sts_ack
);

  localparam logic [31:0] ID_VALUE = 32'h504D_4501;
  localparam logic [13:0] SCALE_RESET = 14'h2AA8;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_SCALE = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_STEPS = 10'h003;
  localparam logic [9:0] ADDR_OVERFLOW = 10'h004;
  localparam logic [9:0] ADDR_CYCLES = 10'h005;

  logic [13:0] scale;
  logic [15:0] steps;
  logic [11:0] cycles;
  logic [3:0]  overflow;

  logic        alive;
  logic        ack_seen;
  logic        core_alive_sync;
  logic        core_alive_seen;
  logic        cfg_request;
  logic        cfg_pending;
  logic [13:0] cfg_data;
  logic        sts_req_sync;
  logic        sts_acknowledge;

  logic        ready_q;
  logic        slverr_q;
  logic [31:0] rdata_q;

  // Synchronize the core side of both handshakes
  pme_sync2 u_sync_cfg_ack (
    .clk(pclk),
    .rst_n(rst_n),
    .async_in(cfg_ack),
    .sync_out(ack_seen)
  );

  pme_sync2 u_sync_core_alive (
    .clk(pclk),
    .rst_n(rst_n),
    .async_in(core_alive),
    .sync_out(core_alive_sync)
  );

  pme_sync2 u_sync_sts_req (
    .clk(pclk),
    .rst_n(rst_n),
    .async_in(sts_req),
    .sync_out(sts_req_sync)
  );

  // Decode the transfer
  // A transfer is decided in its setup cycle, so apb_ready can be a flop and
  // still come in the access cycle. An access cycle that finds no decision
  // (the master held a transfer through a reset) is decided one cycle late.
  logic       decide;
  logic       word_aligned;
  logic [9:0] word;
  logic       mapped;
  logic       read_only;
  logic       access_error;
  logic       do_write;

  assign decide = apb_sel && (!apb_enable || !ready_q);
  assign word_aligned = (apb_addr[1:0] == 2'b00);
  assign word = apb_addr[11:2];
  assign mapped = word_aligned && (word <= ADDR_CYCLES);
  assign read_only = (word != ADDR_SCALE) && (word != ADDR_OVERFLOW);
  assign access_error = !mapped || (apb_write && read_only);
  assign do_write = decide && apb_write && !access_error;

  // Select read data
  logic [31:0] read_value;

  always_comb begin
    case (word)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_SCALE:    read_value = {18'd0, scale};
      ADDR_STATUS:   read_value = {30'd0, core_alive_sync, cfg_pending || cfg_request};
      ADDR_STEPS:    read_value = {16'd0, steps};
      ADDR_OVERFLOW: read_value = {28'd0, overflow};
      ADDR_CYCLES:   read_value = {20'd0, cycles};
      default:       read_value = 32'd0;
    endcase
  end

  // Register the response
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ready_q <= decide;
      if (decide) begin
        rdata_q <= (apb_write || access_error) ? 32'd0 : read_value;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (decide) begin
      slverr_q <= access_error;
    end
  end

  // The reset gate lets apb_ready fall with the synchronized reset, one
  // edge before the registers behind it are cleared.
  assign apb_ready = ready_q && rst_n;
  assign apb_slverr = slverr_q && apb_ready;
  assign apb_rdata = rdata_q;

  // Receive status from the core
  logic sts_capture;

  assign sts_capture = sts_req_sync && !sts_acknowledge && alive;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      sts_acknowledge <= 1'b0;
    end else if (sts_capture) begin
      sts_acknowledge <= 1'b1;
    end else if (!sts_req_sync) begin
      sts_acknowledge <= 1'b0;
    end
  end

  // Update the registers
  logic       scale_write;
  logic [3:0] overflow_clear;

  assign scale_write = do_write && (word == ADDR_SCALE);
  assign overflow_clear = (do_write && (word == ADDR_OVERFLOW)) ? apb_wdata[3:0] : 4'd0;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      scale <= SCALE_RESET;
      steps <= 16'd0;
      cycles <= 12'd0;
      overflow <= 4'd0;
    end else begin
      if (scale_write) begin
        scale <= apb_wdata[13:0];
      end
      if (sts_capture) begin
        steps <= sts_payload[15:0];
        cycles <= sts_payload[31:20];
      end

      // A flag that arrives with a clear of the same bit stays set
      overflow <= (overflow & ~overflow_clear) | (sts_capture ? sts_payload[19:16] : 4'd0);
    end
  end

  // Track the core alive flag
  logic core_alive_rise;

  assign core_alive_rise = core_alive_sync && !core_alive_seen;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      alive <= 1'b0;
      core_alive_seen <= 1'b0;
    end else begin
      alive <= 1'b1;
      core_alive_seen <= core_alive_sync;
    end
  end

  // Send the configuration
  // A launch waits one cycle after the core is first seen alive, so that the
  // rise and the reset both ask for the same single transfer. It also needs
  // the core alive in its own cycle, or STATUS[0] would fall with no transfer.
  logic cfg_launch;

  assign cfg_launch = cfg_pending && !cfg_request && !ack_seen && core_alive_seen && core_alive_sync;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b1;
      cfg_request <= 1'b0;
    end else begin
      cfg_pending <= (cfg_pending && !cfg_launch) || scale_write || core_alive_rise;
      cfg_request <= core_alive_sync && (cfg_launch || (cfg_request && !ack_seen));
    end
  end

  // Load the payload while idle
  always_ff @(posedge pclk) begin
    if (cfg_launch) begin
      cfg_data <= scale;
    end
  end

  assign cfg_req = cfg_request;
  assign cfg_payload = cfg_data;
  assign apb_alive = alive;
  assign sts_ack = sts_acknowledge;

endmodule

// Core configuration and status crossing
module pme_core_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic [13:0] cfg_payload,
  output logic        cfg_ack,
  input  logic        apb_alive,
  output logic        core_alive,
  output logic        cfg_valid,
  output logic [13:0] cfg_shadow,
  input  logic        status_send,
  input  logic [31:0] status_word,
  output logic        sts_req,
  output logic [31:0] sts_payload,
  input  logic        sts_ack
);

  logic        alive;
  logic        cfg_req_sync;
  logic        cfg_acknowledge;
  logic        config_valid;
  logic [13:0] shadow;
  logic        apb_alive_sync;
  logic        apb_alive_seen;
  logic        ack_seen;
  logic        sts_request;
  logic        sts_pending;
  logic [31:0] sts_data;

  // Synchronize the APB side of both handshakes
  pme_sync2 u_sync_cfg_req (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(cfg_req),
    .sync_out(cfg_req_sync)
  );

  pme_sync2 u_sync_apb_alive (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(apb_alive),
    .sync_out(apb_alive_sync)
  );

  pme_sync2 u_sync_sts_ack (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(sts_ack),
    .sync_out(ack_seen)
  );

  // Mark the core alive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive <= 1'b0;
      apb_alive_seen <= 1'b0;
    end else begin
      alive <= 1'b1;
      apb_alive_seen <= apb_alive_sync;
    end
  end

  // Capture the configuration
  // The payload is held by the APB side while its request is high, so the
  // synchronized request qualifies the whole word.
  logic cfg_capture;

  assign cfg_capture = cfg_req_sync && !cfg_acknowledge && alive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_acknowledge <= 1'b0;
      config_valid <= 1'b0;
    end else if (cfg_capture) begin
      cfg_acknowledge <= 1'b1;
      config_valid <= 1'b1;
    end else if (!cfg_req_sync) begin
      cfg_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_capture) begin
      shadow <= cfg_payload;
    end
  end

  // Keep the latest status
  // Steps and cycles of a newer status replace those not yet sent, but the
  // overflow flags of every step are kept until a transfer carries them. A
  // reset leaves an all-zero status pending for the APB side.
  logic        apb_alive_rise;
  logic        sts_launch;
  logic        sts_abandon;
  logic [3:0]  status_flags;
  logic [15:0] latest_steps;
  logic [11:0] latest_cycles;
  logic [3:0]  flags_unsent;

  assign apb_alive_rise = apb_alive_sync && !apb_alive_seen;
  // Launch only while the request can rise, because a launch in the cycle in
  // which the APB side is seen gone would clear flags that nothing gives back.
  assign sts_launch = sts_pending && !sts_request && !ack_seen && apb_alive_seen && apb_alive_sync;
  assign sts_abandon = sts_request && !ack_seen && !apb_alive_sync;
  assign status_flags = status_send ? status_word[19:16] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latest_steps <= 16'd0;
      latest_cycles <= 12'd0;
      flags_unsent <= 4'd0;
      sts_pending <= 1'b1;
    end else begin
      if (status_send) begin
        latest_steps <= status_word[15:0];
        latest_cycles <= status_word[31:20];
      end

      // Return the flags of a transfer that the APB reset cut off
      flags_unsent <= (sts_launch ? 4'd0 : flags_unsent) | status_flags | (sts_abandon ? sts_data[19:16] : 4'd0);
      sts_pending <= (sts_pending && !sts_launch) || status_send || apb_alive_rise;
    end
  end

  // Send the status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_request <= 1'b0;
    end else begin
      sts_request <= apb_alive_sync && (sts_launch || (sts_request && !ack_seen));
    end
  end

  // Load the payload while idle
  always_ff @(posedge clk) begin
    if (sts_launch) begin
      sts_data <= {latest_cycles, flags_unsent, latest_steps};
    end
  end

  assign cfg_ack = cfg_acknowledge;
  assign core_alive = alive;
  assign cfg_valid = config_valid;
  assign cfg_shadow = shadow;
  assign sts_req = sts_request;
  assign sts_payload = sts_data;

endmodule

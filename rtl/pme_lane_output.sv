// Lane output registers
module pme_lane_output
  import pme_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              row_valid,
  input  logic [1:0]        row_beat,
  input  logic [127:0]      row_data,
  input  logic [1:0]        row_comp,
  input  logic [2:0]        row_plane,
  input  logic [3:0]        row_y,

  input  logic              read_valid,
  input  logic [1:0]        read_comp,
  input  logic [6:0]        read_addr,
  input  logic [2:0][127:0] field_data,

  input  logic              clear,
  input  logic [2:0]        overflow,

  output logic              lo_valid,
  output logic [12:0]       lo_tag,
  output logic [127:0]      lo_data,
  output logic [2:0]        ctl_overflow
);

  // Follow a readout to the cycle its data leaves the macro
  logic       pending_valid;
  logic [1:0] pending_comp;
  logic [6:0] pending_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_comp <= read_comp;
    pending_addr <= read_addr;
  end

  // Build the outbound tag
  tag_t row_tag;
  tag_t field_tag;

  assign row_tag = {KIND_SCATTER, row_comp, row_plane, row_y, row_beat};
  assign field_tag = {KIND_FIELD, pending_comp, 2'b00, pending_addr[0], pending_addr[6:3], pending_addr[2:1]};

  // Register the outbound word
  logic data_clk;

  pme_clock_gate u_data_gate (
    .clk(clk),
    .enable(row_valid | pending_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_valid <= 1'b0;
    end else begin
      lo_valid <= row_valid | pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      lo_tag <= row_tag;
    end else if (pending_valid) begin
      lo_tag <= field_tag;
    end else begin
      lo_tag <= {KIND_IDLE, 11'd0};
    end
  end

  always_ff @(posedge data_clk) begin
    if (row_valid) begin
      lo_data <= row_data;
    end else if (pending_comp[1]) begin
      lo_data <= field_data[2];
    end else begin
      lo_data <= field_data[pending_comp[0]];
    end
  end

  // Keep the overflow flags, including a pulse that meets the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_overflow <= 3'b000;
    end else begin
      ctl_overflow <= (clear ? 3'b000 : ctl_overflow) | overflow;
    end
  end

`ifndef SYNTHESIS
  // Arm the checks
  // A scan shift leaves arbitrary state, so the checks stay off from a shift
  // until the synchronized reset has been low for four cycles in a row.
  logic [3:0] reset_history;
  logic       checks_on;

  always_ff @(posedge clk) begin
    reset_history <= scan_en ? 4'd0 : {reset_history[2:0], !rst_n};
    if (scan_en) begin
      checks_on <= 1'b0;
    end else if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  // Check one lo_ source a cycle
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(row_valid && pending_valid))
        else $error("row output and readout meet on lo_");
    end
  end
`endif

endmodule

// Lane input registers
module pme_lane_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         li_valid,
  input  logic [12:0]  li_tag,
  input  logic [127:0] li_data,
  input  logic         ctl_row_valid,
  input  logic [2:0]   ctl_row_plane,
  input  logic [1:0]   ctl_row_comp,
  input  logic [3:0]   ctl_row_y,
  input  logic [1:0]   ctl_row_beat,
  input  logic [1:0]   ctl_row_rot,
  input  logic         ctl_depth_valid,
  input  logic [1:0]   ctl_depth_comp,
  input  logic [3:0]   ctl_depth_y,
  input  logic         ctl_read_valid,
  input  logic [1:0]   ctl_read_comp,
  input  logic [7:0]   ctl_read_addr,
  input  logic         ctl_clear,
  input  logic [3:0]   cfg_col_shift,
  input  logic [3:0]   cfg_row_shift,
  input  logic [3:0]   cfg_depth_shift,

  output logic         inbound_valid,
  output logic [12:0]  inbound_tag,
  output logic [127:0] inbound_data,
  output logic         row_valid,
  output logic [2:0]   row_plane,
  output logic [1:0]   row_comp,
  output logic [3:0]   row_y,
  output logic [1:0]   row_beat,
  output logic [1:0]   row_rot,
  output logic         depth_valid,
  output logic [1:0]   depth_comp,
  output logic [3:0]   depth_y,
  output logic         read_valid,
  output logic [1:0]   read_comp,
  output logic [7:0]   read_addr,
  output logic         clear,
  output logic [3:0]   column_shift,
  output logic [3:0]   row_shift,
  output logic [3:0]   depth_shift
);

  logic data_clk;

  // Register valids and configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inbound_valid <= 1'b0;
      row_valid <= 1'b0;
      depth_valid <= 1'b0;
      read_valid <= 1'b0;
      clear <= 1'b0;
      column_shift <= 4'd0;
      row_shift <= 4'd0;
      depth_shift <= 4'd0;
    end else begin
      inbound_valid <= li_valid;
      row_valid <= ctl_row_valid;
      depth_valid <= ctl_depth_valid;
      read_valid <= ctl_read_valid;
      clear <= ctl_clear;
      column_shift <= cfg_col_shift;
      row_shift <= cfg_row_shift;
      depth_shift <= cfg_depth_shift;
    end
  end

  // Register command fields
  always_ff @(posedge clk) begin
    inbound_tag <= li_tag;
    row_plane <= ctl_row_plane;
    row_comp <= ctl_row_comp;
    row_y <= ctl_row_y;
    row_beat <= ctl_row_beat;
    row_rot <= ctl_row_rot;
    depth_comp <= ctl_depth_comp;
    depth_y <= ctl_depth_y;
    read_comp <= ctl_read_comp;
    read_addr <= ctl_read_addr;
  end

  // Gate the inbound word bank
  pme_clock_gate u_data_gate (
    .clk(clk),
    .enable(li_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    inbound_data <= li_data;
  end

endmodule

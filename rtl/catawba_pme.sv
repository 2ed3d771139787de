// Catawba-PME field engine
module catawba_pme
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         preset_n,

  input  logic         spec_valid,
  output logic         spec_ready,
  input  logic [127:0] spec_data,

  output logic         field_valid,
  input  logic         field_ready,
  output logic [255:0] field_data,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Tie off the scan outputs
  // The chains are stitched by location after placement.
  assign scan_out = 16'd0;

  // Synchronize the resets
  logic core_rst_n;
  logic apb_rst_n;

  pme_reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  pme_reset_sync u_apb_reset (
    .clk(pclk),
    .arst_n(preset_n),
    .test_mode(test_mode),
    .rst_n_sync(apb_rst_n)
  );

  // Cross configuration and status
  logic        cfg_req;
  logic [13:0] cfg_payload;
  logic        cfg_ack;
  logic        core_alive;
  logic        apb_alive;
  logic        sts_req;
  logic [31:0] sts_payload;
  logic        sts_ack;
  logic        cfg_valid;
  logic [13:0] cfg_shadow;
  logic        status_send;
  logic [31:0] status_word;

  pme_apb_regs u_apb_regs (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .cfg_req(cfg_req),
    .cfg_payload(cfg_payload),
    .cfg_ack(cfg_ack),
    .core_alive(core_alive),
    .apb_alive(apb_alive),
    .sts_req(sts_req),
    .sts_payload(sts_payload),
    .sts_ack(sts_ack)
  );

  pme_core_config u_core_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_req(cfg_req),
    .cfg_payload(cfg_payload),
    .cfg_ack(cfg_ack),
    .apb_alive(apb_alive),
    .core_alive(core_alive),
    .cfg_valid(cfg_valid),
    .cfg_shadow(cfg_shadow),
    .status_send(status_send),
    .status_word(status_word),
    .sts_req(sts_req),
    .sts_payload(sts_payload),
    .sts_ack(sts_ack)
  );

  // Sequence the step
  logic [1:0]       ik_shift;
  logic [3:0]       col_shift;
  logic [3:0]       row_shift;
  logic [3:0]       depth_shift;
  logic             beat_load;
  logic [1:0]       beat_macro;
  logic [7:0]       beat_addr;
  logic             read_valid;
  logic [1:0]       read_macro;
  logic [7:0]       read_addr;
  logic [2:0]       read_plane;
  logic [3:0]       read_column;
  logic [1:0]       read_beat;
  logic [2:0]       slot_phase;
  logic [3:0]       row_valid;
  logic [2:0]       row_plane;
  logic [3:0][1:0]  row_comp;
  logic [3:0]       row_y;
  logic [1:0]       row_beat;
  logic [3:0][1:0]  row_rot;
  logic             depth_valid;
  logic [1:0]       depth_comp;
  logic [3:0]       depth_y;
  logic [3:0]       field_read_valid;
  logic [3:0][1:0]  field_read_comp;
  logic [3:0][7:0]  field_read_addr;
  logic             clear;
  logic             field_pop;
  logic [3:0][2:0]  lane_overflow;
  logic             ik_overflow;

  pme_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .spec_valid(spec_valid),
    .spec_ready(spec_ready),
    .cfg_valid(cfg_valid),
    .cfg_shadow(cfg_shadow),
    .ik_shift(ik_shift),
    .col_shift(col_shift),
    .row_shift(row_shift),
    .depth_shift(depth_shift),
    .beat_load(beat_load),
    .beat_macro(beat_macro),
    .beat_addr(beat_addr),
    .read_valid(read_valid),
    .read_macro(read_macro),
    .read_addr(read_addr),
    .read_plane(read_plane),
    .read_column(read_column),
    .read_beat(read_beat),
    .slot_phase(slot_phase),
    .row_valid(row_valid),
    .row_plane(row_plane),
    .row_comp(row_comp),
    .row_y(row_y),
    .row_beat(row_beat),
    .row_rot(row_rot),
    .depth_valid(depth_valid),
    .depth_comp(depth_comp),
    .depth_y(depth_y),
    .field_read_valid(field_read_valid),
    .field_read_comp(field_read_comp),
    .field_read_addr(field_read_addr),
    .clear(clear),
    .field_pop(field_pop),
    .lane_overflow(lane_overflow),
    .ik_overflow(ik_overflow),
    .status_send(status_send),
    .status_word(status_word)
  );

  // Store the spectrum
  logic         word_valid;
  logic [127:0] word_data;

  pme_spectrum_store u_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_load(beat_load),
    .beat_macro(beat_macro),
    .beat_addr(beat_addr),
    .beat_data(spec_data),
    .read_valid(read_valid),
    .read_macro(read_macro),
    .read_addr(read_addr),
    .word_valid(word_valid),
    .word_data(word_data)
  );

  // Form the three components
  logic              ik_valid;
  logic [2:0][127:0] ik_data;
  logic [2:0]        ik_plane;
  logic [3:0]        ik_column;
  logic [1:0]        ik_beat;

  pme_ik_stage u_ik (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .shift(ik_shift),
    .read_valid(read_valid),
    .read_plane(read_plane),
    .read_column(read_column),
    .read_beat(read_beat),
    .word_valid(word_valid),
    .word_data(word_data),
    .out_valid(ik_valid),
    .out_data(ik_data),
    .out_plane(ik_plane),
    .out_column(ik_column),
    .out_beat(ik_beat),
    .overflow(ik_overflow)
  );

  // Route the lane buses
  logic [3:0]        li_valid;
  logic [3:0][12:0]  li_tag;
  logic [3:0][127:0] li_data;
  logic [3:0]        lo_valid;
  logic [3:0][12:0]  lo_tag;
  logic [3:0][127:0] lo_data;
  logic [3:0]        source_valid;
  logic [3:0][12:0]  source_tag;
  logic [3:0][127:0] source_data;

  pme_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_phase(slot_phase),
    .ik_valid(ik_valid),
    .ik_data(ik_data),
    .ik_plane(ik_plane),
    .ik_column(ik_column),
    .ik_beat(ik_beat),
    .lo_valid(lo_valid),
    .lo_tag(lo_tag),
    .lo_data(lo_data),
    .li_valid(li_valid),
    .li_tag(li_tag),
    .li_data(li_data),
    .source_valid(source_valid),
    .source_tag(source_tag),
    .source_data(source_data)
  );

  // Assemble the field beats
  pme_output_assembler u_assembler (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .source_valid(source_valid),
    .source_tag(source_tag),
    .source_data(source_data),
    .field_valid(field_valid),
    .field_ready(field_ready),
    .field_data(field_data),
    .field_pop(field_pop)
  );

  // Place the four lanes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0] lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  pme_lane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .li_valid(li_valid[0]),
    .li_tag(li_tag[0]),
    .li_data(li_data[0]),
    .lo_valid(lo_valid[0]),
    .lo_tag(lo_tag[0]),
    .lo_data(lo_data[0]),
    .ctl_row_valid(row_valid[0]),
    .ctl_row_plane(row_plane),
    .ctl_row_comp(row_comp[0]),
    .ctl_row_y(row_y),
    .ctl_row_beat(row_beat),
    .ctl_row_rot(row_rot[0]),
    .ctl_depth_valid(depth_valid),
    .ctl_depth_comp(depth_comp),
    .ctl_depth_y(depth_y),
    .ctl_read_valid(field_read_valid[0]),
    .ctl_read_comp(field_read_comp[0]),
    .ctl_read_addr(field_read_addr[0]),
    .ctl_clear(clear),
    .ctl_overflow(lane_overflow[0]),
    .cfg_col_shift(col_shift),
    .cfg_row_shift(row_shift),
    .cfg_depth_shift(depth_shift),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[0])
  );

  pme_lane u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .li_valid(li_valid[1]),
    .li_tag(li_tag[1]),
    .li_data(li_data[1]),
    .lo_valid(lo_valid[1]),
    .lo_tag(lo_tag[1]),
    .lo_data(lo_data[1]),
    .ctl_row_valid(row_valid[1]),
    .ctl_row_plane(row_plane),
    .ctl_row_comp(row_comp[1]),
    .ctl_row_y(row_y),
    .ctl_row_beat(row_beat),
    .ctl_row_rot(row_rot[1]),
    .ctl_depth_valid(depth_valid),
    .ctl_depth_comp(depth_comp),
    .ctl_depth_y(depth_y),
    .ctl_read_valid(field_read_valid[1]),
    .ctl_read_comp(field_read_comp[1]),
    .ctl_read_addr(field_read_addr[1]),
    .ctl_clear(clear),
    .ctl_overflow(lane_overflow[1]),
    .cfg_col_shift(col_shift),
    .cfg_row_shift(row_shift),
    .cfg_depth_shift(depth_shift),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[1])
  );

  pme_lane u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .li_valid(li_valid[2]),
    .li_tag(li_tag[2]),
    .li_data(li_data[2]),
    .lo_valid(lo_valid[2]),
    .lo_tag(lo_tag[2]),
    .lo_data(lo_data[2]),
    .ctl_row_valid(row_valid[2]),
    .ctl_row_plane(row_plane),
    .ctl_row_comp(row_comp[2]),
    .ctl_row_y(row_y),
    .ctl_row_beat(row_beat),
    .ctl_row_rot(row_rot[2]),
    .ctl_depth_valid(depth_valid),
    .ctl_depth_comp(depth_comp),
    .ctl_depth_y(depth_y),
    .ctl_read_valid(field_read_valid[2]),
    .ctl_read_comp(field_read_comp[2]),
    .ctl_read_addr(field_read_addr[2]),
    .ctl_clear(clear),
    .ctl_overflow(lane_overflow[2]),
    .cfg_col_shift(col_shift),
    .cfg_row_shift(row_shift),
    .cfg_depth_shift(depth_shift),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[2])
  );

  pme_lane u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .li_valid(li_valid[3]),
    .li_tag(li_tag[3]),
    .li_data(li_data[3]),
    .lo_valid(lo_valid[3]),
    .lo_tag(lo_tag[3]),
    .lo_data(lo_data[3]),
    .ctl_row_valid(row_valid[3]),
    .ctl_row_plane(row_plane),
    .ctl_row_comp(row_comp[3]),
    .ctl_row_y(row_y),
    .ctl_row_beat(row_beat),
    .ctl_row_rot(row_rot[3]),
    .ctl_depth_valid(depth_valid),
    .ctl_depth_comp(depth_comp),
    .ctl_depth_y(depth_y),
    .ctl_read_valid(field_read_valid[3]),
    .ctl_read_comp(field_read_comp[3]),
    .ctl_read_addr(field_read_addr[3]),
    .ctl_clear(clear),
    .ctl_overflow(lane_overflow[3]),
    .cfg_col_shift(col_shift),
    .cfg_row_shift(row_shift),
    .cfg_depth_shift(depth_shift),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[3])
  );

endmodule

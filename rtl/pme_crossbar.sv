// Scatter crossbar
module pme_crossbar
  import pme_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        slot_phase,

  input  logic              ik_valid,
  input  logic [2:0][127:0] ik_data,
  input  logic [2:0]        ik_plane,
  input  logic [3:0]        ik_column,
  input  logic [1:0]        ik_beat,

  input  logic [3:0]        lo_valid,
  input  logic [3:0][12:0]  lo_tag,
  input  logic [3:0][127:0] lo_data,

  output logic [3:0]        li_valid,
  output logic [3:0][12:0]  li_tag,
  output logic [3:0][127:0] li_data,

  output logic [3:0]        source_valid,
  output logic [3:0][12:0]  source_tag,
  output logic [3:0][127:0] source_data
);

  // Register the outbound buses
  for (genvar lane = 0; lane < LANES; lane++) begin : g_source
    logic         source_clk;
    logic [127:0] data_q;

    pme_clock_gate u_gate (
      .clk(clk),
      .enable(lo_valid[lane] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(source_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_valid[lane] <= 1'b0;
      end else begin
        source_valid[lane] <= lo_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      source_tag[lane] <= lo_valid[lane] ? lo_tag[lane] : '0;
    end

    always_ff @(posedge source_clk) begin
      data_q <= lo_data[lane];
    end

    assign source_data[lane] = data_q;
  end

  // Pick the word of each inbound bus
  // In ik slot cycles lane L takes component (L + kz) mod 4 of the ik word,
  // and none when that is 3. In scatter cycle s it takes the source lane
  // (L - s) mod 4.
  logic              ik_slot;
  logic [1:0]        scatter_cycle;
  logic [3:0]        ik_take;
  logic [3:0]        scatter_take;
  logic [3:0][1:0]   ik_comp;
  logic [3:0][1:0]   scatter_source;
  logic [3:0]        next_valid;
  logic [3:0][12:0]  next_tag;
  logic [3:0][127:0] next_data;

  assign ik_slot = !slot_phase[2];
  assign scatter_cycle = slot_phase[1:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ik_comp[lane] = 2'(lane) + ik_plane[1:0];
      scatter_source[lane] = 2'(lane) - scatter_cycle;
      ik_take[lane] = ik_slot && ik_valid && (ik_comp[lane] != 2'd3);
      scatter_take[lane] = !ik_slot && source_valid[scatter_source[lane]]
                           && (source_tag[scatter_source[lane]][12:11] == KIND_SCATTER);
      next_valid[lane] = ik_take[lane] || scatter_take[lane];
      if (ik_take[lane]) begin
        next_tag[lane] = {KIND_COLUMN, ik_comp[lane], ik_plane, ik_column, ik_beat};
        case (ik_comp[lane])
          2'd0:    next_data[lane] = ik_data[0];
          2'd1:    next_data[lane] = ik_data[1];
          default: next_data[lane] = ik_data[2];
        endcase
      end else if (scatter_take[lane]) begin
        next_tag[lane] = source_tag[scatter_source[lane]];
        next_data[lane] = source_data[scatter_source[lane]];
      end else begin
        next_tag[lane] = '0;
        next_data[lane] = '0;
      end
    end
  end

  // Register the inbound buses
  logic li_scatter_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      li_scatter_slot <= 1'b0;
    end else begin
      li_scatter_slot <= !ik_slot;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_target
    logic         target_clk;
    logic [127:0] data_q;

    pme_clock_gate u_gate (
      .clk(clk),
      .enable(next_valid[lane] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(target_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        li_valid[lane] <= 1'b0;
      end else begin
        li_valid[lane] <= next_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      li_tag[lane] <= next_tag[lane];
    end

    always_ff @(posedge target_clk) begin
      data_q <= next_data[lane];
    end

    assign li_data[lane] = data_q;
  end

  // Check the slot rules at the inbound registers
  logic scatter_present;

  always_comb begin
    scatter_present = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      scatter_present |= source_valid[lane] && (source_tag[lane][12:11] == KIND_SCATTER);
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

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(ik_valid && scatter_present))
        else $error("an ik word and a scatter word meet at the crossbar, phase %0d", slot_phase);
      assert (!(ik_valid && !ik_slot))
        else $error("ik word outside the ik slot, phase %0d", slot_phase);
      assert (!(scatter_present && ik_slot))
        else $error("scatter word outside the scatter slot, phase %0d", slot_phase);
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(li_valid[lane] && li_tag[lane][12:11] == KIND_COLUMN && li_scatter_slot))
          else $error("column word on lane %0d outside the ik slot", lane);
        assert (!(li_valid[lane] && li_tag[lane][12:11] == KIND_SCATTER && !li_scatter_slot))
          else $error("scatter word on lane %0d outside the scatter slot", lane);
        assert (!(li_valid[lane] && (li_tag[lane][12:11] == KIND_IDLE || li_tag[lane][12:11] == KIND_FIELD)))
          else $error("lane %0d inbound word of kind %0d", lane, li_tag[lane][12:11]);
      end
    end
  end
`endif

endmodule

// Output assembler
module pme_output_assembler
  import pme_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        source_valid,
  input  logic [3:0][12:0]  source_tag,
  input  logic [3:0][127:0] source_data,

  output logic              field_valid,
  input  logic              field_ready,
  output logic [255:0]      field_data,
  output logic              field_pop
);

  localparam int DEPTH = 8;

  // Find the two halves of a beat
  // Word 2m of a z-line (h = 0) holds z = 0 to 7 and is read one cycle ahead
  // of word 2m + 1 from the same lane.
  logic [3:0]   low_hit;
  logic [3:0]   high_hit;
  logic         low_present;
  logic         high_present;
  logic [127:0] low_word;
  logic [127:0] high_word;
  logic [7:0]   low_line;
  logic [7:0]   high_line;

  always_comb begin
    low_word = '0;
    high_word = '0;
    low_line = '0;
    high_line = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      low_hit[lane] = source_valid[lane] && (source_tag[lane][12:11] == KIND_FIELD) && !source_tag[lane][6];
      high_hit[lane] = source_valid[lane] && (source_tag[lane][12:11] == KIND_FIELD) && source_tag[lane][6];
      low_word |= low_hit[lane] ? source_data[lane] : '0;
      high_word |= high_hit[lane] ? source_data[lane] : '0;
      low_line |= low_hit[lane] ? {source_tag[lane][10:9], source_tag[lane][5:0]} : '0;
      high_line |= high_hit[lane] ? {source_tag[lane][10:9], source_tag[lane][5:0]} : '0;
    end
    low_present = low_hit != 4'd0;
    high_present = high_hit != 4'd0;
  end

  // Hold the low half for one cycle
  logic         hold_clk;
  logic         hold_valid;
  logic [7:0]   hold_line;
  logic [127:0] hold_word;

  pme_clock_gate u_hold_gate (
    .clk(clk),
    .enable(low_present || !rst_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= low_present;
    end
  end

  always_ff @(posedge clk) begin
    hold_line <= low_line;
  end

  always_ff @(posedge hold_clk) begin
    hold_word <= low_word;
  end

  // Queue the beats
  logic                    push;
  logic                    bypass;
  logic                    load_out;
  logic [2:0]              write_ptr;
  logic [2:0]              read_ptr;
  logic [3:0]              count;
  logic                    out_valid;
  logic                    out_clk;
  logic [255:0]            out_data;
  logic [DEPTH-1:0][255:0] entry;

  assign push = high_present;
  assign field_valid = out_valid && rst_n;
  assign field_pop = field_valid && field_ready;
  assign field_data = out_data;
  assign load_out = (!out_valid || field_pop) && (count != 4'd0 || push);
  assign bypass = push && count == 4'd0 && load_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      if (push && !bypass) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (load_out && count != 4'd0) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, push && !bypass} - {3'd0, load_out && count != 4'd0};
      out_valid <= load_out || (out_valid && !field_pop);
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic         entry_clk;
    logic [255:0] beat_q;

    pme_clock_gate u_gate (
      .clk(clk),
      .enable((push && !bypass && write_ptr == 3'(slot)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= {high_word, hold_word};
    end

    assign entry[slot] = beat_q;
  end

  // Register the port
  // A beat goes straight to the port register when the queue is empty, so
  // the round trip of a credit stays within the eight credits. The register
  // keeps its reset because field_data is a port of the engine and would
  // otherwise be unknown until the first beat.
  pme_clock_gate u_out_gate (
    .clk(clk),
    .enable(load_out || !rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (count != 4'd0) begin
      out_data <= entry[read_ptr];
    end else begin
      out_data <= {high_word, hold_word};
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

  // Check the pairing and the credits
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ((low_hit & (low_hit - 4'd1)) == 4'd0 && (high_hit & (high_hit - 4'd1)) == 4'd0)
        else $error("more than one field word of a kind in one cycle");
      assert (!high_present || (hold_valid && hold_line == high_line))
        else $error("high half %h does not follow its low half %h", high_line, hold_line);
      assert (!(push && !bypass && count == 4'(DEPTH)))
        else $error("field FIFO overflow");
    end
  end
`endif

endmodule

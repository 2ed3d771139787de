// Spectrum store
module pme_spectrum_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_load,
  input  logic [1:0]   beat_macro,
  input  logic [7:0]   beat_addr,
  input  logic [127:0] beat_data,

  input  logic         read_valid,
  input  logic [1:0]   read_macro,
  input  logic [7:0]   read_addr,

  output logic         word_valid,
  output logic [127:0] word_data
);

  localparam int MACROS = 3;

  // Register the accepted beat
  logic         write_valid;
  logic [1:0]   write_macro;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_load;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      write_macro <= beat_macro;
      write_addr <= beat_addr;
      write_data <= beat_data;
    end
  end

  // Drive the macros
  logic [MACROS-1:0]        macro_enable;
  logic [MACROS-1:0]        macro_write;
  logic [MACROS-1:0][7:0]   macro_addr;
  logic [MACROS-1:0][127:0] macro_rdata;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_write[macro] = write_valid && (write_macro == 2'(macro));
      macro_enable[macro] = macro_write[macro] || (read_valid && read_macro == 2'(macro));
      macro_addr[macro] = macro_write[macro] ? write_addr : read_addr;
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    pme_sram_256x128 u_sram (
      .clk(clk),
      .enable(macro_enable[macro]),
      .write(macro_write[macro]),
      .addr(macro_addr[macro]),
      .wdata(write_data),
      .rdata(macro_rdata[macro])
    );
  end

  // Follow the read to the macro output
  logic       pending_valid;
  logic [1:0] pending_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_macro <= read_macro;
  end

  // Register the word for the ik stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      case (pending_macro)
        2'd0:    word_data <= macro_rdata[0];
        2'd1:    word_data <= macro_rdata[1];
        default: word_data <= macro_rdata[2];
      endcase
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

  // Check that no macro is read and written in one cycle
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(write_valid && read_valid && write_macro == read_macro))
        else $error("store macro %0d is read and written in one cycle", read_macro);
    end
  end
`endif

endmodule

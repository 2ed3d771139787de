// Lane field store
module pme_lane_field_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              scatter_valid,
  input  logic [1:0]        scatter_comp,
  input  logic [7:0]        scatter_addr,
  input  logic [127:0]      scatter_data,

  input  logic              depth_read_valid,
  input  logic [1:0]        depth_read_comp,
  input  logic [7:0]        depth_read_addr,

  input  logic              depth_write_valid,
  input  logic [1:0]        depth_write_comp,
  input  logic [7:0]        depth_write_addr,
  input  logic [127:0]      depth_write_data,

  input  logic              read_valid,
  input  logic [1:0]        read_comp,
  input  logic [7:0]        read_addr,

  output logic [2:0][127:0] field_data
);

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

  // Reject component 3
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(scatter_valid && scatter_comp == 2'd3))
        else $error("scatter word for component 3");
      assert (!(depth_read_valid && depth_read_comp == 2'd3))
        else $error("depth command for component 3");
      assert (!(read_valid && read_comp == 2'd3))
        else $error("read command for component 3");
    end
  end
`endif

  for (genvar c = 0; c < 3; c++) begin : g_macro
    logic         scatter_hit;
    logic         depth_read_hit;
    logic         depth_write_hit;
    logic         read_hit;
    logic         enable;
    logic         write;
    logic [7:0]   addr;
    logic [127:0] wdata;

    assign scatter_hit = scatter_valid && scatter_comp == c[1:0];
    assign depth_read_hit = depth_read_valid && depth_read_comp == c[1:0];
    assign depth_write_hit = depth_write_valid && depth_write_comp == c[1:0];
    assign read_hit = read_valid && read_comp == c[1:0];

    assign enable = scatter_hit | depth_read_hit | depth_write_hit | read_hit;
    assign write = scatter_hit | depth_write_hit;

    always_comb begin
      addr = read_addr;
      if (scatter_hit) begin
        addr = scatter_addr;
      end else if (depth_read_hit) begin
        addr = depth_read_addr;
      end else if (depth_write_hit) begin
        addr = depth_write_addr;
      end
    end

    assign wdata = scatter_hit ? scatter_data : depth_write_data;

    pme_sram_256x128 u_sram (
      .clk(clk),
      .enable(enable),
      .write(write),
      .addr(addr),
      .wdata(wdata),
      .rdata(field_data[c])
    );

`ifndef SYNTHESIS
    // Check one access a cycle
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert ($countones({scatter_hit, depth_read_hit, depth_write_hit, read_hit}) <= 1)
          else $error("field macro %0d: scatter %b depth read %b depth write %b readout %b in one cycle",
                      c, scatter_hit, depth_read_hit, depth_write_hit, read_hit);
      end
    end
`endif
  end

endmodule

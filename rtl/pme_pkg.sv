// Catawba-PME shared constants
package pme_pkg;

  localparam int LANE_SAMPLES = 4;
  localparam int LANES = 4;
  localparam int WORD_BITS = 128;
  localparam int TAG_BITS = 13;

  // tag kinds
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_COLUMN = 2'd1;
  localparam logic [1:0] KIND_SCATTER = 2'd2;
  localparam logic [1:0] KIND_FIELD = 2'd3;

  // lane port latencies in cycles
  localparam int ROW_LATENCY = 20;
  localparam int READ_LATENCY = 3;
  localparam int DEPTH_SPACING = 16;
  localparam int DEPTH_DONE = 64;

  // FFT pipeline, first input beat to first output beat
  localparam int FFT_LATENCY = 12;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] comp;
    logic [2:0] plane;
    logic [3:0] line;
    logic [1:0] beat;
  } tag_t;

endpackage

// Woldgate-TAP shared types

package woldgate_pkg;

  // line format
  localparam logic [63:0] SYNC_WORD = 64'h5F3A_C916_E4B2_0D87;
  localparam int FRAME_WORDS = 256;
  localparam int CODEWORDS_PER_FRAME = 8;
  localparam int CODEWORD_BYTES = 255;
  localparam int DATA_BYTES = 239;
  localparam int HEADER_BYTES = 24;
  localparam logic [7:0] PACKET_MARK = 8'hA5;

  // register defaults
  localparam logic [15:0] BIT_TIME_DEFAULT = 16'd6042;
  localparam logic [2:0] LOCK_THRESHOLD_DEFAULT = 3'd2;
  localparam logic [2:0] LOSS_THRESHOLD_DEFAULT = 3'd3;
  localparam logic [31:0] TIME_PERIOD_DEFAULT = 32'd16384;
  localparam logic [31:0] IDENTIFICATION = 32'h5754_4150;

  // record kinds
  localparam logic [3:0] KIND_VIDEO = 4'd1;
  localparam logic [3:0] KIND_CONTROL = 4'd2;
  localparam logic [3:0] KIND_UPLINK = 4'd3;
  localparam logic [3:0] KIND_REPLY = 4'd4;
  localparam logic [3:0] KIND_TIME = 4'd5;

  // elastic buffer entry
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] stamp;
    logic        cw_start;
    logic [2:0]  cw_index;
    logic        frame_first;
    logic [3:0]  status;
    logic        cut;
  } lane_word_t;

endpackage

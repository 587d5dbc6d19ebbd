package hdec_pkg;

  // sizing
  localparam int LANES = 3;
  localparam int BANKS = 8;
  localparam int CONNS = 32;
  localparam int LANE_TAG_W = 3;

  // beats of the input queue in front of each lane
  localparam int INPUT_DEPTH = 24;
  localparam int QUEUE_W = $clog2(INPUT_DEPTH + 1);

  // stream widths
  localparam int TUSER_IN_W = 39;
  localparam int TUSER_OUT_W = 74;

  // ingress kinds
  localparam logic [1:0] KIND_HPACK = 2'd0;
  localparam logic [1:0] KIND_QPACK_SECTION = 2'd1;
  localparam logic [1:0] KIND_ENCODER = 2'd2;
  localparam logic [1:0] KIND_COMMAND = 2'd3;

  // commands
  localparam logic [7:0] CMD_INIT = 8'h01;
  localparam logic [7:0] CMD_CANCEL = 8'h02;
  localparam logic [7:0] CMD_RESUME = 8'h03;

  // egress flag bits within out_flags
  localparam int FLAG_NEVER_INDEXED = 0;
  localparam int FLAG_EMPTY_NAME = 1;
  localparam int FLAG_EMPTY_VALUE = 2;
  localparam int FLAG_ERROR = 3;
  localparam int FLAG_RESUBMIT = 4;

  // error codes
  localparam logic [7:0] ERR_MALFORMED = 8'h01;
  localparam logic [7:0] ERR_INDEX = 8'h02;
  localparam logic [7:0] ERR_HUFFMAN = 8'h03;
  localparam logic [7:0] ERR_DATA_ECC = 8'h04;
  localparam logic [7:0] ERR_BLOCKED_ECC = 8'h05;
  localparam logic [7:0] ERR_RIC = 8'h06;
  localparam logic [7:0] ERR_BLOCKED_LIMIT = 8'h07;
  localparam logic [7:0] ERR_ENCODER = 8'h08;
  localparam logic [7:0] ERR_CLOSED = 8'h09;
  localparam logic [7:0] ERR_PURGED = 8'h0A;
  localparam logic [7:0] ERR_SIZE_UPDATE = 8'h0B;

endpackage

// Shared sizes, codes and field positions of the session engine
package lns_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int SLICES = 4;
  localparam int CHANNELS = 4;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int GLOBAL_LANES = SLICES * LANES;
  localparam int POOL_SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int RESULT_SLOT_BITS = 16;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_REG_CHAINS = 1;
  localparam int ENGINE_CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;

  // widths
  localparam int HDR_BITS = 512;
  localparam int META_BITS = 64;
  localparam int INNER_BITS = 384;
  localparam int VERDICT_BITS = 64;
  localparam int KEY_BITS = 32;
  localparam int BUCKET_BITS = 8;
  localparam int WAY_BITS = 2;
  localparam int NS_BITS = 16;
  localparam int GEN_BITS = 6;
  localparam int RBUS_ADDR_BITS = 16;

  // descriptor kinds on the slice's dsc port
  localparam logic DSC_PACKET = 1'b0;
  localparam logic DSC_REPLAY = 1'b1;

  // message kinds on the slice's res port
  localparam logic [1:0] RES_RESULT = 2'd0;
  localparam logic [1:0] RES_HOLD = 2'd1;
  localparam logic [1:0] RES_ANSWER = 2'd2;
  localparam logic [1:0] RES_PURGE = 2'd3;

  // replay answers
  localparam logic [1:0] ANSWER_DELIVER = 2'd0;
  localparam logic [1:0] ANSWER_DROP = 2'd1;
  localparam logic [1:0] ANSWER_KEEP = 2'd2;

  // verdict actions
  localparam logic [1:0] ACTION_DELIVER = 2'd0;
  localparam logic [1:0] ACTION_DROP = 2'd1;
  localparam logic [1:0] ACTION_CONTROL = 2'd2;

  // verdict reasons
  localparam logic [3:0] REASON_NONE = 4'd0;
  localparam logic [3:0] REASON_NO_SESSION = 4'd1;
  localparam logic [3:0] REASON_SEQUENCE = 4'd2;
  localparam logic [3:0] REASON_NO_ROOM = 4'd3;
  localparam logic [3:0] REASON_MALFORMED = 4'd4;
  localparam logic [3:0] REASON_PEER = 4'd5;
  localparam logic [3:0] REASON_STALE = 4'd6;
  localparam logic [3:0] REASON_CONTROL_MESSAGE = 4'd7;
  localparam logic [3:0] REASON_CONTROL_PROTOCOL = 4'd8;
  localparam logic [3:0] REASON_NO_FIT = 4'd9;

  // verdict fields
  localparam int V_ACTION = 0;
  localparam int V_REASON = 2;
  localparam int V_REPLAYED = 6;
  localparam int V_FORCED = 7;
  localparam int V_IPV6 = 8;
  localparam int V_PORT = 12;
  localparam int V_HANDLE = 14;
  localparam int V_SUBSCRIBER = 38;

  // metadata fields
  localparam int M_LENGTH = 0;
  localparam int M_HANDLE = 16;
  localparam int M_PORT = 40;
  localparam int M_PEER = 48;

  // context word fields
  localparam int C_EXPECTED = 0;
  localparam int C_HELD = 16;
  localparam int C_SEQUENCED = 23;
  localparam int C_GENERATION = 24;
  localparam int C_CHECK_PEER = 30;
  localparam int C_SUBSCRIBER = 32;
  localparam int C_PEER = 48;

  // counter word fields
  localparam int K_BYTES = 0;
  localparam int K_PACKETS = 48;
  localparam int K_SEQ_DROPS = 80;
  localparam int K_HELD = 104;

  // replay fields, carried on dsc_meta
  localparam int R_SLOT = 0;
  localparam int R_NS = 8;
  localparam int R_GENERATION = 24;
  localparam int R_FORCED = 30;
  localparam int R_PURGED = 31;
  localparam int R_WAY = 32;
  localparam int R_LENGTH = 48;

  // reset values of the top's registers
  localparam logic [31:0] ENGINE_ID = 32'h4c4e_5301;
  localparam logic [7:0] DEFAULT_HOLD_WINDOW = 8'd32;
  localparam logic [3:0] DEFAULT_HOLD_LIMIT = 4'd8;
  localparam logic [6:0] DEFAULT_LOW_SLOTS = 7'd4;
  localparam logic [15:0] DEFAULT_TICK_CYCLES = 16'd64;

  // reorder pool
  localparam int POOL_WORD_BITS = 512;
  localparam int FREE_BITS = SLOT_BITS + 1;
  localparam int AGE_BITS = 4;
  localparam int TICK_BITS = 16;
  localparam int LENGTH_BITS = 16;
  localparam int REASON_BITS = 4;
  localparam int POOL_QUEUE_DEPTH = 4;

  // slot word fields
  localparam int W_LENGTH = 0;
  localparam int W_VERDICT = 64;
  localparam int W_HDR = 128;

endpackage

// Records passed between the slice port band and its lanes
package lns_slice_pkg;

  // session tables on the register bus
  localparam logic [1:0] TABLE_KEY = 2'd0;
  localparam logic [1:0] TABLE_CONTEXT = 2'd1;
  localparam logic [1:0] TABLE_COUNTER = 2'd2;

  // slice registers
  localparam logic [15:0] SLICE_STATUS = 16'h8000;
  localparam logic [15:0] SLICE_HOLD_WINDOW = 16'h8001;

  // descriptor as it waits in a lane queue, with its L2TP fields
  typedef struct packed {
    logic         replay;
    logic [7:0]   bucket;
    logic [31:0]  key;
    logic [63:0]  meta;
    logic         version_ok;
    logic         control_message;
    logic         sequence_present;
    logic [15:0]  ns;
    logic [16:0]  ppp_start;
    logic [31:0]  ppp_window;
    logic [511:0] header;
  } descriptor_t;

  // message from a lane to the result port
  typedef struct packed {
    logic [1:0]   kind;
    logic [383:0] header;
    logic [63:0]  verdict;
    logic [7:0]   bucket;
    logic [1:0]   way;
    logic [15:0]  ns;
    logic [5:0]   generation;
    logic [15:0]  length;
    logic [15:0]  slot;
    logic [1:0]   answer;
    logic [3:0]   reason;
    logic         query;
    logic         force_lowest;
  } message_t;

endpackage

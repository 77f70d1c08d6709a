// Query chain of one pool bank. Queries wait in a four-entry queue and are
// dropped when it is full. The chain compares one Ns with all 64 tags in one
// cycle and registers the matches, picks the lowest matching slot in the
// next, and launches it as a replay in the third while it compares Ns + 1,
// so a run of held packets leaves one every two cycles until a miss. A
// launch waits while the bank denies it the replay queue or the memory port.
module lns_pool_chain
  import lns_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // queries from the result stream
  input  logic                                   query,
  input  logic [LANE_BITS-1:0]                   query_lane,
  input  logic [BUCKET_BITS-1:0]                 query_bucket,
  input  logic [WAY_BITS-1:0]                    query_way,
  input  logic [GEN_BITS-1:0]                    query_generation,
  input  logic [NS_BITS-1:0]                     query_ns,

  // tags
  input  logic [POOL_SLOTS-1:0]                  valid,
  input  logic [POOL_SLOTS-1:0]                  in_flight,
  input  logic [POOL_SLOTS-1:0][LANE_BITS-1:0]   lane,
  input  logic [POOL_SLOTS-1:0][BUCKET_BITS-1:0] bucket,
  input  logic [POOL_SLOTS-1:0][WAY_BITS-1:0]    way,
  input  logic [POOL_SLOTS-1:0][NS_BITS-1:0]     ns,
  input  logic [POOL_SLOTS-1:0][GEN_BITS-1:0]    generation,

  // replay launch
  input  logic                                   allow,
  output logic                                   busy,
  output logic                                   launching,
  output logic                                   launch,
  output logic [SLOT_BITS-1:0]                   launch_slot,
  output logic [LANE_BITS-1:0]                   launch_lane,
  output logic [BUCKET_BITS-1:0]                 launch_bucket,
  output logic [WAY_BITS-1:0]                    launch_way,
  output logic [GEN_BITS-1:0]                    launch_generation,
  output logic [NS_BITS-1:0]                     launch_ns
);

  localparam int KEY_WIDTH = LANE_BITS + BUCKET_BITS + WAY_BITS + GEN_BITS;
  localparam int QUERY_WIDTH = KEY_WIDTH + NS_BITS;

  typedef enum logic [1:0] {
    CHAIN_IDLE,
    CHAIN_COMPARE,
    CHAIN_SELECT,
    CHAIN_LAUNCH
  } chain_state_t;

  chain_state_t           state;
  logic                   head_valid;
  logic [QUERY_WIDTH-1:0] head_data;
  logic                   start;
  logic                   compare;
  logic [KEY_WIDTH-1:0]   key;
  logic [NS_BITS-1:0]     search_ns;
  logic [POOL_SLOTS-1:0]  match;
  logic [POOL_SLOTS-1:0]  grant;
  logic                   step;
  logic                   key_clk;
  logic                   ns_clk;
  logic                   match_clk;
  logic                   pick_clk;
  logic [SLOT_BITS-1:0]   index;
  logic                   hit;

  logic [POOL_QUEUE_DEPTH-1:0] unused_occupancy;
  logic [POOL_SLOTS-1:0]       unused_grant;

  // query queue
  lns_pool_queue #(
    .WIDTH(QUERY_WIDTH),
    .DEPTH(POOL_QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(query),
    .push_data({query_lane, query_bucket, query_way, query_generation, query_ns}),
    .pop(start),
    .head_valid(head_valid),
    .head_data(head_data),
    .occupancy(unused_occupancy)
  );

  assign start = (state == CHAIN_IDLE) & head_valid;

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CHAIN_IDLE;
    end else begin
      case (state)
        CHAIN_IDLE: begin
          if (head_valid) begin
            state <= CHAIN_COMPARE;
          end
        end
        CHAIN_COMPARE: begin
          state <= CHAIN_SELECT;
        end
        CHAIN_SELECT: begin
          if (hit) begin
            state <= CHAIN_LAUNCH;
          end else begin
            state <= CHAIN_IDLE;
          end
        end
        CHAIN_LAUNCH: begin
          if (launch) begin
            state <= CHAIN_SELECT;
          end
        end
        default: begin
          state <= CHAIN_IDLE;
        end
      endcase
    end
  end

  // search key, Ns steps on once a match is picked
  assign step = (state == CHAIN_SELECT) & hit;

  lns_clock_gate u_key_gate (
    .clk(clk),
    .enable(start),
    .test_mode(test_mode),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= head_data[QUERY_WIDTH-1:NS_BITS];
  end

  lns_clock_gate u_ns_gate (
    .clk(clk),
    .enable(start | step),
    .test_mode(test_mode),
    .gated_clk(ns_clk)
  );

  always_ff @(posedge ns_clk) begin
    search_ns <= start ? head_data[NS_BITS-1:0] : search_ns + NS_BITS'(1);
  end

  // The compare for Ns + 1 runs beside the launch of Ns, and again in every
  // cycle that the launch waits. The slot being launched holds Ns, so it
  // cannot match.
  assign compare = (state == CHAIN_COMPARE) | (state == CHAIN_LAUNCH);

  lns_clock_gate u_match_gate (
    .clk(clk),
    .enable(compare),
    .test_mode(test_mode),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    for (int i = 0; i < POOL_SLOTS; i++) begin
      match[i] <= valid[i] & !in_flight[i] & ({lane[i], bucket[i], way[i], generation[i]} == key) & (ns[i] == search_ns);
    end
  end

  // The scanner launches nothing while the chain is busy, and no other update
  // can make a matched slot unfit, so the registered matches still hold.
  lns_pool_pick u_pick (
    .request(match),
    .grant(grant),
    .index(index),
    .found(hit)
  );

  // picked slot, registered ahead of the memory address
  lns_clock_gate u_pick_gate (
    .clk(clk),
    .enable(step),
    .test_mode(test_mode),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    launch_slot <= index;
    launch_ns <= search_ns;
  end

  assign unused_grant = grant;

  assign busy = (state != CHAIN_IDLE);
  assign launching = (state == CHAIN_LAUNCH);
  assign launch = launching & allow;
  assign {launch_lane, launch_bucket, launch_way, launch_generation} = key;

endmodule

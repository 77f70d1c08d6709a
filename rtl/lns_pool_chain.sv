// Query chain of one pool bank. Queries wait in a short queue, one a
// session, and are dropped only when it is full. The chain takes the head
// query, compares it with all 64 tags in the next cycle and picks the lowest
// matching slot in the one after, so a miss costs three cycles. A hit
// launches its slot as a replay while Ns + 1 is compared, so a run of held
// packets leaves one every two cycles until a miss. A launch waits while the
// bank denies it, and a run whose way is fenced for a key write ends at once.
// In the cycle after a purge the comparators find the fenced way's entries
// for the bank instead.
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
  input  logic [POOL_SLOTS-1:0]                  purged,
  input  logic [POOL_SLOTS-1:0][LANE_BITS-1:0]   lane,
  input  logic [POOL_SLOTS-1:0][BUCKET_BITS-1:0] bucket,
  input  logic [POOL_SLOTS-1:0][WAY_BITS-1:0]    way,
  input  logic [POOL_SLOTS-1:0][NS_BITS-1:0]     ns,
  input  logic [POOL_SLOTS-1:0][GEN_BITS-1:0]    generation,

  // purge of a fenced way
  input  logic                                   purging,
  input  logic [LANE_BITS+BUCKET_BITS+WAY_BITS-1:0] fence_key,
  output logic [POOL_SLOTS-1:0]                  way_match,

  // replay launch
  input  logic                                   allow,
  input  logic                                   fenced,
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

  localparam int WAY_KEY_WIDTH = LANE_BITS + BUCKET_BITS + WAY_BITS;
  localparam int KEY_WIDTH = WAY_KEY_WIDTH + GEN_BITS;

  typedef enum logic [1:0] {
    CHAIN_IDLE,
    CHAIN_COMPARE,
    CHAIN_SELECT,
    CHAIN_LAUNCH
  } chain_state_t;

  chain_state_t           state;
  logic                   head_valid;
  logic [KEY_WIDTH-1:0]   head_key;
  logic [NS_BITS-1:0]     head_ns;
  logic                   start;
  logic                   compare;
  logic [KEY_WIDTH-1:0]   key;
  logic [NS_BITS-1:0]     search_ns;
  logic [KEY_WIDTH-1:0]   compare_key;
  logic [WAY_KEY_WIDTH-1:0] compare_way;
  logic [NS_BITS-1:0]     compare_ns;
  logic [POOL_SLOTS-1:0]  entry_match;
  logic [POOL_SLOTS-1:0]  match;
  logic [POOL_SLOTS-1:0]  grant;
  logic                   step;
  logic                   key_clk;
  logic                   ns_clk;
  logic                   match_clk;
  logic                   pick_clk;
  logic [SLOT_BITS-1:0]   index;
  logic                   hit;

  logic [POOL_SLOTS-1:0]       unused_grant;

  // query queue
  lns_pool_query_queue #(
    .KEY_WIDTH(KEY_WIDTH),
    .NS_WIDTH(NS_BITS),
    .DEPTH(QUERY_QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(query),
    .push_key({query_lane, query_bucket, query_way, query_generation}),
    .push_ns(query_ns),
    .pop(start),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_ns(head_ns)
  );

  assign start = (state == CHAIN_IDLE) & head_valid & !purging;

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CHAIN_IDLE;
    end else begin
      case (state)
        CHAIN_IDLE: begin
          if (start) begin
            state <= CHAIN_COMPARE;
          end
        end
        CHAIN_COMPARE: begin
          if (!purging) begin
            state <= CHAIN_SELECT;
          end
        end
        CHAIN_SELECT: begin
          if (hit) begin
            state <= CHAIN_LAUNCH;
          end else begin
            state <= CHAIN_IDLE;
          end
        end
        CHAIN_LAUNCH: begin
          if (fenced) begin
            state <= CHAIN_IDLE;
          end else if (launch) begin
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
    key <= head_key;
  end

  lns_clock_gate u_ns_gate (
    .clk(clk),
    .enable(start | step),
    .test_mode(test_mode),
    .gated_clk(ns_clk)
  );

  always_ff @(posedge ns_clk) begin
    search_ns <= start ? head_ns : search_ns + NS_BITS'(1);
  end

  // The compare for Ns + 1 runs beside the launch of Ns, and again in every
  // cycle that the launch waits. The slot being launched holds Ns, so it
  // cannot match. A purge takes the way compare for one cycle, while the
  // fence holds every launch, and the chain compares again in the next.
  assign compare = ((state == CHAIN_COMPARE) | (state == CHAIN_LAUNCH)) & !purging;
  assign compare_key = key;
  assign compare_way = purging ? fence_key : compare_key[KEY_WIDTH-1:GEN_BITS];
  assign compare_ns = search_ns;

  always_comb begin
    for (int i = 0; i < POOL_SLOTS; i++) begin
      way_match[i] = {lane[i], bucket[i], way[i]} == compare_way;
      entry_match[i] = way_match[i] & (generation[i] == compare_key[GEN_BITS-1:0]) & (ns[i] == compare_ns);
    end
  end

  lns_clock_gate u_match_gate (
    .clk(clk),
    .enable(compare),
    .test_mode(test_mode),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    for (int i = 0; i < POOL_SLOTS; i++) begin
      match[i] <= valid[i] & !in_flight[i] & !purged[i] & entry_match[i];
    end
  end

  // The scanner launches nothing while the chain is busy, so a registered
  // match still holds unless a purge has marked its slot since.
  lns_pool_pick u_pick (
    .request(match & ~purged),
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
  assign launch = launching & allow & !fenced;
  assign {launch_lane, launch_bucket, launch_way, launch_generation} = key;

endmodule

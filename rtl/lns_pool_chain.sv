// Query chain of one pool bank. Every query is compared with all 64 tags in
// the cycle it arrives, and the idle slot that holds its Ns is marked due, so
// a query never waits and is never lost. The chain launches the lowest due
// slot, takes the session and Ns from that slot's word, and then compares Ns + 1
// beside each launch, one launch every two cycles, until a miss. A forced
// launch of the scanner starts such a run too. The same
// comparators find a fenced way's entries for a purge and test the force
// scanner's probes. The stream's queries and purges take them first, the
// chain next, a probe last.
module lns_pool_chain
  import lns_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // queries and purges from the result stream
  input  logic                                   query,
  input  logic [LANE_BITS-1:0]                   query_lane,
  input  logic [BUCKET_BITS-1:0]                 query_bucket,
  input  logic [WAY_BITS-1:0]                    query_way,
  input  logic [NS_BITS-1:0]                     query_ns,
  input  logic                                   purge,
  input  logic [LANE_BITS+BUCKET_BITS+WAY_BITS-1:0] fence_key,
  output logic                                   purging,
  output logic [POOL_SLOTS-1:0]                  purge_match,

  // probes of the force scanner
  input  logic                                   probe,
  input  logic [LANE_BITS+BUCKET_BITS+WAY_BITS-1:0] probe_key,
  input  logic [NS_BITS-1:0]                     probe_ns,
  input  logic [NS_BITS-1:0]                     probe_mask,
  output logic                                   probe_taken,
  output logic                                   probe_hit,
  output logic [SLOT_BITS-1:0]                   probe_slot,

  // tags
  input  logic [POOL_SLOTS-1:0]                  valid,
  input  logic [POOL_SLOTS-1:0]                  in_flight,
  input  logic [POOL_SLOTS-1:0]                  purged,
  input  logic [POOL_SLOTS-1:0][LANE_BITS-1:0]   lane,
  input  logic [POOL_SLOTS-1:0][BUCKET_BITS-1:0] bucket,
  input  logic [POOL_SLOTS-1:0][WAY_BITS-1:0]    way,
  input  logic [POOL_SLOTS-1:0][NS_BITS-1:0]     ns,

  // every launch of the bank, the scanner's forced ones, and the word of
  // either kind of run start
  input  logic [POOL_SLOTS-1:0]                  launched,
  input  logic                                   follow,
  input  logic [LANE_BITS+BUCKET_BITS+WAY_BITS-1:0] read_key,
  input  logic [NS_BITS-1:0]                     read_ns,

  // replay launch
  input  logic                                   fence,
  input  logic                                   allow,
  input  logic                                   fenced,
  output logic                                   busy,
  output logic                                   launching,
  output logic                                   launch,
  output logic [SLOT_BITS-1:0]                   launch_slot,
  output logic [LANE_BITS-1:0]                   launch_lane,
  output logic [BUCKET_BITS-1:0]                 launch_bucket,
  output logic [WAY_BITS-1:0]                    launch_way
);

  localparam int KEY_WIDTH = LANE_BITS + BUCKET_BITS + WAY_BITS;

  typedef enum logic [2:0] {
    CHAIN_IDLE,
    CHAIN_FIRST,
    CHAIN_WORD,
    CHAIN_COMPARE,
    CHAIN_SELECT,
    CHAIN_LAUNCH
  } chain_state_t;

  chain_state_t             state;
  logic [KEY_WIDTH-1:0]     key;
  logic [NS_BITS-1:0]       search_ns;
  logic                     chain_compare;
  logic                     take_chain;
  logic                     take_probe;
  logic                     compare;
  logic [KEY_WIDTH-1:0]     compare_key;
  logic [NS_BITS-1:0]       compare_ns;
  logic [NS_BITS-1:0]       compare_mask;
  logic [NS_BITS-1:0]       compare_one;
  logic [NS_BITS-1:0]       compare_zero;
  logic [POOL_SLOTS-1:0]    way_match;
  logic [POOL_SLOTS-1:0]    entry_match;
  logic [POOL_SLOTS-1:0]    match;
  logic                     matched_query;
  logic                     matched_chain;
  logic                     matched_probe;
  logic [POOL_SLOTS-1:0]    due;
  logic [POOL_SLOTS-1:0]    ready;
  logic                     ready_any;
  logic [POOL_SLOTS-1:0]    request;
  logic [POOL_SLOTS-1:0]    grant;
  logic [SLOT_BITS-1:0]     index;
  logic                     hit;
  logic                     start;
  logic                     step;
  logic                     match_clk;
  logic                     key_clk;
  logic                     ns_clk;
  logic                     pick_clk;

  logic [POOL_SLOTS-1:0]    unused_grant;

  // comparator owner
  assign chain_compare = (state == CHAIN_COMPARE) | (state == CHAIN_LAUNCH);
  assign take_chain = chain_compare & !query & !purge;
  assign take_probe = probe & !query & !purge & !chain_compare;
  assign compare = query | purge | chain_compare | probe;

  always_comb begin
    if (query) begin
      compare_key = {query_lane, query_bucket, query_way};
      compare_ns = query_ns;
    end else if (chain_compare) begin
      compare_key = key;
      compare_ns = search_ns;
    end else begin
      compare_key = probe_key;
      compare_ns = probe_ns;
    end
  end

  // Entries match by way and Ns alone. The purge at every key write keeps a
  // removed session's entries out of the searches, and the lane drops a
  // replay of another generation as stale. A probe leaves its masked low Ns
  // bits out, so that it finds any entry in an aligned block of values. Each
  // bit compares as a select between the bit's values for one and for zero,
  // which costs a slot no more than an exact compare.
  assign compare_mask = (query | chain_compare) ? '0 : probe_mask;
  assign compare_one = compare_ns | compare_mask;
  assign compare_zero = ~compare_ns | compare_mask;

  always_comb begin
    for (int i = 0; i < POOL_SLOTS; i++) begin
      way_match[i] = {lane[i], bucket[i], way[i]} == (purge ? fence_key : compare_key);
      entry_match[i] = way_match[i] & (((ns[i] & compare_one) | (~ns[i] & compare_zero)) == '1);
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
      match[i] <= purge ? way_match[i] : (valid[i] & !in_flight[i] & !purged[i] & entry_match[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purging <= 1'b0;
      matched_query <= 1'b0;
      matched_chain <= 1'b0;
      matched_probe <= 1'b0;
    end else begin
      purging <= purge;
      matched_query <= query;
      matched_chain <= take_chain;
      matched_probe <= take_probe;
    end
  end

  assign purge_match = match;

  // Due marks. A slot launched in the cycle of its query's compare is in
  // flight by now and takes no mark, and a mark ends with any launch or when
  // the slot is freed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due <= '0;
    end else begin
      due <= (due | ({POOL_SLOTS{matched_query}} & match & ~in_flight)) & valid & ~launched;
    end
  end

  assign ready = due & valid & ~in_flight & ~purged;
  assign ready_any = ready != '0;

  // One picker serves the chain's and the probe's compares and, in other
  // cycles, the due slots.
  assign request = (matched_chain | matched_probe) ? (match & ~purged) : ready;

  lns_pool_pick u_pick (
    .request(request),
    .grant(grant),
    .index(index),
    .found(hit)
  );

  assign probe_taken = take_probe;
  assign probe_hit = matched_probe & hit;
  assign probe_slot = index;

  // state
  assign start = (state == CHAIN_IDLE) & ready_any & !matched_chain & !matched_probe & !fence;
  assign step = (state == CHAIN_SELECT) & hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CHAIN_IDLE;
    end else begin
      case (state)
        CHAIN_IDLE: begin
          if (start) begin
            state <= CHAIN_FIRST;
          end else if (follow) begin
            state <= CHAIN_WORD;
          end
        end
        CHAIN_FIRST: begin
          if (fence | !ready[launch_slot]) begin
            state <= CHAIN_IDLE;
          end else if (launch) begin
            state <= CHAIN_WORD;
          end
        end
        CHAIN_WORD: begin
          state <= CHAIN_COMPARE;
        end
        CHAIN_COMPARE: begin
          if (take_chain) begin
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
            state <= take_chain ? CHAIN_SELECT : CHAIN_COMPARE;
          end
        end
        default: begin
          state <= CHAIN_IDLE;
        end
      endcase
    end
  end

  // The run's session and next Ns come from the first slot's word, read by
  // its launch.
  lns_clock_gate u_key_gate (
    .clk(clk),
    .enable(state == CHAIN_WORD),
    .test_mode(test_mode),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= read_key;
  end

  lns_clock_gate u_ns_gate (
    .clk(clk),
    .enable((state == CHAIN_WORD) | step),
    .test_mode(test_mode),
    .gated_clk(ns_clk)
  );

  always_ff @(posedge ns_clk) begin
    search_ns <= ((state == CHAIN_WORD) ? read_ns : search_ns) + NS_BITS'(1);
  end

  // picked slot, registered ahead of the memory address
  lns_clock_gate u_pick_gate (
    .clk(clk),
    .enable(start | step),
    .test_mode(test_mode),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    launch_slot <= index;
  end

  assign unused_grant = grant;

  // The scanner may launch the slot picked here in the same cycle, so the
  // first launch checks that it is still due and idle.
  assign busy = state != CHAIN_IDLE;
  assign launching = (state == CHAIN_FIRST) | (state == CHAIN_LAUNCH);
  assign launch = launching & allow & !fenced & ((state != CHAIN_FIRST) | ready[launch_slot]);
  assign {launch_lane, launch_bucket, launch_way} = key;

endmodule

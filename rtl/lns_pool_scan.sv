// Force scanner of one pool bank. It looks at one slot's flags a cycle for a
// trigger: a force from a hold, kept waiting one per lane, a slot at the hold
// limit, or any idle slot while free slots are low. A force searches its session's entries from
// E up to the forcing packet's own Ns through the chain's comparators,
// which test one aligned block of Ns values a probe: blocks upward until one
// hits, then halves down to the lowest entry. Other triggers make the scanner
// walk the 64 slots once, reading each idle one from the bank's
// memory in a cycle that the stream leaves the port free, and keep the
// trigger session's entry with the lowest Ns in serial order. The chosen slot
// is launched as a forced replay if it is still idle and has not been held
// again since it was chosen. A slot purged by the removal of its session is
// launched on its own, marked purged, and no walk counts it.
module lns_pool_scan
  import lns_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // force from a hold
  input  logic                                force_request,
  input  logic [LANE_BITS-1:0]                force_lane,
  input  logic [BUCKET_BITS-1:0]              force_bucket,
  input  logic [WAY_BITS-1:0]                 force_way,
  input  logic [GEN_BITS-1:0]                 force_generation,
  input  logic [NS_BITS-1:0]                  force_ns,
  input  logic [NS_BITS-1:0]                  force_expected,

  // thresholds
  input  logic [AGE_BITS-1:0]                 hold_limit,
  input  logic                                low,

  // tag flags
  input  logic [POOL_SLOTS-1:0]               valid,
  input  logic [POOL_SLOTS-1:0]               in_flight,
  input  logic [POOL_SLOTS-1:0]               purged,
  input  logic [POOL_SLOTS-1:0][AGE_BITS-1:0] age,

  // purge of a fenced way
  input  logic                                purging,
  input  logic [LANE_BITS+BUCKET_BITS+WAY_BITS-1:0] fence_key,

  // holds, which may refill the chosen slot
  input  logic                                fill,
  input  logic [SLOT_BITS-1:0]                fill_slot,

  // slot reads through the memory port
  input  logic                                port_free,
  output logic                                read,
  output logic [SLOT_BITS-1:0]                read_slot,
  input  logic [LANE_BITS+BUCKET_BITS+WAY_BITS+GEN_BITS-1:0] read_key,
  input  logic [NS_BITS-1:0]                  read_ns,

  // probes through the chain's comparators
  output logic                                probe,
  output logic [NS_BITS-1:0]                  probe_ns,
  output logic [NS_BITS-1:0]                  probe_mask,
  input  logic                                probe_taken,
  input  logic                                probe_hit,
  input  logic [SLOT_BITS-1:0]                probe_slot,

  // replay launch
  input  logic                                allow,
  output logic                                pushing,
  output logic                                launch,
  output logic                                launch_purged,
  output logic [SLOT_BITS-1:0]                launch_slot,
  output logic [LANE_BITS-1:0]                launch_lane,
  output logic [BUCKET_BITS-1:0]              launch_bucket,
  output logic [WAY_BITS-1:0]                 launch_way,
  output logic [GEN_BITS-1:0]                 launch_generation,
  output logic [NS_BITS-1:0]                  launch_ns
);

  localparam int KEY_WIDTH = LANE_BITS + BUCKET_BITS + WAY_BITS + GEN_BITS;

  typedef enum logic [2:0] {
    SCAN_SEARCH,
    SCAN_READ,
    SCAN_CHECK,
    SCAN_LOAD,
    SCAN_PUSH,
    SCAN_START,
    SCAN_PROBE,
    SCAN_MATCH
  } scan_state_t;

  scan_state_t           state;
  logic [SLOT_BITS-1:0]  pointer;
  logic [SLOT_BITS-1:0]  count;
  logic                  slot_valid;
  logic                  slot_in_flight;
  logic [AGE_BITS-1:0]   slot_age;
  logic                  slot_idle;
  logic                  slot_doomed;
  logic                  slot_ready;

  logic [LANES-1:0]                          waiting;
  logic [LANES-1:0][KEY_WIDTH-LANE_BITS-1:0] waiting_key;
  logic [LANES-1:0][NS_BITS-1:0]             waiting_start;
  logic [LANES-1:0][NS_BITS-1:0]             waiting_end;
  logic [LANES-1:0]                          waiting_clk;
  logic [LANES-1:0]                          accept_lane;
  logic [LANES-1:0]                          forget;
  logic                  pending;
  logic [1:0]            waiting_pair;
  logic                  take_lane;
  logic                  turn;
  logic                  end_clk;
  logic [NS_BITS-1:0]    search_end;
  logic                  searching;
  logic [3:0]            level;
  logic                  left_half;
  logic                  probe_miss;
  logic                  probe_found;
  logic                  probe_down;
  logic                  probe_last;
  logic [NS_BITS-1:0]    next_ns;
  logic [NS_BITS-1:0]    level_start;
  logic [NS_BITS-1:0]    level_span;
  logic [3:0]            start_level;
  logic [KEY_WIDTH-1:0]  key;
  logic                  keyed;
  logic                  purge_pass;
  logic                  best_valid;
  logic [SLOT_BITS-1:0]  best_slot;
  logic [NS_BITS-1:0]    best_ns;
  logic                  stale;

  logic                  take_pending;
  logic                  abandon;
  logic                  trigger;
  logic                  walking;
  logic                  skip;
  logic                  step;
  logic                  last;
  logic [NS_BITS-1:0]    distance;
  logic                  lower;
  logic                  better;
  logic                  still_ready;
  logic                  settled;
  logic                  ready_seen;

  // flags of the slot under the pointer, live
  assign slot_valid = valid[pointer];
  assign slot_in_flight = in_flight[pointer];
  assign slot_age = age[pointer];
  assign slot_idle = slot_valid & !slot_in_flight & !purged[pointer];
  assign slot_doomed = slot_valid & !slot_in_flight & purged[pointer];
  assign slot_ready = purge_pass ? slot_doomed : slot_idle;

  // Each lane keeps one force waiting, and a force that finds its lane's
  // place taken is dropped. Its session forces again with its next packet
  // beyond the window, or by age. Waiting forces of the two lanes are taken
  // in turn, so a force never waits behind a second force of the other lane.
  assign searching = (state == SCAN_START) | (state == SCAN_PROBE) | (state == SCAN_MATCH);
  assign pending = waiting != '0;
  assign waiting_pair = 2'(waiting);
  assign take_lane = waiting_pair[1] & (!waiting_pair[0] | turn);

  // A purge ends a waiting force and a pass of its way. Probes and walks
  // match by way, and after the purge they would find the next session's
  // entries and force one of them past a lower one.
  assign abandon = purging & keyed & (key[KEY_WIDTH-1:GEN_BITS] == fence_key) & !take_pending
                   & (searching | (state == SCAN_READ) | (state == SCAN_CHECK));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_force
    assign accept_lane[lane] = force_request & (force_lane == LANE_BITS'(lane)) & !waiting[lane];
    assign forget[lane] = purging
                          & ({LANE_BITS'(lane), waiting_key[lane][KEY_WIDTH-LANE_BITS-1:GEN_BITS]} == fence_key);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[lane] <= 1'b0;
      end else if (accept_lane[lane]) begin
        waiting[lane] <= 1'b1;
      end else if ((take_pending & (take_lane == 1'(lane))) | forget[lane]) begin
        waiting[lane] <= 1'b0;
      end
    end

    lns_clock_gate u_waiting_gate (
      .clk(clk),
      .enable(accept_lane[lane]),
      .test_mode(test_mode),
      .gated_clk(waiting_clk[lane])
    );

    always_ff @(posedge waiting_clk[lane]) begin
      waiting_key[lane] <= {force_bucket, force_way, force_generation};
      waiting_start[lane] <= force_expected;
      waiting_end[lane] <= force_ns;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (take_pending) begin
      turn <= !take_lane;
    end
  end

  // The search starts from the session's E and ends at the forcing packet.
  lns_clock_gate u_end_gate (
    .clk(clk),
    .enable(take_pending),
    .test_mode(test_mode),
    .gated_clk(end_clk)
  );

  always_ff @(posedge end_clk) begin
    search_end <= waiting_end[take_lane];
  end

  // triggers, a pending force first
  assign walking = (state == SCAN_READ) | (state == SCAN_CHECK);
  assign take_pending = pending & !forget[take_lane] & ((state == SCAN_SEARCH) | walking);
  assign trigger = slot_idle & ((slot_age >= hold_limit) | low);

  // Search probes. A probe tests the block of 2^level values from probe_ns,
  // which is aligned to its size and ends at or below the forcing packet. A
  // hit halves the block, down to one value, whose slot is the answer. A miss
  // moves on to the next block, the largest that is aligned and still fits.
  // After a miss in the left half of a block that hit, the right half must
  // hold the entry, so the search goes straight on to its left quarter, and
  // only a miss in a right half means that the entry has gone meanwhile.
  assign probe = (state == SCAN_PROBE);
  assign probe_mask = ~(NS_BITS'('1) << level);
  assign probe_miss = (state == SCAN_MATCH) & !probe_hit;
  assign probe_found = (state == SCAN_MATCH) & probe_hit & (level == '0);
  assign probe_down = (state == SCAN_MATCH) & probe_hit & (level != '0);
  assign next_ns = probe_ns + (NS_BITS'(1) << level);

  // Largest aligned block from level_start that ends at or below the packet.
  // Spans stay below 2^15, so a negative one means that the last block has
  // been tested.
  assign level_start = (state == SCAN_START) ? probe_ns : next_ns;
  assign level_span = search_end - level_start;
  assign probe_last = level_span[NS_BITS-1];

  always_comb begin
    start_level = '0;
    for (int size = 1; size < NS_BITS; size++) begin
      if ((((level_span >> size) != '0) | ((level_span & ~(NS_BITS'('1) << size)) == ~(NS_BITS'('1) << size)))
          & ((level_start & ~(NS_BITS'('1) << size)) == '0)) begin
        start_level = 4'(size);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_pending) begin
      probe_ns <= waiting_start[take_lane];
    end else if (probe_miss) begin
      probe_ns <= next_ns;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN_START) begin
      level <= start_level;
      left_half <= 1'b0;
    end else if (probe_down) begin
      level <= level - 4'd1;
      left_half <= 1'b1;
    end else if (probe_miss & left_half) begin
      level <= (level == '0) ? level : level - 4'd1;
      left_half <= level != '0;
    end else if (probe_miss) begin
      level <= start_level;
    end
  end

  // The walk reads an idle slot when the port is free and checks the word a
  // cycle later. A slot that is not idle is stepped over without a read,
  // except the trigger slot of an aged, low-room or purge pass, whose word
  // gives the session. If that slot has become busy the pass ends.
  assign read = (state == SCAN_READ) & !take_pending & slot_ready & port_free;
  assign read_slot = pointer;
  assign skip = (state == SCAN_READ) & !take_pending & !slot_ready & keyed;
  assign step = skip | ((state == SCAN_CHECK) & !take_pending);
  assign last = (count == '1);

  // candidate of the walk, compared in serial order
  assign distance = best_ns - read_ns;
  assign lower = !distance[NS_BITS-1] & (distance != '0);
  assign better = (state == SCAN_CHECK) & !take_pending
                  & (!keyed | ((read_key == key) & (!best_valid | lower)));

  // The launch checks the chosen slot's flags as they were a cycle earlier,
  // so the pointer's multiplexers stay off the launch path. That is safe:
  // the chain can launch the slot only while it is busy, which holds the
  // scanner back in the next cycle too, an answer needs the slot in flight,
  // a purge comes only while the fence holds every launch, and a hold into
  // the slot marks it stale at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= (state == SCAN_PUSH) & !(launch | !still_ready);
    end
  end

  always_ff @(posedge clk) begin
    ready_seen <= slot_ready;
  end

  assign still_ready = !settled | (ready_seen & !stale);
  assign pushing = (state == SCAN_PUSH) & settled;
  assign launch = pushing & ready_seen & !stale & allow;

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SCAN_SEARCH;
    end else if (abandon) begin
      state <= SCAN_SEARCH;
    end else begin
      case (state)
        SCAN_SEARCH: begin
          if (take_pending) begin
            state <= SCAN_START;
          end else if (trigger | slot_doomed) begin
            state <= SCAN_READ;
          end
        end
        SCAN_READ: begin
          if (take_pending) begin
            state <= SCAN_START;
          end else if (!slot_ready & !keyed) begin
            state <= SCAN_SEARCH;
          end else if (skip & last) begin
            state <= SCAN_LOAD;
          end else if (read) begin
            state <= SCAN_CHECK;
          end
        end
        SCAN_CHECK: begin
          if (take_pending) begin
            state <= SCAN_START;
          end else if (last | purge_pass) begin
            state <= SCAN_LOAD;
          end else begin
            state <= SCAN_READ;
          end
        end
        SCAN_LOAD: begin
          if (best_valid) begin
            state <= SCAN_PUSH;
          end else begin
            state <= SCAN_SEARCH;
          end
        end
        SCAN_PUSH: begin
          if (launch | !still_ready) begin
            state <= SCAN_SEARCH;
          end
        end
        SCAN_START: begin
          state <= SCAN_PROBE;
        end
        SCAN_PROBE: begin
          if (probe_taken) begin
            state <= SCAN_MATCH;
          end
        end
        // When the last block misses, the forcing packet and all below it
        // are in flight or gone, and the session drains without a force.
        SCAN_MATCH: begin
          if (probe_found) begin
            state <= SCAN_LOAD;
          end else if (probe_miss & !left_half & probe_last) begin
            state <= SCAN_SEARCH;
          end else begin
            state <= SCAN_PROBE;
          end
        end
        default: begin
          state <= SCAN_SEARCH;
        end
      endcase
    end
  end

  // pass bookkeeping
  always_ff @(posedge clk) begin
    if (take_pending) begin
      keyed <= 1'b1;
      purge_pass <= 1'b0;
    end else if ((state == SCAN_SEARCH) & (trigger | slot_doomed)) begin
      keyed <= 1'b0;
      purge_pass <= slot_doomed;
    end else if (better) begin
      keyed <= 1'b1;
    end
  end

  // The key and the best entry hold by multiplexers rather than clock gates,
  // because their loads follow the comparison of the memory's read data,
  // which arrives late in the cycle, and a gate's enable is due early.
  always_ff @(posedge clk) begin
    if (take_pending | (better & !keyed)) begin
      key <= take_pending ? {LANE_BITS'(take_lane), waiting_key[take_lane]} : read_key;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pending | (state == SCAN_SEARCH) | probe_miss) begin
      count <= '0;
      best_valid <= 1'b0;
    end else begin
      if (step) begin
        count <= count + SLOT_BITS'(1);
      end
      if (better | probe_found) begin
        best_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (better) begin
      best_slot <= pointer;
      best_ns <= read_ns;
    end else if (probe_found) begin
      best_slot <= probe_slot;
      best_ns <= probe_ns;
    end
  end

  // A chosen slot can only be refilled after a replay and an answer freed
  // it, and its word then belongs to another packet.
  always_ff @(posedge clk) begin
    if (better | probe_found) begin
      stale <= 1'b0;
    end else if (fill & (fill_slot == best_slot)) begin
      stale <= 1'b1;
    end
  end

  // The pointer runs on, and stays on the best slot from the load to the
  // launch. It also waits on a slot whose read waits for the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (state == SCAN_LOAD) begin
      pointer <= best_slot;
    end else if ((state == SCAN_SEARCH) & !take_pending & !trigger & !slot_doomed) begin
      pointer <= pointer + SLOT_BITS'(1);
    end else if (step) begin
      pointer <= pointer + SLOT_BITS'(1);
    end else if ((state == SCAN_READ) & !take_pending & !slot_ready & !keyed) begin
      pointer <= pointer + SLOT_BITS'(1);
    end
  end

  assign launch_slot = best_slot;
  assign {launch_lane, launch_bucket, launch_way, launch_generation} = key;
  assign launch_ns = best_ns;
  assign launch_purged = purge_pass;

endmodule

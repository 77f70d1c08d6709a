// One bank of the reorder pool, owned by one slice. Messages of the slice's
// result stream are taken in order, one a cycle: results pass to the egress
// stage, holds write a free slot and its tag, and answers read their slot out
// to egress, free it and return a pool credit. Queries feed the query chain,
// holds with force and aged or low-room slots feed the scanner, which reads
// slot words in cycles that the stream leaves the memory port free. Both
// launch replays, which take the port for one cycle to read the packet
// length and enter the replay queue in the next. A key write to one of the
// slice's ways is fenced: the bank launches no replay until the lane's purge
// has come, and the register master sends the write once no replay is in
// flight. The purge marks the way's held entries, which then leave as purged
// replays.
module lns_pool_bank
  import lns_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // result stream after the boundary skid buffer
  input  logic                      message_valid,
  output logic                      message_ready,
  input  logic [1:0]                message_kind,
  input  logic [INNER_BITS-1:0]     message_hdr,
  input  logic [VERDICT_BITS-1:0]   message_verdict,
  input  logic [LANE_BITS-1:0]      message_lane,
  input  logic [BUCKET_BITS-1:0]    message_bucket,
  input  logic [WAY_BITS-1:0]       message_way,
  input  logic [NS_BITS-1:0]        message_ns,
  input  logic [GEN_BITS-1:0]       message_generation,
  input  logic [LENGTH_BITS-1:0]    message_length,
  input  logic [RESULT_SLOT_BITS-1:0] message_slot,
  input  logic [1:0]                message_answer,
  input  logic [REASON_BITS-1:0]    message_reason,
  input  logic                      message_query,
  input  logic                      message_force,

  // egress stage
  output logic                      stage_valid,
  output logic                      stage_pool,
  output logic                      stage_drop,
  output logic                      stage_forced,
  output logic [REASON_BITS-1:0]    stage_reason,
  output logic [SLOT_BITS-1:0]      stage_slot,
  output logic [INNER_BITS-1:0]     stage_hdr,
  output logic [VERDICT_BITS-1:0]   stage_verdict,
  input  logic                      ready_plain,
  input  logic                      ready_pool,
  output logic [POOL_WORD_BITS-1:0] read_data,
  input  logic                      reread,
  input  logic [SLOT_BITS-1:0]      reread_slot,

  // replays
  output logic                      replay_valid,
  input  logic                      replay_ready,
  output logic [LANE_BITS-1:0]      replay_lane,
  output logic [BUCKET_BITS-1:0]    replay_bucket,
  output logic [META_BITS-1:0]      replay_meta,

  // credits, aging, thresholds
  output logic                      pool_credit,
  output logic [FREE_BITS-1:0]      free_slots,
  input  logic [CHANNELS-1:0]       ingress_progress,
  input  logic                      egress_ready,
  input  logic [AGE_BITS-1:0]       hold_limit,
  input  logic [FREE_BITS-1:0]      low_slots,
  input  logic [TICK_BITS-1:0]      tick_cycles,

  // fence around a key write
  input  logic                      fence,
  input  logic [LANE_BITS-1:0]      fence_lane,
  input  logic [BUCKET_BITS-1:0]    fence_bucket,
  input  logic [WAY_BITS-1:0]       fence_way,
  output logic                      fence_quiet,
  output logic                      purge_seen
);

  localparam int LAUNCH_WIDTH = LANE_BITS + BUCKET_BITS + SLOT_BITS + NS_BITS + GEN_BITS + 2 + WAY_BITS;
  localparam int REPLAY_WIDTH = LAUNCH_WIDTH + LENGTH_BITS;
  localparam int KEY_WIDTH = LANE_BITS + BUCKET_BITS + WAY_BITS + GEN_BITS;

  // session key and Ns in the spare bits of the slot word, for the scanner
  localparam int W_NS = W_LENGTH + LENGTH_BITS;
  localparam int W_KEY = W_NS + NS_BITS;
  localparam int W_SPARE = W_KEY + KEY_WIDTH;

  // tags
  logic [POOL_SLOTS-1:0]                  tag_valid;
  logic [POOL_SLOTS-1:0]                  tag_in_flight;
  logic [POOL_SLOTS-1:0]                  tag_purged;
  logic [POOL_SLOTS-1:0]                  tag_forced;
  logic [POOL_SLOTS-1:0][AGE_BITS-1:0]    tag_age;
  logic [POOL_SLOTS-1:0][LANE_BITS-1:0]   tag_lane;
  logic [POOL_SLOTS-1:0][BUCKET_BITS-1:0] tag_bucket;
  logic [POOL_SLOTS-1:0][WAY_BITS-1:0]    tag_way;
  logic [POOL_SLOTS-1:0][NS_BITS-1:0]     tag_ns;

  // stream decode
  logic                       accept;
  logic                       is_result;
  logic                       is_hold;
  logic                       is_answer;
  logic                       is_purge;
  logic                       purge;
  logic                       answer_live;
  logic                       release_slot;
  logic                       keep_slot;
  logic                       hold;
  logic                       held;

  // free slot
  logic [SLOT_BITS-1:0]       answer_slot;
  logic [SLOT_BITS-1:0]       free_slot;
  logic                       free_found;
  logic [POOL_SLOTS-1:0]      free_request;
  logic [POOL_SLOTS-1:0]      free_grant;
  logic [SLOT_BITS-1:0]       free_index;
  logic                       free_any;
  logic                       low;

  // memory port
  logic                       chip_enable;
  logic                       write_enable;
  logic [SLOT_BITS-1:0]       address;

  // launches
  logic                       tick;
  logic                       chain_fenced;
  logic [LANE_BITS+BUCKET_BITS+WAY_BITS-1:0] fence_key;
  logic                       purging;
  logic [POOL_SLOTS-1:0]      purge_match;
  logic                       chain_busy;
  logic                       chain_launching;
  logic                       chain_launch;
  logic [SLOT_BITS-1:0]       chain_slot;
  logic [LANE_BITS-1:0]       chain_lane;
  logic [BUCKET_BITS-1:0]     chain_bucket;
  logic [WAY_BITS-1:0]        chain_way;
  logic                       probe;
  logic [NS_BITS-1:0]         probe_ns;
  logic [NS_BITS-1:0]         probe_mask;
  logic                       probe_taken;
  logic                       probe_hit;
  logic [SLOT_BITS-1:0]       probe_slot;
  logic                       scan_launch;
  logic                       scan_purged;
  logic [SLOT_BITS-1:0]       scan_slot;
  logic [LANE_BITS-1:0]       scan_lane;
  logic [BUCKET_BITS-1:0]     scan_bucket;
  logic [WAY_BITS-1:0]        scan_way;
  logic [GEN_BITS-1:0]        scan_generation;
  logic [NS_BITS-1:0]         scan_ns;
  logic                       scan_pushing;
  logic                       scan_read;
  logic [SLOT_BITS-1:0]       scan_read_slot;
  logic                       port_free;
  logic [POOL_SLOTS-1:0]      launch;
  logic                       launching;
  logic [SLOT_BITS-1:0]       launch_slot;
  logic [LAUNCH_WIDTH-1:0]    launch_data;
  logic                       push;
  logic                       push_chain;
  logic [POOL_QUEUE_DEPTH-1:0] occupancy;
  logic                       room;
  logic                       claim;
  logic [REPLAY_WIDTH-1:0]    head_data;

  // replay fields
  logic [SLOT_BITS-1:0]       replay_slot;
  logic [NS_BITS-1:0]         replay_ns;
  logic [GEN_BITS-1:0]        replay_generation;
  logic                       replay_forced;
  logic                       replay_purged;
  logic [WAY_BITS-1:0]        replay_way;
  logic [LENGTH_BITS-1:0]     replay_length;

  // An answer's slot field names its slot, and a hold's gives its session's E.
  assign answer_slot = message_slot[SLOT_BITS-1:0];

  // Message decode. A result needs the skid input of egress at once. Every
  // other message may use the memory port, so it waits while the egress stage
  // reads its slot again or a replay launch claims the port.
  assign message_ready = is_result ? ready_plain : (ready_pool & !claim);
  assign accept = message_valid & message_ready;
  assign is_result = (message_kind == RES_RESULT);
  assign is_hold = (message_kind == RES_HOLD);
  assign is_answer = (message_kind == RES_ANSWER);
  assign is_purge = (message_kind == RES_PURGE);

  // An answer acts only on a slot that is valid and in flight. Any other
  // answer is stale and leaves no result. A slot is launched only while
  // valid and is freed only by an answer that also clears its in-flight bit,
  // so the in-flight bit alone tells.
  assign answer_live = tag_in_flight[answer_slot];
  assign release_slot = accept & is_answer & answer_live
                        & ((message_answer == ANSWER_DELIVER) | (message_answer == ANSWER_DROP));
  assign keep_slot = accept & is_answer & answer_live & (message_answer == ANSWER_KEEP);
  assign hold = accept & is_hold;
  assign purge = accept & is_purge;

  // egress stage
  assign stage_valid = (accept & is_result) | release_slot;
  assign stage_pool = is_answer;
  assign stage_drop = (message_answer == ANSWER_DROP);
  assign stage_forced = tag_forced[answer_slot];
  assign stage_reason = message_reason;
  assign stage_slot = answer_slot;
  assign stage_hdr = message_hdr;
  assign stage_verdict = message_verdict;

  // Next free slot, registered. The slot taken by a hold in this cycle is
  // masked, and a slot freed in this cycle shows only a cycle later, which is
  // safe because its credit reaches the slice later still.
  assign free_request = ~tag_valid & ~({POOL_SLOTS{hold}} & (POOL_SLOTS'(1) << free_slot));

  lns_pool_pick u_free_pick (
    .request(free_request),
    .grant(free_grant),
    .index(free_index),
    .found(free_any)
  );

  always_ff @(posedge clk) begin
    free_slot <= free_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_found <= 1'b0;
    end else begin
      free_found <= free_any;
    end
  end

  // Free count and credit. The count follows the registered hold and credit
  // a cycle late, which only delays the low-room trigger.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_credit <= 1'b0;
      held <= 1'b0;
    end else begin
      pool_credit <= release_slot;
      held <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= FREE_BITS'(POOL_SLOTS);
    end else if (held) begin
      free_slots <= free_slots - FREE_BITS'(1);
    end else if (pool_credit) begin
      free_slots <= free_slots + FREE_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= 1'b0;
    end else begin
      low <= (free_slots < low_slots);
    end
  end

  // Memory port: the egress stage's read again, a launch, the stream, or the
  // scanner. The address uses registered choices only, so that neither the
  // answer's tag check nor the chain's pick sits in front of the macro pins.
  // A read for an answer that turns out stale or keeps its slot is unused.
  // The scanner reads only while no hold or answer waits at the stream head,
  // so it never delays the stream.
  assign port_free = !reread & !claim & !(message_valid & !is_result);
  assign write_enable = hold;
  assign chip_enable = hold | (accept & is_answer) | reread | claim | scan_read;

  always_comb begin
    if (reread) begin
      address = reread_slot;
    end else if (claim) begin
      address = launch_slot;
    end else if (port_free) begin
      address = scan_read_slot;
    end else if (is_hold) begin
      address = free_slot;
    end else begin
      address = answer_slot;
    end
  end

  lns_pool_sram u_sram (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data({message_hdr, message_verdict, (W_VERDICT - W_SPARE)'(0),
                 message_lane, message_bucket, message_way, message_generation, message_ns, message_length}),
    .read_data(read_data)
  );

  // tags
  lns_pool_tags u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(hold),
    .hold_slot(free_slot),
    .hold_lane(message_lane),
    .hold_bucket(message_bucket),
    .hold_way(message_way),
    .hold_ns(message_ns),
    .release_slot(release_slot),
    .keep_slot(keep_slot),
    .answer_slot(answer_slot),
    .purge(purging),
    .purge_match(purge_match),
    .launch(launch),
    .launch_forced(!chain_launch),
    .tick(tick),
    .valid(tag_valid),
    .in_flight(tag_in_flight),
    .purged(tag_purged),
    .forced(tag_forced),
    .age(tag_age),
    .lane(tag_lane),
    .bucket(tag_bucket),
    .way(tag_way),
    .ns(tag_ns)
  );

  // query chain
  lns_pool_chain u_chain (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .query(accept & message_query & (is_result | is_answer)),
    .query_lane(message_lane),
    .query_bucket(message_bucket),
    .query_way(message_way),
    .query_ns(message_ns),
    .purge(purge),
    .fence_key(fence_key),
    .purging(purging),
    .purge_match(purge_match),
    .probe(probe),
    .probe_key({scan_lane, scan_bucket, scan_way}),
    .probe_ns(probe_ns),
    .probe_mask(probe_mask),
    .probe_taken(probe_taken),
    .probe_hit(probe_hit),
    .probe_slot(probe_slot),
    .valid(tag_valid),
    .in_flight(tag_in_flight),
    .purged(tag_purged),
    .lane(tag_lane),
    .bucket(tag_bucket),
    .way(tag_way),
    .ns(tag_ns),
    .launched(launch),
    .follow(scan_launch & !scan_purged),
    .read_key(read_data[W_KEY + GEN_BITS +: KEY_WIDTH - GEN_BITS]),
    .read_ns(read_data[W_NS +: NS_BITS]),
    .fence(fence),
    .allow(room & !fence & !reread),
    .fenced(chain_fenced),
    .busy(chain_busy),
    .launching(chain_launching),
    .launch(chain_launch),
    .launch_slot(chain_slot),
    .launch_lane(chain_lane),
    .launch_bucket(chain_bucket),
    .launch_way(chain_way)
  );

  // force scanner, whose launch waits while the chain runs
  lns_pool_scan u_scan (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .force_request(hold & message_force),
    .force_lane(message_lane),
    .force_bucket(message_bucket),
    .force_way(message_way),
    .force_generation(message_generation),
    .force_ns(message_ns),
    .force_expected(message_slot),
    .hold_limit(hold_limit),
    .low(low),
    .valid(tag_valid),
    .in_flight(tag_in_flight),
    .purged(tag_purged),
    .age(tag_age),
    .purging(purging),
    .fence_key(fence_key),
    .fill(hold),
    .fill_slot(free_slot),
    .port_free(port_free),
    .read(scan_read),
    .read_slot(scan_read_slot),
    .read_key(read_data[W_KEY +: KEY_WIDTH]),
    .read_ns(read_data[W_NS +: NS_BITS]),
    .probe(probe),
    .probe_ns(probe_ns),
    .probe_mask(probe_mask),
    .probe_taken(probe_taken),
    .probe_hit(probe_hit),
    .probe_slot(probe_slot),
    .allow(room & !fence & !reread & !chain_busy),
    .pushing(scan_pushing),
    .launch(scan_launch),
    .launch_purged(scan_purged),
    .launch_slot(scan_slot),
    .launch_lane(scan_lane),
    .launch_bucket(scan_bucket),
    .launch_way(scan_way),
    .launch_generation(scan_generation),
    .launch_ns(scan_ns)
  );

  // The fenced way's key comes from the register master across the spine, so
  // the chain's comparators take it from a copy here. The key is set with the
  // fence, and the purge comes many cycles later.
  always_ff @(posedge clk) begin
    fence_key <= {fence_lane, fence_bucket, fence_way};
  end

  // Fence. No replay starts while it is up, and a launch decided before it
  // shows in the in-flight flags when it is seen, so the bank is quiet once
  // no slot is in flight. A chain run of the fenced way ends, because its
  // slot will be purged. The purge comes while its fence is up, and in the
  // next cycle the chain's comparators find the way's entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_quiet <= 1'b0;
      chain_fenced <= 1'b0;
      purge_seen <= 1'b0;
    end else begin
      fence_quiet <= fence & (tag_in_flight == '0);
      chain_fenced <= fence & ({chain_lane, chain_bucket, chain_way} == {fence_lane, fence_bucket, fence_way});
      purge_seen <= purge;
    end
  end

  // The scanner launches only while the chain is idle, so the chosen slot
  // alone gives the launch vector.
  assign launching = chain_launch | scan_launch;
  assign launch_slot = chain_launching ? chain_slot : scan_slot;
  assign launch = {POOL_SLOTS{launching}} & (POOL_SLOTS'(1) << launch_slot);

  // A launch may leave one push pending, so room counts it. The port claim
  // uses registered state only, and only with room, so a full replay queue
  // never holds up the answers that drain it.
  assign room = !occupancy[POOL_QUEUE_DEPTH-1] & !(occupancy[POOL_QUEUE_DEPTH-2] & push);
  assign claim = (chain_launching | (scan_pushing & !chain_busy)) & room & !fence;

  // Launch fields wait a cycle for the length from the macro. The chain's
  // come from the slot's word with it, the scanner's from its own registers,
  // which hold them through that cycle. Two launches are always at least two
  // cycles apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_chain <= 1'b0;
    end else begin
      push <= launching;
      push_chain <= chain_launch;
    end
  end

  always_comb begin
    if (push_chain) begin
      launch_data = {read_data[W_KEY + GEN_BITS + WAY_BITS +: LANE_BITS + BUCKET_BITS], chain_slot,
                     read_data[W_NS +: NS_BITS], read_data[W_KEY +: GEN_BITS], 1'b0, 1'b0,
                     read_data[W_KEY + GEN_BITS +: WAY_BITS]};
    end else begin
      launch_data = {scan_lane, scan_bucket, scan_slot, scan_ns, scan_generation, 1'b1, scan_purged, scan_way};
    end
  end

  // replay queue
  lns_pool_queue #(
    .WIDTH(REPLAY_WIDTH),
    .DEPTH(POOL_QUEUE_DEPTH)
  ) u_replay (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(push),
    .push_data({launch_data, read_data[W_LENGTH +: LENGTH_BITS]}),
    .pop(replay_ready),
    .head_valid(replay_valid),
    .head_data(head_data),
    .occupancy(occupancy)
  );

  assign {replay_lane, replay_bucket, replay_slot, replay_ns, replay_generation, replay_forced, replay_purged,
          replay_way, replay_length} = head_data;

  always_comb begin
    replay_meta = '0;
    replay_meta[R_SLOT +: SLOT_BITS] = replay_slot;
    replay_meta[R_NS +: NS_BITS] = replay_ns;
    replay_meta[R_GENERATION +: GEN_BITS] = replay_generation;
    replay_meta[R_FORCED] = replay_forced;
    replay_meta[R_PURGED] = replay_purged;
    replay_meta[R_WAY +: WAY_BITS] = replay_way;
    replay_meta[R_LENGTH +: LENGTH_BITS] = replay_length;
  end

  // age tick
  lns_pool_age u_age (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_progress(ingress_progress),
    .egress_ready(egress_ready),
    .tick_cycles(tick_cycles),
    .tick(tick)
  );

  // a hold always finds a free slot, because the slice holds a credit for it
  always_ff @(posedge clk) begin
    if (rst_n & hold) begin
      assert (free_found);
    end
  end

  // a purge names the way that is fenced
  always_ff @(posedge clk) begin
    if (rst_n & purge) begin
      assert (fence & ({message_lane, message_bucket, message_way} == {fence_lane, fence_bucket, fence_way}));
    end
  end

  logic [POOL_SLOTS-1:0] unused_grant;
  assign unused_grant = free_grant;

endmodule

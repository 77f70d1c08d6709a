// Reorder pool and egress channels. Each slice's result stream enters
// through a skid buffer into its own pool bank, which passes results and
// released pool entries in stream order to the slice's egress channel and
// sends replays back towards the crossbar.
module lns_pool
  import lns_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // result streams
  input  logic [SLICES-1:0]                      res_valid,
  output logic [SLICES-1:0]                      res_ready,
  input  logic [SLICES-1:0][1:0]                 res_kind,
  input  logic [SLICES-1:0][INNER_BITS-1:0]      res_hdr,
  input  logic [SLICES-1:0][VERDICT_BITS-1:0]    res_verdict,
  input  logic [SLICES-1:0][LANE_BITS-1:0]       res_lane,
  input  logic [SLICES-1:0][BUCKET_BITS-1:0]     res_bucket,
  input  logic [SLICES-1:0][WAY_BITS-1:0]        res_way,
  input  logic [SLICES-1:0][NS_BITS-1:0]         res_ns,
  input  logic [SLICES-1:0][GEN_BITS-1:0]        res_generation,
  input  logic [SLICES-1:0][LENGTH_BITS-1:0]     res_length,
  input  logic [SLICES-1:0][RESULT_SLOT_BITS-1:0] res_slot,
  input  logic [SLICES-1:0][1:0]                 res_answer,
  input  logic [SLICES-1:0][REASON_BITS-1:0]     res_reason,
  input  logic [SLICES-1:0]                      res_query,
  input  logic [SLICES-1:0]                      res_force,

  // egress channels
  output logic [SLICES-1:0]                      egr_valid,
  input  logic [SLICES-1:0]                      egr_ready,
  output logic [SLICES-1:0][INNER_BITS-1:0]      egr_hdr,
  output logic [SLICES-1:0][VERDICT_BITS-1:0]    egr_verdict,

  // replays to the crossbar
  output logic [SLICES-1:0]                      replay_valid,
  input  logic [SLICES-1:0]                      replay_ready,
  output logic [SLICES-1:0][LANE_BITS-1:0]       replay_lane,
  output logic [SLICES-1:0][BUCKET_BITS-1:0]     replay_bucket,
  output logic [SLICES-1:0][META_BITS-1:0]       replay_meta,

  // credits, progress and registers
  output logic [SLICES-1:0]                      pool_credit,
  input  logic [CHANNELS-1:0]                    ingress_progress,
  input  logic [AGE_BITS-1:0]                    hold_limit,
  input  logic [FREE_BITS-1:0]                   low_slots,
  input  logic [TICK_BITS-1:0]                   tick_cycles,
  output logic [SLICES-1:0][FREE_BITS-1:0]       free_slots,

  // fences around key writes
  input  logic [SLICES-1:0]                      fence,
  input  logic [SLICES-1:0][LANE_BITS-1:0]       fence_lane,
  input  logic [SLICES-1:0][BUCKET_BITS-1:0]     fence_bucket,
  input  logic [SLICES-1:0][WAY_BITS-1:0]        fence_way,
  output logic [SLICES-1:0]                      fence_quiet,
  output logic [SLICES-1:0]                      purge_seen
);

  localparam int MESSAGE_BITS = 2 + INNER_BITS + VERDICT_BITS + LANE_BITS + BUCKET_BITS + WAY_BITS
                                + NS_BITS + GEN_BITS + LENGTH_BITS + RESULT_SLOT_BITS + 2 + REASON_BITS + 2;

  logic [CHANNELS-1:0] progress;

  // progress flags come from the far end of the spine
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      progress <= '0;
    end else begin
      progress <= ingress_progress;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_bank
    logic                      message_valid;
    logic                      message_ready;
    logic [1:0]                message_kind;
    logic [INNER_BITS-1:0]     message_hdr;
    logic [VERDICT_BITS-1:0]   message_verdict;
    logic [LANE_BITS-1:0]      message_lane;
    logic [BUCKET_BITS-1:0]    message_bucket;
    logic [WAY_BITS-1:0]       message_way;
    logic [NS_BITS-1:0]        message_ns;
    logic [GEN_BITS-1:0]       message_generation;
    logic [LENGTH_BITS-1:0]    message_length;
    logic [RESULT_SLOT_BITS-1:0] message_slot;
    logic [1:0]                message_answer;
    logic [REASON_BITS-1:0]    message_reason;
    logic                      message_query;
    logic                      message_force;
    logic                      stage_valid;
    logic                      stage_pool;
    logic                      stage_drop;
    logic                      stage_forced;
    logic [REASON_BITS-1:0]    stage_reason;
    logic [SLOT_BITS-1:0]      stage_slot;
    logic [INNER_BITS-1:0]     stage_hdr;
    logic [VERDICT_BITS-1:0]   stage_verdict;
    logic                      ready_plain;
    logic                      ready_pool;
    logic [POOL_WORD_BITS-1:0] read_data;
    logic                      reread;
    logic [SLOT_BITS-1:0]      reread_slot;
    logic                      ready_seen;

    // slice boundary
    // The bank's ready comes from beside it, so the output register is gated.
    lns_skid #(
      .WIDTH(MESSAGE_BITS),
      .LATE_READY(1'b0)
    ) u_skid (
      .clk(clk_core),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .in_valid(res_valid[s]),
      .in_ready(res_ready[s]),
      .in_data({res_kind[s], res_hdr[s], res_verdict[s], res_lane[s], res_bucket[s], res_way[s],
                res_ns[s], res_generation[s], res_length[s], res_slot[s], res_answer[s],
                res_reason[s], res_query[s], res_force[s]}),
      .out_valid(message_valid),
      .out_ready(message_ready),
      .out_data({message_kind, message_hdr, message_verdict, message_lane, message_bucket, message_way,
                 message_ns, message_generation, message_length, message_slot, message_answer,
                 message_reason, message_query, message_force})
    );

    lns_pool_bank u_bank (
      .clk(clk_core),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .message_valid(message_valid),
      .message_ready(message_ready),
      .message_kind(message_kind),
      .message_hdr(message_hdr),
      .message_verdict(message_verdict),
      .message_lane(message_lane),
      .message_bucket(message_bucket),
      .message_way(message_way),
      .message_ns(message_ns),
      .message_generation(message_generation),
      .message_length(message_length),
      .message_slot(message_slot),
      .message_answer(message_answer),
      .message_reason(message_reason),
      .message_query(message_query),
      .message_force(message_force),
      .stage_valid(stage_valid),
      .stage_pool(stage_pool),
      .stage_drop(stage_drop),
      .stage_forced(stage_forced),
      .stage_reason(stage_reason),
      .stage_slot(stage_slot),
      .stage_hdr(stage_hdr),
      .stage_verdict(stage_verdict),
      .ready_plain(ready_plain),
      .ready_pool(ready_pool),
      .read_data(read_data),
      .reread(reread),
      .reread_slot(reread_slot),
      .replay_valid(replay_valid[s]),
      .replay_ready(replay_ready[s]),
      .replay_lane(replay_lane[s]),
      .replay_bucket(replay_bucket[s]),
      .replay_meta(replay_meta[s]),
      .pool_credit(pool_credit[s]),
      .free_slots(free_slots[s]),
      .ingress_progress(progress),
      .egress_ready(ready_seen),
      .hold_limit(hold_limit),
      .low_slots(low_slots),
      .tick_cycles(tick_cycles),
      .fence(fence[s]),
      .fence_lane(fence_lane[s]),
      .fence_bucket(fence_bucket[s]),
      .fence_way(fence_way[s]),
      .fence_quiet(fence_quiet[s]),
      .purge_seen(purge_seen[s])
    );

    lns_egress u_egress (
      .clk(clk_core),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .stage_valid(stage_valid),
      .stage_pool(stage_pool),
      .stage_drop(stage_drop),
      .stage_forced(stage_forced),
      .stage_reason(stage_reason),
      .stage_slot(stage_slot),
      .stage_hdr(stage_hdr),
      .stage_verdict(stage_verdict),
      .ready_plain(ready_plain),
      .ready_pool(ready_pool),
      .read_data(read_data),
      .reread(reread),
      .reread_slot(reread_slot),
      .egr_valid(egr_valid[s]),
      .egr_ready(egr_ready[s]),
      .egr_hdr(egr_hdr[s]),
      .egr_verdict(egr_verdict[s]),
      .ready_seen(ready_seen)
    );
  end

endmodule

// Tags of the 64 slots of one pool bank. The session fields of a slot are
// loaded only by a hold into that slot, so each slot's fields sit behind a
// clock gate. The flags and the age change under the answers, the replays,
// the purges and the age tick, which never meet on one slot in one cycle.
module lns_pool_tags
  import lns_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // hold
  input  logic                                   hold,
  input  logic [SLOT_BITS-1:0]                   hold_slot,
  input  logic [LANE_BITS-1:0]                   hold_lane,
  input  logic [BUCKET_BITS-1:0]                 hold_bucket,
  input  logic [WAY_BITS-1:0]                    hold_way,
  input  logic [NS_BITS-1:0]                     hold_ns,

  // answers
  input  logic                                   release_slot,
  input  logic                                   keep_slot,
  input  logic [SLOT_BITS-1:0]                   answer_slot,

  // removal of a session's way, whose entries the bank has found
  input  logic                                   purge,
  input  logic [POOL_SLOTS-1:0]                  purge_match,

  // replays
  input  logic [POOL_SLOTS-1:0]                  launch,
  input  logic                                   launch_forced,

  // age
  input  logic                                   tick,

  output logic [POOL_SLOTS-1:0]                  valid,
  output logic [POOL_SLOTS-1:0]                  in_flight,
  output logic [POOL_SLOTS-1:0]                  purged,
  output logic [POOL_SLOTS-1:0]                  forced,
  output logic [POOL_SLOTS-1:0][AGE_BITS-1:0]    age,
  output logic [POOL_SLOTS-1:0][LANE_BITS-1:0]   lane,
  output logic [POOL_SLOTS-1:0][BUCKET_BITS-1:0] bucket,
  output logic [POOL_SLOTS-1:0][WAY_BITS-1:0]    way,
  output logic [POOL_SLOTS-1:0][NS_BITS-1:0]     ns
);

  logic [POOL_SLOTS-1:0] fill;
  logic [POOL_SLOTS-1:0] answered;
  logic [POOL_SLOTS-1:0] freed;
  logic [POOL_SLOTS-1:0] doomed;

  // slot decode
  always_comb begin
    for (int i = 0; i < POOL_SLOTS; i++) begin
      fill[i] = hold & (hold_slot == SLOT_BITS'(i));
      answered[i] = (release_slot | keep_slot) & (answer_slot == SLOT_BITS'(i));
      freed[i] = release_slot & (answer_slot == SLOT_BITS'(i));
      doomed[i] = purge & purge_match[i];
    end
  end

  for (genvar i = 0; i < POOL_SLOTS; i++) begin : g_slot
    logic                   gated_clk;
    logic [LANE_BITS-1:0]   slot_lane;
    logic [BUCKET_BITS-1:0] slot_bucket;
    logic [WAY_BITS-1:0]    slot_way;
    logic [NS_BITS-1:0]     slot_ns;

    // flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (fill[i]) begin
        valid[i] <= 1'b1;
      end else if (freed[i]) begin
        valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight[i] <= 1'b0;
      end else if (fill[i] | answered[i]) begin
        in_flight[i] <= 1'b0;
      end else if (launch[i]) begin
        in_flight[i] <= 1'b1;
      end
    end

    // A purge marks every entry of the way, whatever its generation, because
    // software may give the next session of the way any generation.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        purged[i] <= 1'b0;
      end else if (fill[i]) begin
        purged[i] <= 1'b0;
      end else if (doomed[i] & valid[i]) begin
        purged[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (launch[i]) begin
        forced[i] <= launch_forced;
      end
    end

    // age, held while in flight
    always_ff @(posedge clk) begin
      if (fill[i]) begin
        age[i] <= '0;
      end else if (tick & valid[i] & !in_flight[i] & (age[i] != '1)) begin
        age[i] <= age[i] + AGE_BITS'(1);
      end
    end

    // session fields
    lns_clock_gate u_gate (
      .clk(clk),
      .enable(fill[i]),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot_lane <= hold_lane;
      slot_bucket <= hold_bucket;
      slot_way <= hold_way;
      slot_ns <= hold_ns;
    end

    assign lane[i] = slot_lane;
    assign bucket[i] = slot_bucket;
    assign way[i] = slot_way;
    assign ns[i] = slot_ns;
  end

  // a hold always finds its slot free, and a replay its slot idle
  always_ff @(posedge clk) begin
    if (rst_n & hold) begin
      assert (!valid[hold_slot]);
    end
    if (rst_n) begin
      assert ((launch & (~valid | in_flight)) == '0);
    end
  end

endmodule

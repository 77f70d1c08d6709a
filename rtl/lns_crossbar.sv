// Crossbar from the four ingress windows and the pool's replay queues to the
// slices. Each slice takes the replay at the head of its queue when that lane
// has a credit, and otherwise one descriptor from the channels in round-robin
// order. A channel offers its oldest entry, or the second one when the oldest
// waits for a lane without credit and the two go to different lanes. Each
// lane starts with four credits, one per entry of its queue in the slice,
// spends one on every send and gets it back with a dsc_credit pulse.
module lns_crossbar
  import lns_pkg::*;
(
  input  logic                                            clk_core,
  input  logic                                            rst_n,
  input  logic                                            test_mode,

  // ingress windows
  input  logic [CHANNELS-1:0][1:0]                        window_valid,
  input  logic [CHANNELS-1:0]                             window_head,
  input  logic [CHANNELS-1:0]                             window_distinct,
  input  logic [CHANNELS-1:0][1:0][GLOBAL_LANES-1:0]      window_target,
  input  logic [CHANNELS-1:0][1:0][BUCKET_BITS-1:0]       window_bucket,
  input  logic [CHANNELS-1:0][1:0][KEY_BITS-1:0]          window_key,
  input  logic [CHANNELS-1:0][1:0][HDR_BITS-1:0]          window_hdr,
  input  logic [CHANNELS-1:0][1:0][META_BITS-1:0]         window_meta,
  output logic [CHANNELS-1:0][1:0]                        window_take,

  // replay queues of the pool
  input  logic [SLICES-1:0]                               replay_valid,
  output logic [SLICES-1:0]                               replay_ready,
  input  logic [SLICES-1:0][LANE_BITS-1:0]                replay_lane,
  input  logic [SLICES-1:0][BUCKET_BITS-1:0]              replay_bucket,
  input  logic [SLICES-1:0][META_BITS-1:0]                replay_meta,

  // slice descriptor ports
  output logic [SLICES-1:0]                               dsc_valid,
  output logic [SLICES-1:0]                               dsc_kind,
  output logic [SLICES-1:0][LANE_BITS-1:0]                dsc_lane,
  output logic [SLICES-1:0][BUCKET_BITS-1:0]              dsc_bucket,
  output logic [SLICES-1:0][KEY_BITS-1:0]                 dsc_key,
  output logic [SLICES-1:0][HDR_BITS-1:0]                 dsc_hdr,
  output logic [SLICES-1:0][META_BITS-1:0]                dsc_meta,
  input  logic [SLICES-1:0][LANES-1:0]                    dsc_credit
);

  localparam int REPLAY_BITS = LANE_BITS + BUCKET_BITS + META_BITS;
  localparam logic [2:0] LANE_CREDITS = 3'd4;

  logic [GLOBAL_LANES-1:0][2:0]                   credit_count;
  logic [GLOBAL_LANES-1:0][2:0]                   credit_kept;
  logic [GLOBAL_LANES-1:0][2:0]                   credit_used;
  logic [GLOBAL_LANES-1:0][2:0]                   credit_next;
  logic [GLOBAL_LANES-1:0]                        available_next;
  logic [GLOBAL_LANES-1:0]                        credit_available;
  logic [GLOBAL_LANES-1:0]                        credit_return;
  logic [GLOBAL_LANES-1:0]                        credit_spent;

  logic [SLICES-1:0]                              replay_head_valid;
  logic [SLICES-1:0]                              replay_go;
  logic [SLICES-1:0][LANE_BITS-1:0]               replay_head_lane;
  logic [SLICES-1:0][BUCKET_BITS-1:0]             replay_head_bucket;
  logic [SLICES-1:0][META_BITS-1:0]               replay_head_meta;

  logic [CHANNELS-1:0][1:0][SLICES-1:0]           slot_slice_ok;
  logic [CHANNELS-1:0][1:0]                       slot_ok;
  logic [CHANNELS-1:0]                            oldest_blocked;
  logic [CHANNELS-1:0][1:0]                       offer;
  logic [SLICES-1:0][CHANNELS-1:0]                request;
  logic [SLICES-1:0][CHANNELS-1:0]                round_mask;
  logic [SLICES-1:0][CHANNELS-1:0]                mask_next;
  logic [SLICES-1:0][CHANNELS-1:0]                masked_request;
  logic [SLICES-1:0][CHANNELS-1:0]                eligible;
  logic [SLICES-1:0][CHANNELS-1:0]                grant;
  logic [SLICES-1:0]                              channel_send;
  logic [CHANNELS-1:0]                            channel_moved;
  logic [CHANNELS-1:0]                            channel_slot;
  logic [CHANNELS-1:0][GLOBAL_LANES-1:0]          channel_target;
  logic [CHANNELS-1:0][BUCKET_BITS-1:0]           channel_bucket;
  logic [CHANNELS-1:0][KEY_BITS-1:0]              channel_key;
  logic [CHANNELS-1:0][HDR_BITS-1:0]              channel_hdr;
  logic [CHANNELS-1:0][META_BITS-1:0]             channel_meta;
  logic [SLICES-1:0][LANES-1:0]                   lane_hit;
  logic [SLICES-1:0]                              slice_pending;

  logic [SLICES-1:0][LANE_BITS-1:0]               next_lane;
  logic [SLICES-1:0][BUCKET_BITS-1:0]             next_bucket;
  logic [SLICES-1:0][KEY_BITS-1:0]                next_key;
  logic [SLICES-1:0][HDR_BITS-1:0]                next_hdr;
  logic [SLICES-1:0][META_BITS-1:0]               next_meta;

  // replay inputs, one skid buffer per slice, whose ready comes from the
  // arbitration beside it
  for (genvar s = 0; s < SLICES; s++) begin : gen_replay
    lns_skid #(
      .WIDTH(REPLAY_BITS),
      .LATE_READY(1'b0)
    ) u_replay (
      .clk(clk_core),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .in_valid(replay_valid[s]),
      .in_ready(replay_ready[s]),
      .in_data({replay_lane[s], replay_bucket[s], replay_meta[s]}),
      .out_valid(replay_head_valid[s]),
      .out_ready(replay_go[s]),
      .out_data({replay_head_lane[s], replay_head_bucket[s], replay_head_meta[s]})
    );
  end

  // returned credits, registered at the boundary
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= dsc_credit;
    end
  end

  // channel offers
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 2; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          slot_slice_ok[c][i][s] = window_valid[c][i] & (|(window_target[c][i][s*LANES +: LANES] & credit_available[s*LANES +: LANES]));
        end
        slot_ok[c][i] = |slot_slice_ok[c][i];
      end
      oldest_blocked[c] = window_valid[c][window_head[c]] & !slot_ok[c][window_head[c]];
      for (int i = 0; i < 2; i++) begin
        if (window_head[c] == 1'(i)) begin
          offer[c][i] = slot_ok[c][i];
        end else begin
          offer[c][i] = slot_ok[c][i] & oldest_blocked[c] & window_distinct[c];
        end
      end
    end
  end

  // requests per slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        request[s][c] = (offer[c][0] & slot_slice_ok[c][0][s]) | (offer[c][1] & slot_slice_ok[c][1][s]);
      end
    end
  end

  // replay first, when its lane has a credit
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      replay_go[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (replay_head_lane[s] == LANE_BITS'(l)) begin
          replay_go[s] = replay_head_valid[s] & credit_available[s*LANES+l];
        end
      end
    end
  end

  // round robin over the channels
  // The mask holds the channels after the last one served. The lowest masked
  // request wins, and the lowest of all requests when none is masked.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      masked_request[s] = request[s] & round_mask[s];
      eligible[s] = (|masked_request[s]) ? masked_request[s] : request[s];
      for (int c = 0; c < CHANNELS; c++) begin
        grant[s][c] = eligible[s][c] & !replay_go[s];
        for (int lower = 0; lower < c; lower++) begin
          if (eligible[s][lower]) begin
            grant[s][c] = 1'b0;
          end
        end
      end
      channel_send[s] = |grant[s];
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      mask_next[s] = round_mask[s];
      if (channel_send[s]) begin
        for (int c = 0; c < CHANNELS; c++) begin
          mask_next[s][c] = 1'b0;
          for (int lower = 0; lower < c; lower++) begin
            mask_next[s][c] = mask_next[s][c] | grant[s][lower];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      round_mask <= '0;
    end else begin
      round_mask <= mask_next;
    end
  end

  // slots taken
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_moved[c] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        channel_moved[c] = channel_moved[c] | grant[s][c];
      end
      window_take[c] = offer[c] & {2{channel_moved[c]}};
    end
  end

  // offered entry of each channel
  // The head's credit alone picks the slot, so this multiplexer settles while
  // the slices arbitrate. A slot picked but not offered is never granted.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_slot[c] = window_head[c] ^ !slot_ok[c][window_head[c]];
      channel_target[c] = channel_slot[c] ? window_target[c][1] : window_target[c][0];
      channel_bucket[c] = channel_slot[c] ? window_bucket[c][1] : window_bucket[c][0];
      channel_key[c] = channel_slot[c] ? window_key[c][1] : window_key[c][0];
      channel_hdr[c] = channel_slot[c] ? window_hdr[c][1] : window_hdr[c][0];
      channel_meta[c] = channel_slot[c] ? window_meta[c][1] : window_meta[c][0];
    end
  end

  // descriptor multiplexers
  // At most one of the grants and the replay is set, so they are ORed.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      lane_hit[s] = '0;
      next_lane[s] = '0;
      next_bucket[s] = {BUCKET_BITS{replay_go[s]}} & replay_head_bucket[s];
      next_key[s] = '0;
      next_hdr[s] = '0;
      next_meta[s] = {META_BITS{replay_go[s]}} & replay_head_meta[s];
      for (int c = 0; c < CHANNELS; c++) begin
        lane_hit[s] = lane_hit[s] | ({LANES{grant[s][c]}} & channel_target[c][s*LANES +: LANES]);
        next_bucket[s] = next_bucket[s] | ({BUCKET_BITS{grant[s][c]}} & channel_bucket[c]);
        next_key[s] = next_key[s] | ({KEY_BITS{grant[s][c]}} & channel_key[c]);
        next_hdr[s] = next_hdr[s] | ({HDR_BITS{grant[s][c]}} & channel_hdr[c]);
        next_meta[s] = next_meta[s] | ({META_BITS{grant[s][c]}} & channel_meta[c]);
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_hit[s][l]) begin
          next_lane[s] = next_lane[s] | LANE_BITS'(l);
        end
      end
      if (replay_go[s]) begin
        next_lane[s] = replay_head_lane[s];
      end
    end
  end

  // output registers towards the slices
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dsc_valid <= '0;
    end else begin
      dsc_valid <= replay_go | channel_send;
    end
  end

  // The data registers are clocked only while something waits for the
  // slice, and otherwise load zeros behind a low valid.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_pending[s] = replay_head_valid[s];
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 2; i++) begin
          slice_pending[s] = slice_pending[s] | (window_valid[c][i] & (|window_target[c][i][s*LANES +: LANES]));
        end
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_output
    logic                   slice_clk;
    logic                   kind;
    logic [LANE_BITS-1:0]   lane;
    logic [BUCKET_BITS-1:0] bucket;
    logic [KEY_BITS-1:0]    key;
    logic [HDR_BITS-1:0]    hdr;
    logic [META_BITS-1:0]   meta;

    lns_clock_gate u_gate (
      .clk(clk_core),
      .enable(slice_pending[s]),
      .test_mode(test_mode),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      kind <= replay_go[s];
      lane <= next_lane[s];
      bucket <= next_bucket[s];
      key <= next_key[s];
      hdr <= next_hdr[s];
      meta <= next_meta[s];
    end

    assign dsc_kind[s] = kind;
    assign dsc_lane[s] = lane;
    assign dsc_bucket[s] = bucket;
    assign dsc_key[s] = key;
    assign dsc_hdr[s] = hdr;
    assign dsc_meta[s] = meta;
  end

  // lane credits
  // A grant needs a credit, so a count never goes below zero, and it never
  // rises above the lane queue's four entries. Both outcomes of a count are
  // formed from flops, and the late spend only picks one of them.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        credit_spent[s*LANES+l] = lane_hit[s][l] | (replay_go[s] & (replay_head_lane[s] == LANE_BITS'(l)));
      end
    end
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      credit_kept[g] = credit_count[g] + 3'(credit_return[g]);
      credit_used[g] = credit_kept[g] - 3'd1;
      credit_next[g] = credit_spent[g] ? credit_used[g] : credit_kept[g];
      available_next[g] = credit_spent[g] ? (credit_kept[g] > 3'd1) : (credit_kept[g] != 3'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int g = 0; g < GLOBAL_LANES; g++) begin
        credit_count[g] <= LANE_CREDITS;
      end
      credit_available <= '1;
    end else begin
      credit_count <= credit_next;
      credit_available <= available_next;
    end
  end

endmodule

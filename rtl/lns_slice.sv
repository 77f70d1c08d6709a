// Hardened slice: port registers, lane queues and lanes, the slice registers,
// pool credits and the merge of the lanes' messages onto the result port.
// Every input is registered before use and every output leaves a flop, with
// the result port behind a two-entry skid buffer.
module lns_slice #(
  parameter int LANES = lns_pkg::LANES
) (
  input  logic                               clk_core,
  input  logic                               rst_n,

  // descriptors and replays
  input  logic                               dsc_valid,
  input  logic                               dsc_kind,
  input  logic [lns_pkg::LANE_BITS-1:0]      dsc_lane,
  input  logic [lns_pkg::BUCKET_BITS-1:0]    dsc_bucket,
  input  logic [lns_pkg::KEY_BITS-1:0]       dsc_key,
  input  logic [lns_pkg::HDR_BITS-1:0]       dsc_hdr,
  input  logic [lns_pkg::META_BITS-1:0]      dsc_meta,
  output logic [LANES-1:0]                   dsc_credit,

  // results, holds and answers
  output logic                               res_valid,
  input  logic                               res_ready,
  output logic [1:0]                         res_kind,
  output logic [lns_pkg::INNER_BITS-1:0]     res_hdr,
  output logic [lns_pkg::VERDICT_BITS-1:0]   res_verdict,
  output logic [lns_pkg::LANE_BITS-1:0]      res_lane,
  output logic [lns_pkg::BUCKET_BITS-1:0]    res_bucket,
  output logic [lns_pkg::WAY_BITS-1:0]       res_way,
  output logic [lns_pkg::NS_BITS-1:0]        res_ns,
  output logic [lns_pkg::GEN_BITS-1:0]       res_generation,
  output logic [15:0]                        res_length,
  output logic [lns_pkg::RESULT_SLOT_BITS-1:0] res_slot,
  output logic [1:0]                         res_answer,
  output logic [3:0]                         res_reason,
  output logic                               res_query,
  output logic                               res_force,
  input  logic                               pool_credit,

  // register bus
  input  logic                               rbus_valid,
  input  logic                               rbus_write,
  input  logic [lns_pkg::RBUS_ADDR_BITS-1:0] rbus_addr,
  input  logic [31:0]                        rbus_wdata,
  output logic                               rbus_done,
  output logic [31:0]                        rbus_rdata,

  // test
  input  logic                               scan_en,
  input  logic                               test_mode,
  input  logic [lns_pkg::SLICE_CHAINS-1:0]   scan_in,
  output logic [lns_pkg::SLICE_CHAINS-1:0]   scan_out
);

  import lns_pkg::*;
  import lns_slice_pkg::*;

  localparam int RESULT_BITS = $bits(message_t) + LANE_BITS;

  logic                     gate_test;
  logic                     unused_scan;

  // port registers
  logic                     dsc_valid_q;
  logic [LANE_BITS-1:0]     dsc_lane_q;
  logic                     dsc_kind_q;
  logic [7:0]               dsc_bucket_q;
  logic [31:0]              dsc_key_q;
  logic [511:0]             dsc_hdr_q;
  logic [63:0]              dsc_meta_q;
  logic                     field_version_ok;
  logic                     field_control_message;
  logic                     field_sequence_present;
  logic [15:0]              field_ns;
  logic [16:0]              field_ppp_start;
  logic [31:0]              field_ppp_window;
  descriptor_t              descriptor;
  logic                     pool_credit_q;
  logic                     rbus_valid_q;
  logic                     rbus_write_q;
  logic [15:0]              rbus_addr_q;
  logic [31:0]              rbus_wdata_q;

  // lanes
  logic [LANES-1:0]         lane_push;
  logic [LANES-1:0]         lane_pop;
  logic [LANES-1:0]         lane_access_valid;
  logic [LANES-1:0]         lane_access_taken;
  logic [LANES-1:0]         lane_access_done;
  logic [31:0]              lane_read_data [LANES];
  logic [LANES-1:0]         lane_credit_grant;
  logic [LANES-1:0]         lane_credit_wanted;
  logic [LANES-1:0]         lane_message_valid;
  message_t                 lane_message [LANES];
  logic [LANES-1:0]         lane_message_pop;
  logic [LANES-1:0]         lane_swept;
  logic                     all_swept;

  // register access
  logic                     access_pending;
  logic                     access_write;
  logic [LANE_BITS-1:0]     access_lane;
  logic [1:0]               access_table;
  logic [7:0]               access_bucket;
  logic [1:0]               access_way;
  logic [1:0]               access_word;
  logic [31:0]              access_write_data;
  logic                     request_lane_range;
  logic                     request_mapped;
  logic                     request_local;
  logic [31:0]              local_read_data;
  logic [7:0]               hold_window;
  logic                     lane_done_any;
  logic [31:0]              lane_read_data_any;

  // pool credits
  logic [6:0]               free_slots;
  logic [LANE_BITS-1:0]     grant_next;
  logic [LANE_BITS:0]       grant_count;

  // merge
  logic [LANE_BITS-1:0]     merge_last;
  logic                     merge_any;
  logic [LANE_BITS-1:0]     merge_lane;
  message_t                 merge_message;
  logic                     merge_ready;
  logic [RESULT_BITS-1:0]   result_data;
  message_t                 result_message;

  // test pins: clock gates open in test and in shift
  assign gate_test = scan_en | test_mode;
  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // input registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dsc_valid_q <= 1'b0;
      pool_credit_q <= 1'b0;
      rbus_valid_q <= 1'b0;
    end else begin
      dsc_valid_q <= dsc_valid;
      pool_credit_q <= pool_credit;
      rbus_valid_q <= rbus_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    dsc_lane_q <= dsc_lane;
    dsc_kind_q <= dsc_kind;
    dsc_bucket_q <= dsc_bucket;
    dsc_key_q <= dsc_key;
    dsc_hdr_q <= dsc_hdr;
    dsc_meta_q <= dsc_meta;
    rbus_write_q <= rbus_write;
    rbus_addr_q <= rbus_addr;
    rbus_wdata_q <= rbus_wdata;
  end

  // L2TP fields, found once for both lanes
  lns_slice_fields u_fields (
    .header(dsc_hdr_q),
    .version_ok(field_version_ok),
    .control_message(field_control_message),
    .sequence_present(field_sequence_present),
    .ns(field_ns),
    .ppp_start(field_ppp_start),
    .ppp_window(field_ppp_window)
  );

  always_comb begin
    descriptor.replay = dsc_kind_q == DSC_REPLAY;
    descriptor.bucket = dsc_bucket_q;
    descriptor.key = dsc_key_q;
    descriptor.meta = dsc_meta_q;
    descriptor.version_ok = field_version_ok;
    descriptor.control_message = field_control_message;
    descriptor.sequence_present = field_sequence_present;
    descriptor.ns = field_ns;
    descriptor.ppp_start = field_ppp_start;
    descriptor.ppp_window = field_ppp_window;
    descriptor.header = dsc_hdr_q;
  end

  // lane routing
  for (genvar lane = 0; lane < LANES; lane++) begin : g_route
    assign lane_push[lane] = dsc_valid_q & (dsc_lane_q == LANE_BITS'(lane));
    assign lane_access_valid[lane] = access_pending & (access_lane == LANE_BITS'(lane));
  end

  assign all_swept = &lane_swept;

  // lanes
  lns_lane u_lane0 (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(gate_test),
    .start(all_swept),
    .push(lane_push[0]),
    .push_data(descriptor),
    .pop(lane_pop[0]),
    .access_valid(lane_access_valid[0]),
    .access_write(access_write),
    .access_table(access_table),
    .access_bucket(access_bucket),
    .access_way(access_way),
    .access_word(access_word),
    .access_write_data(access_write_data),
    .access_taken(lane_access_taken[0]),
    .access_done(lane_access_done[0]),
    .access_read_data(lane_read_data[0]),
    .hold_window(hold_window),
    .credit_grant(lane_credit_grant[0]),
    .credit_wanted(lane_credit_wanted[0]),
    .message_valid(lane_message_valid[0]),
    .message(lane_message[0]),
    .message_pop(lane_message_pop[0]),
    .swept(lane_swept[0])
  );

  if (LANES > 1) begin : g_lane1
    lns_lane u_lane1 (
      .clk(clk_core),
      .rst_n(rst_n),
      .test_mode(gate_test),
      .start(all_swept),
      .push(lane_push[1]),
      .push_data(descriptor),
      .pop(lane_pop[1]),
      .access_valid(lane_access_valid[1]),
      .access_write(access_write),
      .access_table(access_table),
      .access_bucket(access_bucket),
      .access_way(access_way),
      .access_word(access_word),
      .access_write_data(access_write_data),
      .access_taken(lane_access_taken[1]),
      .access_done(lane_access_done[1]),
      .access_read_data(lane_read_data[1]),
      .hold_window(hold_window),
      .credit_grant(lane_credit_grant[1]),
      .credit_wanted(lane_credit_wanted[1]),
      .message_valid(lane_message_valid[1]),
      .message(lane_message[1]),
      .message_pop(lane_message_pop[1]),
      .swept(lane_swept[1])
    );
  end

  // lane credits, one pulse for each entry that leaves a queue
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dsc_credit <= '0;
    end else begin
      dsc_credit <= lane_pop;
    end
  end

  // register bus decode
  assign request_lane_range = 32'(rbus_addr_q[14]) < LANES;

  always_comb begin
    request_mapped = 1'b0;
    case (rbus_addr_q[13:12])
      TABLE_KEY: request_mapped = rbus_addr_q[1:0] == 2'd0;
      TABLE_CONTEXT: request_mapped = !rbus_addr_q[1];
      TABLE_COUNTER: request_mapped = 1'b1;
      default: request_mapped = 1'b0;
    endcase
  end

  assign request_local = !(!rbus_addr_q[15] & request_lane_range & request_mapped);

  always_comb begin
    local_read_data = '0;
    if (rbus_addr_q == SLICE_STATUS) begin
      local_read_data[LANES-1:0] = lane_swept;
    end else if (rbus_addr_q == SLICE_HOLD_WINDOW) begin
      local_read_data[7:0] = hold_window;
    end
  end

  // slice registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hold_window <= DEFAULT_HOLD_WINDOW;
    end else if (rbus_valid_q & rbus_write_q & (rbus_addr_q == SLICE_HOLD_WINDOW)) begin
      hold_window <= rbus_wdata_q[7:0];
    end
  end

  // a table access waits for its lane, one at a time
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (rbus_valid_q & !request_local) begin
      access_pending <= 1'b1;
    end else if (|lane_access_taken) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rbus_valid_q & !request_local) begin
      access_write <= rbus_write_q;
      access_lane <= LANE_BITS'(rbus_addr_q[14]);
      access_table <= rbus_addr_q[13:12];
      access_bucket <= rbus_addr_q[11:4];
      access_way <= rbus_addr_q[3:2];
      access_word <= rbus_addr_q[1:0];
      access_write_data <= rbus_wdata_q;
    end
  end

  always_comb begin
    lane_done_any = 1'b0;
    lane_read_data_any = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_access_done[lane]) begin
        lane_done_any = 1'b1;
        lane_read_data_any = lane_read_data[lane];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rbus_done <= 1'b0;
    end else begin
      rbus_done <= (rbus_valid_q & request_local) | lane_done_any;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rbus_valid_q & request_local) begin
      rbus_rdata <= rbus_write_q ? 32'd0 : local_read_data;
    end else if (lane_done_any) begin
      rbus_rdata <= lane_read_data_any;
    end
  end

  // pool credits: free slots of the bank, one kept ahead by each lane
  // Every lane that used its credit gets a new one in the next cycle, so a
  // lane that holds in every slot never finds itself without one. Round-robin
  // order decides only when the bank has fewer free slots than lanes ask for.
  always_comb begin
    grant_count = '0;
    lane_credit_grant = '0;
    for (int step = 0; step < LANES; step++) begin
      if (lane_credit_wanted[(32'(grant_next) + step) % LANES] & (7'(grant_count) < free_slots)) begin
        lane_credit_grant[(32'(grant_next) + step) % LANES] = 1'b1;
        grant_count = grant_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      free_slots <= 7'(POOL_SLOTS);
      grant_next <= '0;
    end else begin
      free_slots <= free_slots + {6'd0, pool_credit_q} - 7'(grant_count);
      if (grant_count != '0) begin
        grant_next <= LANE_BITS'((32'(grant_next) + 1) % LANES);
      end
    end
  end

  // merge of the lanes in turn
  always_comb begin
    merge_any = 1'b0;
    merge_lane = merge_last;
    for (int step = 1; step <= LANES; step++) begin
      if (!merge_any & lane_message_valid[(32'(merge_last) + step) % LANES]) begin
        merge_any = 1'b1;
        merge_lane = LANE_BITS'((32'(merge_last) + step) % LANES);
      end
    end
  end

  assign merge_message = lane_message[merge_lane];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_merge
    assign lane_message_pop[lane] = merge_any & merge_ready & (merge_lane == LANE_BITS'(lane));
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      merge_last <= '0;
    end else if (merge_any & merge_ready) begin
      merge_last <= merge_lane;
    end
  end

  // Result port. The ready input goes straight to the skid buffer, where it
  // only enables the output and spare registers, because a registered copy
  // would come a cycle after the transfer it stands for.
  lns_skid #(
    .WIDTH(RESULT_BITS)
  ) u_result (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(gate_test),
    .in_valid(merge_any),
    .in_ready(merge_ready),
    .in_data({merge_message, merge_lane}),
    .out_valid(res_valid),
    .out_ready(res_ready),
    .out_data(result_data)
  );

  assign result_message = result_data[RESULT_BITS-1 -: $bits(message_t)];
  assign res_lane = result_data[LANE_BITS-1:0];
  assign res_kind = result_message.kind;
  assign res_hdr = result_message.header;
  assign res_verdict = result_message.verdict;
  assign res_bucket = result_message.bucket;
  assign res_way = result_message.way;
  assign res_ns = result_message.ns;
  assign res_generation = result_message.generation;
  assign res_length = result_message.length;
  assign res_slot = result_message.slot;
  assign res_answer = result_message.answer;
  assign res_reason = result_message.reason;
  assign res_query = result_message.query;
  assign res_force = result_message.force_lowest;

endmodule

// Session engine top level: four ingress channels and the crossbar in the
// west half of the spine, the reorder pool with the egress channels in the
// east half, four slices around it, and the register port with its crossing.
// Each clock has its own reset synchronizer, and every core unit takes the
// synchronized core reset as a synchronous reset.
module lns_engine
  import lns_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 clk_reg,
  input  logic                                 rst_core_n,
  input  logic                                 rst_reg_n,

  input  logic                                 ing0_valid,
  output logic                                 ing0_ready,
  input  logic [HDR_BITS-1:0]                  ing0_hdr,
  input  logic [META_BITS-1:0]                 ing0_meta,

  input  logic                                 ing1_valid,
  output logic                                 ing1_ready,
  input  logic [HDR_BITS-1:0]                  ing1_hdr,
  input  logic [META_BITS-1:0]                 ing1_meta,

  input  logic                                 ing2_valid,
  output logic                                 ing2_ready,
  input  logic [HDR_BITS-1:0]                  ing2_hdr,
  input  logic [META_BITS-1:0]                 ing2_meta,

  input  logic                                 ing3_valid,
  output logic                                 ing3_ready,
  input  logic [HDR_BITS-1:0]                  ing3_hdr,
  input  logic [META_BITS-1:0]                 ing3_meta,

  output logic                                 egr0_valid,
  input  logic                                 egr0_ready,
  output logic [INNER_BITS-1:0]                egr0_hdr,
  output logic [VERDICT_BITS-1:0]              egr0_verdict,

  output logic                                 egr1_valid,
  input  logic                                 egr1_ready,
  output logic [INNER_BITS-1:0]                egr1_hdr,
  output logic [VERDICT_BITS-1:0]              egr1_verdict,

  output logic                                 egr2_valid,
  input  logic                                 egr2_ready,
  output logic [INNER_BITS-1:0]                egr2_hdr,
  output logic [VERDICT_BITS-1:0]              egr2_verdict,

  output logic                                 egr3_valid,
  input  logic                                 egr3_ready,
  output logic [INNER_BITS-1:0]                egr3_hdr,
  output logic [VERDICT_BITS-1:0]              egr3_verdict,

  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [23:0]                          reg_addr,
  input  logic [31:0]                          reg_wdata,
  output logic                                 reg_ack,
  output logic [31:0]                          reg_rdata,

  input  logic                                 scan_en,
  input  logic                                 test_mode,
  input  logic [ENGINE_CHAINS-1:0]             scan_in,
  output logic [ENGINE_CHAINS-1:0]             scan_out
);

  localparam int TOP_CHAIN_BASE = SLICES * SLICE_CHAINS;

  // resets
  logic                                        core_rst_n;
  logic                                        reg_rst_n;

  // ingress windows
  logic [CHANNELS-1:0][1:0]                    window_valid;
  logic [CHANNELS-1:0]                         window_head;
  logic [CHANNELS-1:0]                         window_distinct;
  logic [CHANNELS-1:0][1:0][GLOBAL_LANES-1:0]  window_target;
  logic [CHANNELS-1:0][1:0][BUCKET_BITS-1:0]   window_bucket;
  logic [CHANNELS-1:0][1:0][KEY_BITS-1:0]      window_key;
  logic [CHANNELS-1:0][1:0][HDR_BITS-1:0]      window_hdr;
  logic [CHANNELS-1:0][1:0][META_BITS-1:0]     window_meta;
  logic [CHANNELS-1:0][1:0]                    window_take;
  logic [CHANNELS-1:0]                         ingress_progress;
  logic                                        sweep_done;

  // replays
  logic [SLICES-1:0]                           replay_valid;
  logic [SLICES-1:0]                           replay_ready;
  logic [SLICES-1:0][LANE_BITS-1:0]            replay_lane;
  logic [SLICES-1:0][BUCKET_BITS-1:0]          replay_bucket;
  logic [SLICES-1:0][META_BITS-1:0]            replay_meta;
  logic [SLICES-1:0]                           fence;
  logic [SLICES-1:0][LANE_BITS-1:0]            fence_lane;
  logic [SLICES-1:0][BUCKET_BITS-1:0]          fence_bucket;
  logic [SLICES-1:0][WAY_BITS-1:0]             fence_way;
  logic [SLICES-1:0]                           fence_quiet;
  logic [SLICES-1:0]                           purge_seen;

  // slice descriptor ports
  logic [SLICES-1:0]                           dsc_valid;
  logic [SLICES-1:0]                           dsc_kind;
  logic [SLICES-1:0][LANE_BITS-1:0]            dsc_lane;
  logic [SLICES-1:0][BUCKET_BITS-1:0]          dsc_bucket;
  logic [SLICES-1:0][KEY_BITS-1:0]             dsc_key;
  logic [SLICES-1:0][HDR_BITS-1:0]             dsc_hdr;
  logic [SLICES-1:0][META_BITS-1:0]            dsc_meta;
  logic [SLICES-1:0][LANES-1:0]                dsc_credit;

  // slice result streams
  logic [SLICES-1:0]                           res_valid;
  logic [SLICES-1:0]                           res_ready;
  logic [SLICES-1:0][1:0]                      res_kind;
  logic [SLICES-1:0][INNER_BITS-1:0]           res_hdr;
  logic [SLICES-1:0][VERDICT_BITS-1:0]         res_verdict;
  logic [SLICES-1:0][LANE_BITS-1:0]            res_lane;
  logic [SLICES-1:0][BUCKET_BITS-1:0]          res_bucket;
  logic [SLICES-1:0][WAY_BITS-1:0]             res_way;
  logic [SLICES-1:0][NS_BITS-1:0]              res_ns;
  logic [SLICES-1:0][GEN_BITS-1:0]             res_generation;
  logic [SLICES-1:0][15:0]                     res_length;
  logic [SLICES-1:0][RESULT_SLOT_BITS-1:0]     res_slot;
  logic [SLICES-1:0][1:0]                      res_answer;
  logic [SLICES-1:0][3:0]                      res_reason;
  logic [SLICES-1:0]                           res_query;
  logic [SLICES-1:0]                           res_force;
  logic [SLICES-1:0]                           pool_credit;

  // egress channels
  logic [SLICES-1:0]                           egr_valid;
  logic [SLICES-1:0]                           egr_ready;
  logic [SLICES-1:0][INNER_BITS-1:0]           egr_hdr;
  logic [SLICES-1:0][VERDICT_BITS-1:0]         egr_verdict;

  // register bus and pool settings
  logic [SLICES-1:0]                           rbus_valid;
  logic                                        rbus_write;
  logic [RBUS_ADDR_BITS-1:0]                   rbus_addr;
  logic [31:0]                                 rbus_wdata;
  logic [SLICES-1:0]                           rbus_done;
  logic [SLICES-1:0][31:0]                     rbus_rdata;
  logic [3:0]                                  hold_limit;
  logic [6:0]                                  low_slots;
  logic [15:0]                                 tick_cycles;
  logic [SLICES-1:0][6:0]                      free_slots;

  // register crossing
  logic                                        access_request;
  logic                                        access_write;
  logic [23:0]                                 access_addr;
  logic [31:0]                                 access_wdata;
  logic                                        access_acknowledge;
  logic                                        access_busy;
  logic [31:0]                                 access_rdata;

  logic                                        unused_scan_in;

  // reset synchronizers
  lns_reset_sync u_reset_core (
    .clk(clk_core),
    .raw_rst_n(rst_core_n),
    .sync_rst_n(core_rst_n)
  );

  lns_reset_sync u_reset_reg (
    .clk(clk_reg),
    .raw_rst_n(rst_reg_n),
    .sync_rst_n(reg_rst_n)
  );

  // ingress channel 0
  lns_ingress u_ingress0 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .enable(sweep_done),
    .in_valid(ing0_valid),
    .in_ready(ing0_ready),
    .in_hdr(ing0_hdr),
    .in_meta(ing0_meta),
    .window_valid(window_valid[0]),
    .window_head(window_head[0]),
    .window_distinct(window_distinct[0]),
    .window_target(window_target[0]),
    .window_bucket(window_bucket[0]),
    .window_key(window_key[0]),
    .window_hdr(window_hdr[0]),
    .window_meta(window_meta[0]),
    .window_take(window_take[0]),
    .progress(ingress_progress[0])
  );

  // ingress channel 1
  lns_ingress u_ingress1 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .enable(sweep_done),
    .in_valid(ing1_valid),
    .in_ready(ing1_ready),
    .in_hdr(ing1_hdr),
    .in_meta(ing1_meta),
    .window_valid(window_valid[1]),
    .window_head(window_head[1]),
    .window_distinct(window_distinct[1]),
    .window_target(window_target[1]),
    .window_bucket(window_bucket[1]),
    .window_key(window_key[1]),
    .window_hdr(window_hdr[1]),
    .window_meta(window_meta[1]),
    .window_take(window_take[1]),
    .progress(ingress_progress[1])
  );

  // ingress channel 2
  lns_ingress u_ingress2 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .enable(sweep_done),
    .in_valid(ing2_valid),
    .in_ready(ing2_ready),
    .in_hdr(ing2_hdr),
    .in_meta(ing2_meta),
    .window_valid(window_valid[2]),
    .window_head(window_head[2]),
    .window_distinct(window_distinct[2]),
    .window_target(window_target[2]),
    .window_bucket(window_bucket[2]),
    .window_key(window_key[2]),
    .window_hdr(window_hdr[2]),
    .window_meta(window_meta[2]),
    .window_take(window_take[2]),
    .progress(ingress_progress[2])
  );

  // ingress channel 3
  lns_ingress u_ingress3 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .enable(sweep_done),
    .in_valid(ing3_valid),
    .in_ready(ing3_ready),
    .in_hdr(ing3_hdr),
    .in_meta(ing3_meta),
    .window_valid(window_valid[3]),
    .window_head(window_head[3]),
    .window_distinct(window_distinct[3]),
    .window_target(window_target[3]),
    .window_bucket(window_bucket[3]),
    .window_key(window_key[3]),
    .window_hdr(window_hdr[3]),
    .window_meta(window_meta[3]),
    .window_take(window_take[3]),
    .progress(ingress_progress[3])
  );

  // crossbar
  lns_crossbar u_crossbar (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .window_valid(window_valid),
    .window_head(window_head),
    .window_distinct(window_distinct),
    .window_target(window_target),
    .window_bucket(window_bucket),
    .window_key(window_key),
    .window_hdr(window_hdr),
    .window_meta(window_meta),
    .window_take(window_take),
    .replay_valid(replay_valid),
    .replay_ready(replay_ready),
    .replay_lane(replay_lane),
    .replay_bucket(replay_bucket),
    .replay_meta(replay_meta),
    .dsc_valid(dsc_valid),
    .dsc_kind(dsc_kind),
    .dsc_lane(dsc_lane),
    .dsc_bucket(dsc_bucket),
    .dsc_key(dsc_key),
    .dsc_hdr(dsc_hdr),
    .dsc_meta(dsc_meta),
    .dsc_credit(dsc_credit)
  );

  // slice 0
  lns_slice u_slice0 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .dsc_valid(dsc_valid[0]),
    .dsc_kind(dsc_kind[0]),
    .dsc_lane(dsc_lane[0]),
    .dsc_bucket(dsc_bucket[0]),
    .dsc_key(dsc_key[0]),
    .dsc_hdr(dsc_hdr[0]),
    .dsc_meta(dsc_meta[0]),
    .dsc_credit(dsc_credit[0]),
    .res_valid(res_valid[0]),
    .res_ready(res_ready[0]),
    .res_kind(res_kind[0]),
    .res_hdr(res_hdr[0]),
    .res_verdict(res_verdict[0]),
    .res_lane(res_lane[0]),
    .res_bucket(res_bucket[0]),
    .res_way(res_way[0]),
    .res_ns(res_ns[0]),
    .res_generation(res_generation[0]),
    .res_length(res_length[0]),
    .res_slot(res_slot[0]),
    .res_answer(res_answer[0]),
    .res_reason(res_reason[0]),
    .res_query(res_query[0]),
    .res_force(res_force[0]),
    .pool_credit(pool_credit[0]),
    .rbus_valid(rbus_valid[0]),
    .rbus_write(rbus_write),
    .rbus_addr(rbus_addr),
    .rbus_wdata(rbus_wdata),
    .rbus_done(rbus_done[0]),
    .rbus_rdata(rbus_rdata[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // slice 1
  lns_slice u_slice1 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .dsc_valid(dsc_valid[1]),
    .dsc_kind(dsc_kind[1]),
    .dsc_lane(dsc_lane[1]),
    .dsc_bucket(dsc_bucket[1]),
    .dsc_key(dsc_key[1]),
    .dsc_hdr(dsc_hdr[1]),
    .dsc_meta(dsc_meta[1]),
    .dsc_credit(dsc_credit[1]),
    .res_valid(res_valid[1]),
    .res_ready(res_ready[1]),
    .res_kind(res_kind[1]),
    .res_hdr(res_hdr[1]),
    .res_verdict(res_verdict[1]),
    .res_lane(res_lane[1]),
    .res_bucket(res_bucket[1]),
    .res_way(res_way[1]),
    .res_ns(res_ns[1]),
    .res_generation(res_generation[1]),
    .res_length(res_length[1]),
    .res_slot(res_slot[1]),
    .res_answer(res_answer[1]),
    .res_reason(res_reason[1]),
    .res_query(res_query[1]),
    .res_force(res_force[1]),
    .pool_credit(pool_credit[1]),
    .rbus_valid(rbus_valid[1]),
    .rbus_write(rbus_write),
    .rbus_addr(rbus_addr),
    .rbus_wdata(rbus_wdata),
    .rbus_done(rbus_done[1]),
    .rbus_rdata(rbus_rdata[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // slice 2
  lns_slice u_slice2 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .dsc_valid(dsc_valid[2]),
    .dsc_kind(dsc_kind[2]),
    .dsc_lane(dsc_lane[2]),
    .dsc_bucket(dsc_bucket[2]),
    .dsc_key(dsc_key[2]),
    .dsc_hdr(dsc_hdr[2]),
    .dsc_meta(dsc_meta[2]),
    .dsc_credit(dsc_credit[2]),
    .res_valid(res_valid[2]),
    .res_ready(res_ready[2]),
    .res_kind(res_kind[2]),
    .res_hdr(res_hdr[2]),
    .res_verdict(res_verdict[2]),
    .res_lane(res_lane[2]),
    .res_bucket(res_bucket[2]),
    .res_way(res_way[2]),
    .res_ns(res_ns[2]),
    .res_generation(res_generation[2]),
    .res_length(res_length[2]),
    .res_slot(res_slot[2]),
    .res_answer(res_answer[2]),
    .res_reason(res_reason[2]),
    .res_query(res_query[2]),
    .res_force(res_force[2]),
    .pool_credit(pool_credit[2]),
    .rbus_valid(rbus_valid[2]),
    .rbus_write(rbus_write),
    .rbus_addr(rbus_addr),
    .rbus_wdata(rbus_wdata),
    .rbus_done(rbus_done[2]),
    .rbus_rdata(rbus_rdata[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // slice 3
  lns_slice u_slice3 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .dsc_valid(dsc_valid[3]),
    .dsc_kind(dsc_kind[3]),
    .dsc_lane(dsc_lane[3]),
    .dsc_bucket(dsc_bucket[3]),
    .dsc_key(dsc_key[3]),
    .dsc_hdr(dsc_hdr[3]),
    .dsc_meta(dsc_meta[3]),
    .dsc_credit(dsc_credit[3]),
    .res_valid(res_valid[3]),
    .res_ready(res_ready[3]),
    .res_kind(res_kind[3]),
    .res_hdr(res_hdr[3]),
    .res_verdict(res_verdict[3]),
    .res_lane(res_lane[3]),
    .res_bucket(res_bucket[3]),
    .res_way(res_way[3]),
    .res_ns(res_ns[3]),
    .res_generation(res_generation[3]),
    .res_length(res_length[3]),
    .res_slot(res_slot[3]),
    .res_answer(res_answer[3]),
    .res_reason(res_reason[3]),
    .res_query(res_query[3]),
    .res_force(res_force[3]),
    .pool_credit(pool_credit[3]),
    .rbus_valid(rbus_valid[3]),
    .rbus_write(rbus_write),
    .rbus_addr(rbus_addr),
    .rbus_wdata(rbus_wdata),
    .rbus_done(rbus_done[3]),
    .rbus_rdata(rbus_rdata[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // reorder pool and egress channels
  lns_pool u_pool (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_kind(res_kind),
    .res_hdr(res_hdr),
    .res_verdict(res_verdict),
    .res_lane(res_lane),
    .res_bucket(res_bucket),
    .res_way(res_way),
    .res_ns(res_ns),
    .res_generation(res_generation),
    .res_length(res_length),
    .res_slot(res_slot),
    .res_answer(res_answer),
    .res_reason(res_reason),
    .res_query(res_query),
    .res_force(res_force),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_hdr(egr_hdr),
    .egr_verdict(egr_verdict),
    .replay_valid(replay_valid),
    .replay_ready(replay_ready),
    .replay_lane(replay_lane),
    .replay_bucket(replay_bucket),
    .replay_meta(replay_meta),
    .pool_credit(pool_credit),
    .free_slots(free_slots),
    .ingress_progress(ingress_progress),
    .hold_limit(hold_limit),
    .low_slots(low_slots),
    .tick_cycles(tick_cycles),
    .fence(fence),
    .fence_lane(fence_lane),
    .fence_bucket(fence_bucket),
    .fence_way(fence_way),
    .fence_quiet(fence_quiet),
    .purge_seen(purge_seen)
  );

  // egress ports
  assign egr0_valid = egr_valid[0];
  assign egr0_hdr = egr_hdr[0];
  assign egr0_verdict = egr_verdict[0];
  assign egr1_valid = egr_valid[1];
  assign egr1_hdr = egr_hdr[1];
  assign egr1_verdict = egr_verdict[1];
  assign egr2_valid = egr_valid[2];
  assign egr2_hdr = egr_hdr[2];
  assign egr2_verdict = egr_verdict[2];
  assign egr3_valid = egr_valid[3];
  assign egr3_hdr = egr_hdr[3];
  assign egr3_verdict = egr_verdict[3];
  assign egr_ready = {egr3_ready, egr2_ready, egr1_ready, egr0_ready};

  // register port and master
  lns_regport u_regport (
    .clk_reg(clk_reg),
    .rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_request(access_request),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_acknowledge(access_acknowledge),
    .access_busy(access_busy),
    .access_rdata(access_rdata)
  );

  lns_regmaster u_regmaster (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_acknowledge(access_acknowledge),
    .access_busy(access_busy),
    .access_rdata(access_rdata),
    .sweep_done(sweep_done),
    .hold_limit(hold_limit),
    .low_slots(low_slots),
    .tick_cycles(tick_cycles),
    .free_slots(free_slots),
    .rbus_valid(rbus_valid),
    .rbus_write(rbus_write),
    .rbus_addr(rbus_addr),
    .rbus_wdata(rbus_wdata),
    .rbus_done(rbus_done),
    .rbus_rdata(rbus_rdata),
    .fence(fence),
    .fence_lane(fence_lane),
    .fence_bucket(fence_bucket),
    .fence_way(fence_way),
    .fence_quiet(fence_quiet),
    .purge_seen(purge_seen)
  );

  // scan
  // The top's own chains are stitched into the netlist, so their ports are
  // tied off here.
  assign scan_out[ENGINE_CHAINS-1:TOP_CHAIN_BASE] = '0;
  assign unused_scan_in = ^scan_in[ENGINE_CHAINS-1:TOP_CHAIN_BASE];

endmodule

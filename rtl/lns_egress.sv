// One egress channel. A result from the pool bank's stream goes into a skid
// buffer by the bank, and from there to the one whose flops drive the port.
// A result that leaves the pool waits one cycle in a stage register for the
// bank's read data and then enters with the replayed, forced and drop fields
// set, and a plain result never passes it there, so stream order holds. While
// that stage waits on the skid buffer the bank reads the slot again, because
// the macro output holds only for one cycle.
module lns_egress
  import lns_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // stage input from the bank
  input  logic                      stage_valid,
  input  logic                      stage_pool,
  input  logic                      stage_drop,
  input  logic                      stage_forced,
  input  logic [REASON_BITS-1:0]    stage_reason,
  input  logic [SLOT_BITS-1:0]      stage_slot,
  input  logic [INNER_BITS-1:0]     stage_hdr,
  input  logic [VERDICT_BITS-1:0]   stage_verdict,
  output logic                      ready_plain,
  output logic                      ready_pool,

  // pool read
  input  logic [POOL_WORD_BITS-1:0] read_data,
  output logic                      reread,
  output logic [SLOT_BITS-1:0]      reread_slot,

  // port
  output logic                      egr_valid,
  input  logic                      egr_ready,
  output logic [INNER_BITS-1:0]     egr_hdr,
  output logic [VERDICT_BITS-1:0]   egr_verdict,
  output logic                      ready_seen
);

  localparam int RESULT_BITS = INNER_BITS + VERDICT_BITS;

  logic                    held;
  logic                    held_drop;
  logic                    held_forced;
  logic [REASON_BITS-1:0]  held_reason;
  logic [SLOT_BITS-1:0]    held_slot;
  logic                    skid_ready;
  logic                    load;
  logic                    skid_valid;
  logic [RESULT_BITS-1:0]  skid_data;
  logic [VERDICT_BITS-1:0] pool_verdict;
  logic                    port_valid;
  logic                    port_ready;
  logic [RESULT_BITS-1:0]  port_data;

  // a plain result needs the skid input now, a pool result the stage
  assign ready_plain = !held & skid_ready;
  assign ready_pool = !held | skid_ready;
  assign load = stage_valid & stage_pool;

  // pool stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= (held & !skid_ready) | load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_drop <= stage_drop;
      held_forced <= stage_forced;
      held_reason <= stage_reason;
      held_slot <= stage_slot;
    end
  end

  // pool result fields
  always_comb begin
    pool_verdict = read_data[W_VERDICT +: VERDICT_BITS];
    pool_verdict[V_REPLAYED] = 1'b1;
    pool_verdict[V_FORCED] = held_forced;
    if (held_drop) begin
      pool_verdict[V_ACTION +: 2] = ACTION_DROP;
      pool_verdict[V_REASON +: REASON_BITS] = held_reason;
    end
  end

  assign reread = held & !skid_ready;
  assign reread_slot = held_slot;

  // skid input
  assign skid_valid = held | (stage_valid & !stage_pool);
  assign skid_data = held ? {read_data[W_HDR +: INNER_BITS], pool_verdict} : {stage_hdr, stage_verdict};

  // Two skid buffers in a row: the first stands by the bank and the second
  // drives the port at the die's east edge. With one, the port buffer's
  // ready ran to the bank's stream logic and its valid came back in the same
  // cycle, twice across the spine.
  lns_skid #(
    .WIDTH(RESULT_BITS),
    .LATE_READY(1'b0),
    .GATE_BITS(32)
  ) u_near_skid (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(skid_valid),
    .in_ready(skid_ready),
    .in_data(skid_data),
    .out_valid(port_valid),
    .out_ready(port_ready),
    .out_data(port_data)
  );

  lns_skid #(
    .WIDTH(RESULT_BITS)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(port_valid),
    .in_ready(port_ready),
    .in_data(port_data),
    .out_valid(egr_valid),
    .out_ready(egr_ready),
    .out_data({egr_hdr, egr_verdict})
  );

  // ready level for the age tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= egr_ready;
    end
  end

  // length and spare bits of the slot word are read by the bank
  logic [W_VERDICT-1:0] unused_read;
  assign unused_read = read_data[W_VERDICT-1:0];

endmodule

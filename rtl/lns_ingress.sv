// Ingress channel. Stage 1 is the skid buffer behind the parser port, stage 2
// picks the session key, stage 3 hashes it to a bucket and a global lane, and
// stage 4 is a window of two slots that the crossbar reads. The CRC is linear
// in the key, so stage 2 already sums one part per key byte and stage 3 only
// combines the four parts. Slots never move once written, so only the valid
// and head flops depend on the crossbar's grant, which comes late.
module lns_ingress
  import lns_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 enable,
  input  logic                                 in_valid,
  output logic                                 in_ready,
  input  logic [HDR_BITS-1:0]                  in_hdr,
  input  logic [META_BITS-1:0]                 in_meta,
  output logic [1:0]                           window_valid,
  output logic                                 window_head,
  output logic                                 window_distinct,
  output logic [1:0][GLOBAL_LANES-1:0]         window_target,
  output logic [1:0][BUCKET_BITS-1:0]          window_bucket,
  output logic [1:0][KEY_BITS-1:0]             window_key,
  output logic [1:0][HDR_BITS-1:0]             window_hdr,
  output logic [1:0][META_BITS-1:0]            window_meta,
  input  logic [1:0]                           window_take,
  output logic                                 progress
);

  localparam int PORT_BITS = HDR_BITS + META_BITS;
  localparam int GLOBAL_LANE_BITS = $clog2(GLOBAL_LANES);
  localparam int HASH_BITS = BUCKET_BITS + GLOBAL_LANE_BITS;

  // CRC-16, polynomial 0x1021, initial value 0xffff, key bytes in network order
  function automatic logic [15:0] key_crc(input logic [KEY_BITS-1:0] key);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hffff;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = crc[15] ^ key[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  logic                        port_rst_n;
  logic                        stage1_valid;
  logic                        stage1_ready;
  logic [PORT_BITS-1:0]        stage1_data;
  logic [HDR_BITS-1:0]         stage1_hdr;
  logic [META_BITS-1:0]        stage1_meta;
  logic                        length_present;
  logic [KEY_BITS-1:0]         stage1_key;
  logic [3:0][HASH_BITS-1:0]   short_parts;
  logic [3:0][HASH_BITS-1:0]   long_parts;
  logic [3:0][HASH_BITS-1:0]   stage1_parts;

  logic                        stage2_valid;
  logic                        stage2_ready;
  logic [KEY_BITS-1:0]         stage2_key;
  logic [HDR_BITS-1:0]         stage2_hdr;
  logic [META_BITS-1:0]        stage2_meta;
  logic [3:0][HASH_BITS-1:0]   stage2_parts;
  logic [HASH_BITS-1:0]        stage2_hash;
  logic [GLOBAL_LANE_BITS-1:0] stage2_global;

  logic                        stage3_valid;
  logic                        stage3_ready;
  logic [GLOBAL_LANES-1:0]     stage3_target;
  logic [BUCKET_BITS-1:0]      stage3_bucket;
  logic [KEY_BITS-1:0]         stage3_key;
  logic [HDR_BITS-1:0]         stage3_hdr;
  logic [META_BITS-1:0]        stage3_meta;

  logic                        stage2_load;
  logic                        stage2_clk;
  logic                        stage3_load;
  logic                        stage3_clk;
  logic                        window_room;
  logic                        window_write;
  logic                        write_slot;
  logic [1:0]                  valid_next;

  // stage 1, port register
  // The port stays closed while the core is in reset and until the sweep ends.
  assign port_rst_n = rst_n & enable;

  lns_skid #(
    .WIDTH(PORT_BITS)
  ) u_port (
    .clk(clk_core),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_hdr, in_meta}),
    .out_valid(stage1_valid),
    .out_ready(stage1_ready),
    .out_data(stage1_data)
  );

  // stall chain, from the window's state at the start of the cycle
  assign window_room = !(window_valid[0] & window_valid[1]);
  assign stage3_ready = !stage3_valid | window_room;
  assign stage2_ready = !stage2_valid | stage3_ready;
  assign stage1_ready = stage2_ready;

  // stage 2, key extraction
  assign stage1_hdr = stage1_data[PORT_BITS-1 -: HDR_BITS];
  assign stage1_meta = stage1_data[META_BITS-1:0];
  assign length_present = stage1_hdr[HDR_BITS-2];
  assign stage1_key = length_present ? stage1_hdr[HDR_BITS-33 -: KEY_BITS] : stage1_hdr[HDR_BITS-17 -: KEY_BITS];

  // CRC part of each key byte, the other bytes taken as zero
  // Both key positions are hashed and the L bit picks one at the end, because
  // it reaches every bit of the key.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      short_parts[part] = HASH_BITS'(key_crc(stage1_hdr[HDR_BITS-17 -: KEY_BITS] & (KEY_BITS'(8'hff) << (8 * part))));
      long_parts[part] = HASH_BITS'(key_crc(stage1_hdr[HDR_BITS-33 -: KEY_BITS] & (KEY_BITS'(8'hff) << (8 * part))));
    end
  end

  assign stage1_parts = length_present ? long_parts : short_parts;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (stage2_ready) begin
      stage2_valid <= stage1_valid;
    end
  end

  assign stage2_load = stage2_ready & stage1_valid;

  lns_clock_gate u_stage2_gate (
    .clk(clk_core),
    .enable(stage2_load),
    .test_mode(test_mode),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_key <= stage1_key;
    stage2_parts <= stage1_parts;
    stage2_hdr <= stage1_hdr;
    stage2_meta <= stage1_meta;
  end

  // stage 3, hash to bucket and global lane
  // The four parts each hold the CRC of the zero key once too, so one more
  // copy restores it. Bucket from CRC bits 7:0, global lane from the bits above.
  assign stage2_hash = stage2_parts[0] ^ stage2_parts[1] ^ stage2_parts[2] ^ stage2_parts[3] ^ HASH_BITS'(key_crc('0));
  assign stage2_global = stage2_hash[BUCKET_BITS +: GLOBAL_LANE_BITS];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (stage3_ready) begin
      stage3_valid <= stage2_valid;
    end
  end

  assign stage3_load = stage3_ready & stage2_valid;

  lns_clock_gate u_stage3_gate (
    .clk(clk_core),
    .enable(stage3_load),
    .test_mode(test_mode),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_target <= GLOBAL_LANES'(1) << stage2_global;
    stage3_bucket <= stage2_hash[BUCKET_BITS-1:0];
    stage3_key <= stage2_key;
    stage3_hdr <= stage2_hdr;
    stage3_meta <= stage2_meta;
  end

  // stage 4, window
  // With one slot valid it is always the head, so a new entry goes behind it.
  assign window_write = stage3_valid & window_room;
  assign write_slot = window_valid[window_head] ? !window_head : window_head;

  always_comb begin
    valid_next = window_valid & ~window_take;
    if (window_write) begin
      valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      window_valid <= 2'b00;
      window_head <= 1'b0;
    end else begin
      window_valid <= valid_next;
      window_head <= window_head ^ window_take[window_head];
    end
  end

  // the pair may pass each other only when their lanes differ
  always_ff @(posedge clk_core) begin
    if (window_write) begin
      window_distinct <= !(|(stage3_target & window_target[window_head]));
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic                    slot_clk;
    logic [GLOBAL_LANES-1:0] target;
    logic [BUCKET_BITS-1:0]  bucket;
    logic [KEY_BITS-1:0]     key;
    logic [HDR_BITS-1:0]     hdr;
    logic [META_BITS-1:0]    meta;

    lns_clock_gate u_gate (
      .clk(clk_core),
      .enable(window_write & (write_slot == 1'(slot))),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      target <= stage3_target;
      bucket <= stage3_bucket;
      key <= stage3_key;
      hdr <= stage3_hdr;
      meta <= stage3_meta;
    end

    assign window_target[slot] = target;
    assign window_bucket[slot] = bucket;
    assign window_key[slot] = key;
    assign window_hdr[slot] = hdr;
    assign window_meta[slot] = meta;
  end

  // progress flag for pool aging, one cycle late
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      progress <= 1'b1;
    end else begin
      progress <= !(|window_valid) | window_take[window_head];
    end
  end

endmodule

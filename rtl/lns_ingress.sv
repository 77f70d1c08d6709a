// Ingress channel. A port register takes the transfer from the parser, and a
// window of two slots behind it holds the two oldest descriptors for the
// crossbar. The key is picked and hashed to a bucket and a global lane on the
// way from the port register into a slot, so a slot is written complete in
// one step. The window also serves as the second entry that a registered
// ready needs, so the port has no spare register.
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
  logic                        port_valid;
  logic                        port_valid_next;
  logic                        port_load;
  logic                        port_clk;
  logic                        all_full;
  logic [HDR_BITS-1:0]         port_hdr;
  logic [META_BITS-1:0]        port_meta;
  logic [KEY_BITS-1:0]         port_key;
  logic [HASH_BITS-1:0]        port_hash;
  logic [GLOBAL_LANES-1:0]     port_target;

  logic                        window_room;
  logic                        window_write;
  logic                        write_slot;
  logic [1:0]                  valid_next;

  // port register
  // The port stays closed while the core is in reset and until the sweep ends.
  assign port_rst_n = rst_n & enable;
  assign port_load = in_valid & in_ready;

  // The register loads in every cycle that ready is high, a transfer or not,
  // because the entry it holds then always moves on in that cycle. The gate's
  // enable is then a flop, and the parser's valid, which arrives late, reaches
  // only port_valid.
  lns_clock_gate u_port_gate (
    .clk(clk_core),
    .enable(in_ready),
    .test_mode(test_mode),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_hdr <= in_hdr;
    port_meta <= in_meta;
  end

  // a port entry moves on whenever the window has room at the start of the cycle
  assign window_room = !(window_valid[0] & window_valid[1]);
  assign window_write = port_valid & window_room;
  assign port_valid_next = port_load | (port_valid & !window_room);

  always_ff @(posedge clk_core) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
    end
  end

  // Ready is registered, so it drops one cycle ahead when the port and both
  // slots would all be full. A take always leaves a slot free, so the late
  // take only enters at the last gate.
  assign all_full = port_valid_next & ((window_valid[0] & window_valid[1]) | ((window_valid[0] | window_valid[1]) & window_write));

  always_ff @(posedge clk_core) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !all_full | (|window_take);
    end
  end

  // key and hash
  // The key follows the tunnel length when the L bit is set. Bucket from CRC
  // bits 7:0, global lane from the bits above.
  assign port_key = port_hdr[HDR_BITS-2] ? port_hdr[HDR_BITS-33 -: KEY_BITS] : port_hdr[HDR_BITS-17 -: KEY_BITS];
  assign port_hash = HASH_BITS'(key_crc(port_key));
  assign port_target = GLOBAL_LANES'(1) << port_hash[BUCKET_BITS +: GLOBAL_LANE_BITS];

  // window
  // With one slot valid it is always the head, so a new entry goes behind it.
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

  // The pair may pass each other only when their lanes differ. This is formed
  // from the slots rather than registered, to keep the hash path short.
  assign window_distinct = !(|(window_target[0] & window_target[1]));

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
      target <= port_target;
      bucket <= port_hash[BUCKET_BITS-1:0];
      key <= port_key;
      hdr <= port_hdr;
      meta <= port_meta;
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

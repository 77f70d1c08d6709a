// Transaction-level reference model of the session engine
package lns_ref_pkg;

  // sizes
  localparam int LANES = 2;
  localparam int SLICES = 4;
  localparam int GLOBAL_LANES = 8;
  localparam int BUCKETS = 256;
  localparam int WAYS = 4;
  localparam int POOL_SLOTS = 64;

  // actions and reasons
  localparam int ACT_DELIVER = 0;
  localparam int ACT_DROP = 1;
  localparam int ACT_CONTROL = 2;

  localparam int RSN_NONE = 0;
  localparam int RSN_NO_SESSION = 1;
  localparam int RSN_SEQUENCE = 2;
  localparam int RSN_NO_ROOM = 3;
  localparam int RSN_MALFORMED = 4;
  localparam int RSN_PEER = 5;
  localparam int RSN_STALE = 6;
  localparam int RSN_CONTROL_MESSAGE = 7;
  localparam int RSN_CONTROL_PROTOCOL = 8;
  localparam int RSN_NO_FIT = 9;

  // slice message kinds and answers
  localparam int MSG_RESULT = 0;
  localparam int MSG_HOLD = 1;
  localparam int MSG_ANSWER = 2;
  localparam int MSG_PURGE = 3;

  localparam int ANS_DELIVER = 0;
  localparam int ANS_DROP = 1;
  localparam int ANS_KEEP = 2;

  // register map
  localparam logic [23:0] A_ID = 24'h000000;
  localparam logic [23:0] A_CONFIG = 24'h000001;
  localparam logic [23:0] A_HOLD_LIMIT = 24'h000002;
  localparam logic [23:0] A_LOW_SLOTS = 24'h000003;
  localparam logic [23:0] A_TICK_CYCLES = 24'h000004;
  localparam logic [23:0] A_STATUS = 24'h000005;
  localparam logic [23:0] A_POOL_FREE = 24'h000008;
  localparam logic [23:0] A_SLICE = 24'h100000;
  localparam logic [15:0] S_STATUS = 16'h8000;
  localparam logic [15:0] S_HOLD_WINDOW = 16'h8001;

  localparam logic [31:0] ID_VALUE = 32'h4C4E5301;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_4042;

  localparam int TBL_KEY = 0;
  localparam int TBL_CONTEXT = 1;
  localparam int TBL_COUNTER = 2;

  // sequence check outcomes
  localparam int SEQ_DELIVER = 0;
  localparam int SEQ_HOLD = 1;
  localparam int SEQ_HOLD_FORCE = 2;
  localparam int SEQ_DROP = 3;

  localparam int RP_DELIVER = 0;
  localparam int RP_DROP = 1;
  localparam int RP_STALE = 2;
  localparam int RP_KEEP = 3;

  typedef struct {
    logic [3:0]  version;
    bit          t;
    bit          l;
    bit          s;
    bit          o;
    logic [15:0] length;
    logic [15:0] tunnel;
    logic [15:0] session;
    logic [15:0] ns;
    logic [15:0] nr;
    logic [15:0] offset_size;
    bit          address_control;
    bit          protocol_compressed;
    logic [15:0] protocol;
  } header_fields_t;

  typedef struct {
    logic [3:0]   version;
    bit           t;
    bit           l;
    bit           s;
    bit           o;
    logic [31:0]  key;
    logic [15:0]  ns;
    logic [15:0]  offset_size;
    logic [15:0]  protocol;
    bit           ppp_outside;
    int           inner_offset;
    logic [383:0] inner;
  } decoded_t;

  // Header and hash functions live in a class so that simulators compile them once
  class codec;
    // session hash
    static function logic [15:0] crc16_key(logic [31:0] key);
      logic [15:0] crc;
      crc = 16'hFFFF;
      for (int i = 3; i >= 0; i--) begin
        crc = crc ^ {key[8*i +: 8], 8'h00};
        for (int b = 0; b < 8; b++) begin
          if (crc[15]) begin
            crc = (crc << 1) ^ 16'h1021;
          end else begin
            crc = crc << 1;
          end
        end
      end
      return crc;
    endfunction

    static function int key_lane(logic [31:0] key);
      logic [15:0] crc;
      crc = crc16_key(key);
      return int'(crc[10:8]);
    endfunction

    static function int key_bucket(logic [31:0] key);
      logic [15:0] crc;
      crc = crc16_key(key);
      return int'(crc[7:0]);
    endfunction

    // header vector bytes
    static function logic [7:0] hdr_byte(logic [511:0] hdr, int i);
      if (i < 0 || i > 63) begin
        return 8'h00;
      end
      return hdr[511-8*i -: 8];
    endfunction

    static function logic [511:0] hdr_set(logic [511:0] hdr, int i, logic [7:0] value);
      logic [511:0] result;
      result = hdr;
      if (i >= 0 && i < 64) begin
        result[511-8*i -: 8] = value;
      end
      return result;
    endfunction

    static function logic [383:0] inner_from(logic [511:0] hdr, int offset);
      logic [383:0] inner;
      inner = '0;
      for (int i = 0; i < 48; i++) begin
        inner[383-8*i -: 8] = hdr_byte(hdr, offset + i);
      end
      return inner;
    endfunction

    // header fields for building a descriptor

    static function header_fields_t default_fields(logic [31:0] key);
      header_fields_t f;
      f.version = 4'd2;
      f.t = 0;
      f.l = 0;
      f.s = 0;
      f.o = 0;
      f.length = 16'd0;
      f.tunnel = key[31:16];
      f.session = key[15:0];
      f.ns = 16'd0;
      f.nr = 16'd0;
      f.offset_size = 16'd0;
      f.address_control = 1;
      f.protocol_compressed = 0;
      f.protocol = 16'h0021;
      return f;
    endfunction

    // Builds a header vector over a random background. The background stays in
    // the padding and behind the PPP header, so the shifter is checked on data.
    static function logic [511:0] build_header(header_fields_t f);
      logic [511:0] hdr;
      int position;
      for (int i = 0; i < 16; i++) begin
        hdr[32*i +: 32] = $urandom;
      end
      hdr = hdr_set(hdr, 0, {f.t, f.l, 2'b00, f.s, 1'b0, f.o, 1'b0});
      hdr = hdr_set(hdr, 1, {4'h0, f.version});
      position = 2;
      if (f.l) begin
        hdr = hdr_set(hdr, 2, f.length[15:8]);
        hdr = hdr_set(hdr, 3, f.length[7:0]);
        position = 4;
      end
      hdr = hdr_set(hdr, position, f.tunnel[15:8]);
      hdr = hdr_set(hdr, position + 1, f.tunnel[7:0]);
      hdr = hdr_set(hdr, position + 2, f.session[15:8]);
      hdr = hdr_set(hdr, position + 3, f.session[7:0]);
      position = position + 4;
      if (f.s) begin
        hdr = hdr_set(hdr, position, f.ns[15:8]);
        hdr = hdr_set(hdr, position + 1, f.ns[7:0]);
        hdr = hdr_set(hdr, position + 2, f.nr[15:8]);
        hdr = hdr_set(hdr, position + 3, f.nr[7:0]);
        position = position + 4;
      end
      if (f.o) begin
        hdr = hdr_set(hdr, position, f.offset_size[15:8]);
        hdr = hdr_set(hdr, position + 1, f.offset_size[7:0]);
        position = position + 2 + int'(f.offset_size);
      end
      if (f.t) begin
        return hdr;
      end
      if (f.address_control) begin
        hdr = hdr_set(hdr, position, 8'hFF);
        hdr = hdr_set(hdr, position + 1, 8'h03);
        position = position + 2;
      end else if (hdr_byte(hdr, position) == 8'hFF) begin
        // keep a compressed header from reading as FF 03 by chance
        hdr = hdr_set(hdr, position, 8'h00);
      end
      if (f.protocol_compressed && f.protocol[15:8] == 8'h00 && f.protocol[0]) begin
        hdr = hdr_set(hdr, position, f.protocol[7:0]);
      end else begin
        hdr = hdr_set(hdr, position, f.protocol[15:8]);
        hdr = hdr_set(hdr, position + 1, f.protocol[7:0]);
      end
      return hdr;
    endfunction

    static function logic [31:0] header_key(logic [511:0] hdr);
      int position;
      position = hdr_byte(hdr, 0) & 8'h40 ? 4 : 2;
      return {hdr_byte(hdr, position), hdr_byte(hdr, position + 1), hdr_byte(hdr, position + 2), hdr_byte(hdr, position + 3)};
    endfunction

    // addresses
    static function logic [23:0] table_address(int slice, int lane, int table_id, int bucket, int way, int word);
      logic [15:0] local_address;
      local_address = {1'b0, lane[0], table_id[1:0], bucket[7:0], way[1:0], word[1:0]};
      return A_SLICE + 24'(slice) * 24'h010000 + {8'd0, local_address};
    endfunction

    static function logic [23:0] slice_address(int slice, logic [15:0] local_address);
      return A_SLICE + 24'(slice) * 24'h010000 + {8'd0, local_address};
    endfunction

    // decode as the interface describes it

    static function decoded_t decode(logic [511:0] hdr);
      decoded_t d;
      logic [7:0] flags;
      int position;
      flags = hdr_byte(hdr, 0);
      d.t = flags[7];
      d.l = flags[6];
      d.s = flags[3];
      d.o = flags[1];
      d.version = hdr_byte(hdr, 1) & 8'h0F;
      position = d.l ? 4 : 2;
      d.key = {hdr_byte(hdr, position), hdr_byte(hdr, position + 1), hdr_byte(hdr, position + 2), hdr_byte(hdr, position + 3)};
      position = position + 4;
      d.ns = 16'd0;
      if (d.s) begin
        d.ns = {hdr_byte(hdr, position), hdr_byte(hdr, position + 1)};
        position = position + 4;
      end
      d.offset_size = 16'd0;
      if (d.o) begin
        d.offset_size = {hdr_byte(hdr, position), hdr_byte(hdr, position + 1)};
        position = position + 2 + int'(d.offset_size);
      end
      if (hdr_byte(hdr, position) == 8'hFF && hdr_byte(hdr, position + 1) == 8'h03) begin
        position = position + 2;
      end
      if (hdr_byte(hdr, position) & 8'h01) begin
        d.protocol = {8'h00, hdr_byte(hdr, position)};
        position = position + 1;
      end else begin
        d.protocol = {hdr_byte(hdr, position), hdr_byte(hdr, position + 1)};
        position = position + 2;
      end
      d.ppp_outside = position > 64;
      d.inner_offset = position;
      if (d.version != 4'd2 || d.t) begin
        d.inner = inner_from(hdr, 0);
      end else begin
        d.inner = inner_from(hdr, position);
      end
      return d;
    endfunction

  endclass

  function automatic logic [15:0] crc16_key(logic [31:0] key);
    return codec::crc16_key(key);
  endfunction

  function automatic int key_lane(logic [31:0] key);
    return codec::key_lane(key);
  endfunction

  function automatic int key_bucket(logic [31:0] key);
    return codec::key_bucket(key);
  endfunction

  function automatic logic [7:0] hdr_byte(logic [511:0] hdr, int i);
    return codec::hdr_byte(hdr, i);
  endfunction

  function automatic logic [511:0] hdr_set(logic [511:0] hdr, int i, logic [7:0] value);
    return codec::hdr_set(hdr, i, value);
  endfunction

  function automatic logic [383:0] inner_from(logic [511:0] hdr, int offset);
    return codec::inner_from(hdr, offset);
  endfunction

  function automatic header_fields_t default_fields(logic [31:0] key);
    return codec::default_fields(key);
  endfunction

  function automatic logic [511:0] build_header(header_fields_t f);
    return codec::build_header(f);
  endfunction

  function automatic logic [31:0] header_key(logic [511:0] hdr);
    return codec::header_key(hdr);
  endfunction

  function automatic decoded_t decode(logic [511:0] hdr);
    return codec::decode(hdr);
  endfunction

  // verdict
  function automatic logic [63:0] make_verdict(int action, int reason, bit replayed, bit forced, bit ipv6,
                                               logic [63:0] meta, logic [15:0] subscriber);
    logic [63:0] v;
    v = '0;
    v[1:0] = action[1:0];
    v[5:2] = reason[3:0];
    v[6] = replayed;
    v[7] = forced;
    v[8] = ipv6;
    v[13:12] = meta[41:40];
    v[37:14] = meta[39:16];
    v[53:38] = subscriber;
    return v;
  endfunction

  // Bits that the interface leaves open: the IPv6 flag and subscriber of a
  // packet that is never looked up, and the IPv6 flag when the PPP header
  // lies partly beyond the header vector.
  function automatic logic [63:0] verdict_mask(decoded_t d);
    logic [63:0] mask;
    mask = '1;
    if (d.version != 4'd2 || d.t) begin
      mask[8] = 1'b0;
      mask[53:38] = '0;
    end
    if (d.ppp_outside) begin
      mask[8] = 1'b0;
    end
    return mask;
  endfunction

  // Verdict of a packet that passes the sequence check (action and reason only)
  function automatic void deliver_action(decoded_t d, output int action, output int reason);
    if (d.inner_offset > 16) begin
      action = ACT_CONTROL;
      reason = RSN_NO_FIT;
    end else if (d.protocol != 16'h0021 && d.protocol != 16'h0057) begin
      action = ACT_CONTROL;
      reason = RSN_CONTROL_PROTOCOL;
    end else begin
      action = ACT_DELIVER;
      reason = RSN_NONE;
    end
  endfunction

  function automatic string verdict_text(logic [63:0] v);
    return $sformatf("act=%0d rsn=%0d rep=%0d frc=%0d v6=%0d port=%0d handle=%06h sub=%04h hi=%03h mid=%0h",
                     v[1:0], v[5:2], v[6], v[7], v[8], v[13:12], v[37:14], v[53:38], v[63:54], v[11:9]);
  endfunction

  // sequencing rules
  function automatic int seq_decide(logic [15:0] ns, logic [15:0] expected, logic [7:0] window, int held);
    logic [15:0] d;
    d = ns - expected;
    if (d == 16'd0) begin
      return SEQ_DELIVER;
    end
    if (d <= {8'd0, window}) begin
      return SEQ_HOLD;
    end
    if (d < 16'h8000) begin
      return held > 0 ? SEQ_HOLD_FORCE : SEQ_DELIVER;
    end
    return SEQ_DROP;
  endfunction

  function automatic int replay_decide(logic [15:0] ns, logic [15:0] expected, bit forced, bit stale);
    logic [15:0] d;
    d = ns - expected;
    if (stale) begin
      return RP_STALE;
    end
    if (d == 16'd0) begin
      return RP_DELIVER;
    end
    if (d >= 16'h8000) begin
      return RP_DROP;
    end
    return forced ? RP_DELIVER : RP_KEEP;
  endfunction

  // serial order: a before b
  function automatic bit serial_before(logic [15:0] a, logic [15:0] b);
    logic [15:0] d;
    d = b - a;
    return d != 16'd0 && d < 16'h8000;
  endfunction

  // context fields
  function automatic logic [63:0] make_context(logic [15:0] expected, bit sequenced, logic [5:0] generation,
                                               bit check_peer, logic [15:0] subscriber, logic [15:0] peer);
    logic [63:0] c;
    c = '0;
    c[15:0] = expected;
    c[23] = sequenced;
    c[29:24] = generation;
    c[30] = check_peer;
    c[47:32] = subscriber;
    c[63:48] = peer;
    return c;
  endfunction

  // counter fields
  function automatic logic [127:0] count_packet(logic [127:0] c, logic [15:0] length);
    logic [127:0] n;
    n = c;
    n[47:0] = c[47:0] + {32'd0, length};
    n[79:48] = c[79:48] + 32'd1;
    return n;
  endfunction

  function automatic logic [127:0] count_sequence_drop(logic [127:0] c);
    logic [127:0] n;
    n = c;
    n[103:80] = c[103:80] + 24'd1;
    return n;
  endfunction

  function automatic logic [127:0] count_held(logic [127:0] c);
    logic [127:0] n;
    n = c;
    n[127:104] = c[127:104] + 24'd1;
    return n;
  endfunction

  function automatic logic [23:0] table_address(int slice, int lane, int table_id, int bucket, int way, int word);
    return codec::table_address(slice, lane, table_id, bucket, way, word);
  endfunction

  function automatic logic [23:0] slice_address(int slice, logic [15:0] local_address);
    return codec::slice_address(slice, local_address);
  endfunction

  // Tables of one lane as software and the lane see them
  class lane_tables;
    logic [31:0]  keys [BUCKETS][WAYS];
    logic [63:0]  contexts [BUCKETS][WAYS];
    logic [127:0] counters [BUCKETS][WAYS];
    logic [127:0] snapshot;

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < BUCKETS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          keys[b][w] = '0;
          contexts[b][w] = '0;
          counters[b][w] = '0;
        end
      end
      snapshot = '0;
    endfunction

    function int lookup(int bucket, logic [31:0] key);
      if (key == 32'd0) begin
        return -1;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (keys[bucket][w] == key) begin
          return w;
        end
      end
      return -1;
    endfunction

    // register access on a local table address (bits 13:0 without the lane)
    function logic [31:0] access(bit write, int table_id, int bucket, int way, int word, logic [31:0] data);
      logic [31:0] value;
      value = '0;
      case (table_id)
        TBL_KEY: begin
          if (word == 0) begin
            if (write) begin
              keys[bucket][way] = data;
            end
            value = keys[bucket][way];
          end
        end
        TBL_CONTEXT: begin
          if (word < 2) begin
            if (write) begin
              contexts[bucket][way][32*word +: 32] = data;
              // bit 31 is a zero field
              contexts[bucket][way][31] = 1'b0;
            end
            value = contexts[bucket][way][32*word +: 32];
          end
        end
        TBL_COUNTER: begin
          if (write) begin
            counters[bucket][way][32*word +: 32] = data;
            value = data;
          end else begin
            if (word == 0) begin
              snapshot = counters[bucket][way];
            end
            value = snapshot[32*word +: 32];
          end
        end
        default: value = '0;
      endcase
      return value;
    endfunction
  endclass

  // One message that a lane sends for one descriptor
  typedef struct {
    int           kind;
    logic [383:0] hdr;
    logic [63:0]  verdict;
    logic [63:0]  mask;
    int           bucket;
    int           way;
    logic [15:0]  ns;
    logic [5:0]   generation;
    logic [15:0]  length;
    int           slot;
    int           answer;
    int           reason;
    bit           query;
    bit           query_optional;
    logic [15:0]  query_ns;
    bit           force_lowest;
    bit           no_room_allowed;
  } lane_message_t;

  // Exact model of one lane, for a bench that sees the lane's own order
  class lane_model;
    lane_tables tables;
    logic [7:0] window;

    function new();
      tables = new();
      window = 8'd32;
    endfunction

    function void reset();
      tables.clear();
      window = 8'd32;
    endfunction

    function lane_message_t packet(logic [511:0] hdr, logic [63:0] meta, int bucket, bit room);
      lane_message_t m;
      decoded_t d;
      logic [63:0] context_value;
      int way;
      int action;
      int reason;
      int held;
      int outcome;
      bit ipv6;
      d = decode(hdr);
      ipv6 = d.protocol == 16'h0057;
      m = '{default: 0};
      m.kind = MSG_RESULT;
      m.hdr = d.inner;
      m.mask = verdict_mask(d);
      m.bucket = bucket;
      m.way = 0;
      m.length = meta[15:0];
      if (d.version != 4'd2) begin
        m.verdict = make_verdict(ACT_DROP, RSN_MALFORMED, 0, 0, ipv6, meta, 16'd0);
        return m;
      end
      if (d.t) begin
        m.verdict = make_verdict(ACT_CONTROL, RSN_CONTROL_MESSAGE, 0, 0, ipv6, meta, 16'd0);
        return m;
      end
      way = tables.lookup(bucket, d.key);
      if (way < 0) begin
        m.verdict = make_verdict(ACT_DROP, RSN_NO_SESSION, 0, 0, ipv6, meta, 16'd0);
        return m;
      end
      context_value = tables.contexts[bucket][way];
      m.way = way;
      m.generation = context_value[29:24];
      if (context_value[30] && context_value[63:48] != meta[63:48]) begin
        m.verdict = make_verdict(ACT_DROP, RSN_PEER, 0, 0, ipv6, meta, context_value[47:32]);
        return m;
      end
      deliver_action(d, action, reason);
      m.verdict = make_verdict(action, reason, 0, 0, ipv6, meta, context_value[47:32]);
      if (!(d.s && context_value[23])) begin
        tables.counters[bucket][way] = count_packet(tables.counters[bucket][way], meta[15:0]);
        return m;
      end
      held = int'(context_value[22:16]);
      outcome = seq_decide(d.ns, context_value[15:0], window, held);
      m.ns = d.ns;
      case (outcome)
        SEQ_DELIVER: begin
          context_value[15:0] = d.ns + 16'd1;
          tables.contexts[bucket][way] = context_value;
          tables.counters[bucket][way] = count_packet(tables.counters[bucket][way], meta[15:0]);
          if (held > 0) begin
            m.query = 1;
            m.query_ns = context_value[15:0];
          end
        end
        SEQ_HOLD, SEQ_HOLD_FORCE: begin
          if (room) begin
            m.kind = MSG_HOLD;
            m.force_lowest = outcome == SEQ_HOLD_FORCE;
            context_value[22:16] = context_value[22:16] + 7'd1;
            tables.contexts[bucket][way] = context_value;
            tables.counters[bucket][way] = count_held(tables.counters[bucket][way]);
          end else begin
            m.verdict = make_verdict(ACT_DROP, RSN_NO_ROOM, 0, 0, ipv6, meta, context_value[47:32]);
          end
          m.no_room_allowed = 1;
        end
        default: begin
          m.verdict = make_verdict(ACT_DROP, RSN_SEQUENCE, 0, 0, ipv6, meta, context_value[47:32]);
          tables.counters[bucket][way] = count_sequence_drop(tables.counters[bucket][way]);
        end
      endcase
      return m;
    endfunction

    function lane_message_t replay(int bucket, logic [63:0] meta);
      lane_message_t m;
      logic [63:0] context_value;
      int way;
      int outcome;
      int held;
      bit stale;
      m = '{default: 0};
      m.kind = MSG_ANSWER;
      m.bucket = bucket;
      m.slot = int'(meta[5:0]);
      m.ns = meta[23:8];
      m.generation = meta[29:24];
      way = int'(meta[33:32]);
      m.way = way;
      m.length = meta[63:48];
      context_value = tables.contexts[bucket][way];
      stale = tables.keys[bucket][way] == 32'd0 || context_value[29:24] != meta[29:24] || meta[31];
      outcome = replay_decide(meta[23:8], context_value[15:0], meta[30], stale);
      held = int'(context_value[22:16]);
      case (outcome)
        RP_STALE: begin
          m.answer = ANS_DROP;
          m.reason = RSN_STALE;
        end
        RP_DELIVER: begin
          m.answer = ANS_DELIVER;
          context_value[15:0] = meta[23:8] + 16'd1;
          context_value[22:16] = context_value[22:16] - 7'd1;
          tables.contexts[bucket][way] = context_value;
          tables.counters[bucket][way] = count_packet(tables.counters[bucket][way], meta[63:48]);
          if (held > 1) begin
            m.query = 1;
            m.query_ns = context_value[15:0];
          end
        end
        RP_DROP: begin
          m.answer = ANS_DROP;
          m.reason = RSN_SEQUENCE;
          context_value[22:16] = context_value[22:16] - 7'd1;
          tables.contexts[bucket][way] = context_value;
          tables.counters[bucket][way] = count_sequence_drop(tables.counters[bucket][way]);
          m.query_optional = 1;
          m.query_ns = context_value[15:0];
        end
        default: begin
          m.answer = ANS_KEEP;
        end
      endcase
      return m;
    endfunction
  endclass

  // one descriptor as the lane will see it
  typedef struct {
    bit           replay;
    int           lane;
    int           bucket;
    logic [31:0]  key;
    logic [511:0] hdr;
    logic [63:0]  meta;
    longint       sent;
  } slice_descriptor_t;

  // pool slot kept by the bench
  typedef struct {
    bit           valid;
    bit           in_flight;
    bit           purged;
    int           lane;
    int           bucket;
    int           way;
    logic [15:0]  ns;
    logic [5:0]   generation;
    logic [15:0]  length;
  } pool_slot_t;

  // The reorder pool's part for a bench of one slice: slots, queries, forced
  // and purged replays, and the fence around a key write
  class slice_pool;
    pool_slot_t        slots [POOL_SLOTS];
    slice_descriptor_t replays [LANES][$];
    bit                fenced;
    int                fence_lane;
    int                fence_bucket;
    int                fence_way;

    function int first_held();
      foreach (slots[i]) begin
        if (slots[i].valid && !slots[i].in_flight && !slots[i].purged) begin
          return i;
        end
      end
      return -1;
    endfunction

    function void clear();
      foreach (slots[i]) begin
        slots[i].valid = 0;
        slots[i].in_flight = 0;
        slots[i].purged = 0;
      end
      for (int l = 0; l < LANES; l++) begin
        replays[l].delete();
      end
      fenced = 0;
    endfunction

    function bit in_way(int slot, int lane, int bucket, int way);
      return slots[slot].lane == lane && slots[slot].bucket == bucket && slots[slot].way == way;
    endfunction

    // no replay of the fenced way is launched until its purge
    function bit launchable(int slot);
      return !(fenced && in_way(slot, fence_lane, fence_bucket, fence_way));
    endfunction

    function void fence(int lane, int bucket, int way);
      fenced = 1;
      fence_lane = lane;
      fence_bucket = bucket;
      fence_way = way;
    endfunction

    function int way_in_flight(int lane, int bucket, int way);
      int count;
      count = 0;
      foreach (slots[i]) begin
        if (slots[i].valid && slots[i].in_flight && in_way(i, lane, bucket, way)) begin
          count++;
        end
      end
      return count;
    endfunction

    // Every entry of the way, whatever its generation, goes back at once as a
    // purged replay. Its forced flag is random, because the lane drops a
    // purged replay either way.
    function int purge(int lane, int bucket, int way);
      int count;
      count = 0;
      foreach (slots[i]) begin
        if (slots[i].valid && in_way(i, lane, bucket, way)) begin
          slots[i].purged = 1;
          if (!slots[i].in_flight) begin
            send_replay(i, 1'($urandom));
          end
          count++;
        end
      end
      fenced = 0;
      return count;
    endfunction

    function int held_slots();
      int count;
      count = 0;
      foreach (slots[i]) begin
        if (slots[i].valid) begin
          count++;
        end
      end
      return count;
    endfunction

    function int free_slot();
      foreach (slots[i]) begin
        if (!slots[i].valid) begin
          return i;
        end
      end
      return -1;
    endfunction

    function logic [63:0] replay_meta(int slot, bit forced);
      logic [63:0] meta;
      meta = '0;
      meta[5:0] = 6'(slot);
      meta[23:8] = slots[slot].ns;
      meta[29:24] = slots[slot].generation;
      meta[30] = forced;
      meta[31] = slots[slot].purged;
      meta[33:32] = 2'(slots[slot].way);
      meta[63:48] = slots[slot].length;
      return meta;
    endfunction

    function void send_replay(int slot, bit forced);
      slice_descriptor_t d;
      d.replay = 1;
      d.lane = slots[slot].lane;
      d.bucket = slots[slot].bucket;
      d.key = '0;
      d.hdr = '0;
      d.meta = replay_meta(slot, forced);
      slots[slot].in_flight = 1;
      replays[d.lane].push_back(d);
    endfunction

    // a query marks its slot and then looks for the next Ns while it finds one
    function void query(int lane, int bucket, int way, logic [5:0] generation, logic [15:0] ns);
      bit found;
      found = 1;
      while (found) begin
        found = 0;
        foreach (slots[i]) begin
          if (slots[i].valid && !slots[i].in_flight && !slots[i].purged && slots[i].lane == lane &&
              slots[i].bucket == bucket && slots[i].way == way && slots[i].generation == generation &&
              slots[i].ns == ns && launchable(i)) begin
            send_replay(i, 0);
            found = 1;
            ns = ns + 16'd1;
            break;
          end
        end
      end
    endfunction

    // the session's held slot with the lowest Ns in serial order
    function int lowest_slot(int lane, int bucket, int way, logic [5:0] generation);
      int best;
      best = -1;
      foreach (slots[i]) begin
        if (slots[i].valid && !slots[i].in_flight && !slots[i].purged && slots[i].lane == lane &&
            slots[i].bucket == bucket && slots[i].way == way && slots[i].generation == generation) begin
          if (best < 0 || serial_before(slots[i].ns, slots[best].ns)) begin
            best = i;
          end
        end
      end
      return best;
    endfunction

    // force the lowest held packet of the session of a random held slot
    function bit force_some();
      int start;
      int slot;
      start = $urandom_range(POOL_SLOTS - 1);
      for (int k = 0; k < POOL_SLOTS; k++) begin
        slot = (start + k) % POOL_SLOTS;
        if (slots[slot].valid && !slots[slot].in_flight && !slots[slot].purged && launchable(slot)) begin
          slot = lowest_slot(slots[slot].lane, slots[slot].bucket, slots[slot].way, slots[slot].generation);
          send_replay(slot, 1);
          return 1;
        end
      end
      return 0;
    endfunction

  endclass

  // Engine scoreboard
  //
  // A session's packets come from one ingress channel, so its lane decides
  // them in arrival order, and results of one lane leave in decision order.
  // Holds are not seen at egress: a packet without a result is resolved as
  // held once a later packet of its session, or its own replay, comes out.

  localparam int PKT_FLIGHT = 0;
  localparam int PKT_HELD = 1;
  localparam int PKT_DONE = 2;
  localparam int PKT_DISCARDED = 3;

  class session_c;
    logic [31:0] key;
    int          lane;
    int          bucket;
    int          way;
    bit          sequenced_session;
    bit          dead;
    bit          stale_open;
    // context versions seen by packets, oldest first
    logic [63:0] versions [$];
    bit          installed [$];
    int          floor;
    // sequencing state of the model
    logic [15:0] expected;
    int          held;
    bit          delivered_any;
    logic [15:0] last_delivered;
    logic [15:0] e_window [$];
    int          pending [$];
    int          results;
    int          committed;
    // bench side
    int          channel;
    logic [15:0] next_ns;
    logic [15:0] subscriber;
    logic [15:0] peer;
    logic [5:0]  generation;
    bit          tracing;
    string       trace [$];
    logic [15:0] counted [$];
    logic [15:0] planned [$];
    logic [15:0] egress_order [$];

    function new(logic [31:0] key_value, int way_value);
      key = key_value;
      lane = key_lane(key_value);
      bucket = key_bucket(key_value);
      way = way_value;
      floor = 0;
      held = 0;
      delivered_any = 0;
      dead = 0;
      stale_open = 0;
      results = 0;
      committed = 0;
      channel = 0;
      tracing = 0;
    endfunction

    function logic [63:0] context_now();
      return versions[versions.size() - 1];
    endfunction

    function bit installed_now();
      return installed[installed.size() - 1];
    endfunction
  endclass

  class packet_c;
    int           id;
    int           channel;
    int           lane;
    int           bucket;
    logic [511:0] hdr;
    logic [63:0]  meta;
    decoded_t     dec;
    session_c     session;
    int           min_version;
    int           state;
    longint       accept_cycle;
    int           order;
    logic [63:0]  verdict;
    bit           hold_cleared;
  endclass

  // Descriptors for the benches
  class traffic;
    static int next_handle = 1;

    static function packet_c new_packet(logic [511:0] hdr, logic [15:0] length, logic [15:0] peer, int channel);
      packet_c p;
      logic [31:0] key;
      p = new();
      p.id = next_handle;
      next_handle = (next_handle + 1) % (1 << 24);
      p.hdr = hdr;
      p.dec = decode(hdr);
      key = header_key(hdr);
      p.lane = key_lane(key);
      p.bucket = key_bucket(key);
      p.channel = channel;
      p.meta = {peer, 6'($urandom), 2'($urandom), 24'(p.id), length};
      p.state = PKT_FLIGHT;
      p.session = null;
      p.hold_cleared = 0;
      return p;
    endfunction

    static function logic [15:0] random_length();
      return 16'(64 + $urandom_range(1400));
    endfunction

    static function header_fields_t data_fields(logic [31:0] key, logic [15:0] ns, bit sequence_bit);
      header_fields_t f;
      f = default_fields(key);
      f.s = sequence_bit;
      f.ns = ns;
      f.nr = 16'($urandom);
      f.l = $urandom_range(3) == 0;
      f.length = 16'($urandom);
      f.address_control = $urandom_range(1);
      f.protocol_compressed = $urandom_range(1);
      f.protocol = $urandom_range(3) == 0 ? 16'h0057 : 16'h0021;
      if (f.l && f.s && f.address_control) begin
        f.protocol_compressed = 1;
      end
      return f;
    endfunction

    static function packet_c session_packet(session_c s, logic [15:0] ns, int channel);
      return new_packet(build_header(data_fields(s.key, ns, 1)), random_length(), s.peer, channel);
    endfunction
  endclass

  class engine_scoreboard;
    packet_c     packets [int];
    session_c    sessions [$];
    session_c    by_key [logic [31:0]];
    logic [127:0] counters [GLOBAL_LANES][BUCKETS][WAYS];
    bit          counter_used [GLOBAL_LANES][BUCKETS][WAYS];
    logic [7:0]  window [SLICES];
    int          order_next [4][GLOBAL_LANES];
    int          order_seen [4][GLOBAL_LANES];
    int          errors;
    int          accepted;
    int          resulted;
    int          discarded;
    int          forced_total;
    int          replayed_total;
    int          no_room_total;
    int          outstanding;
    bit          verbose;

    function new();
      errors = 0;
      accepted = 0;
      resulted = 0;
      discarded = 0;
      forced_total = 0;
      replayed_total = 0;
      no_room_total = 0;
      outstanding = 0;
      clear_tables();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 40) begin
        $display("CHECK FAILED: %s", text);
      end
    endfunction

    function void clear_tables();
      for (int g = 0; g < GLOBAL_LANES; g++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          for (int w = 0; w < WAYS; w++) begin
            counters[g][b][w] = '0;
            counter_used[g][b][w] = 0;
          end
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        window[s] = 8'd32;
      end
      for (int c = 0; c < 4; c++) begin
        for (int g = 0; g < GLOBAL_LANES; g++) begin
          order_next[c][g] = 0;
          order_seen[c][g] = -1;
        end
      end
    endfunction

    // session table updates, applied when software issues the write
    function session_c add_session(logic [31:0] key, int way);
      session_c s;
      if (by_key.exists(key)) begin
        by_key[key].dead = 1;
      end
      s = new(key, way);
      s.versions.push_back(64'd0);
      s.installed.push_back(0);
      sessions.push_back(s);
      by_key[key] = s;
      counter_used[s.lane][s.bucket][way] = 1;
      return s;
    endfunction

    function void set_context(session_c s, logic [63:0] context_value);
      s.versions.push_back(context_value);
      s.installed.push_back(s.installed_now());
      s.sequenced_session = context_value[23];
      s.expected = context_value[15:0];
      s.e_window.delete();
      s.e_window.push_back(context_value[15:0]);
    endfunction

    // Software zeroes a way's counters. A replay of a removed session that
    // leaves after this was held before the removal, and the lane counted
    // that hold in the words now cleared, so its result adds nothing.
    function void clear_counters(int lane, int bucket, int way);
      counters[lane][bucket][way] = '0;
      foreach (packets[id]) begin
        if ((packets[id].state == PKT_FLIGHT || packets[id].state == PKT_HELD) && packets[id].session != null) begin
          if (packets[id].session.dead && packets[id].session.lane == lane && packets[id].session.bucket == bucket &&
              packets[id].session.way == way) begin
            packets[id].hold_cleared = 1;
          end
        end
      end
    endfunction

    function void set_installed(session_c s, bit value);
      s.versions.push_back(s.context_now());
      s.installed.push_back(value);
    endfunction

    function int newest_version(session_c s);
      return s.versions.size() - 1;
    endfunction

    // the last write is acknowledged: packets accepted from now on see it
    function void commit(session_c s);
      s.committed = newest_version(s);
    endfunction

    // ingress transfer
    function void accept(packet_c p, longint cycle);
      logic [31:0] key;
      key = header_key(p.hdr);
      p.session = null;
      if (by_key.exists(key)) begin
        if (!by_key[key].dead) begin
          p.session = by_key[key];
        end
      end
      p.accept_cycle = cycle;
      p.state = PKT_FLIGHT;
      p.order = order_next[p.channel][p.lane];
      order_next[p.channel][p.lane]++;
      if (p.session != null) begin
        p.min_version = p.session.committed;
        if (p.session.sequenced_session) begin
          p.session.pending.push_back(p.id);
        end
      end
      packets[p.id] = p;
      accepted++;
      outstanding++;
    endfunction

    // a core reset discards everything in flight and in the pool
    function void core_reset();
      foreach (packets[id]) begin
        if (packets[id].state == PKT_FLIGHT || packets[id].state == PKT_HELD) begin
          packets[id].state = PKT_DISCARDED;
          discarded++;
          outstanding--;
        end
      end
      foreach (sessions[i]) begin
        sessions[i].dead = 1;
        sessions[i].pending.delete();
        sessions[i].held = 0;
      end
      by_key.delete();
      clear_tables();
    endfunction

    function void count_result(packet_c p, int slot_lane, int bucket, int way, logic [63:0] v, bit hit);
      int action;
      int reason;
      action = int'(v[1:0]);
      reason = int'(v[5:2]);
      if (!hit) begin
        return;
      end
      if (action == ACT_DELIVER || (action == ACT_CONTROL && (reason == RSN_CONTROL_PROTOCOL || reason == RSN_NO_FIT))) begin
        counters[slot_lane][bucket][way] = count_packet(counters[slot_lane][bucket][way], p.meta[15:0]);
        if (p.session != null) begin
          p.session.counted.push_back(p.meta[15:0]);
        end
      end
      if (reason == RSN_SEQUENCE) begin
        counters[slot_lane][bucket][way] = count_sequence_drop(counters[slot_lane][bucket][way]);
      end
      if (v[6]) begin
        counters[slot_lane][bucket][way] = count_held(counters[slot_lane][bucket][way]);
      end
    endfunction

    // expected verdict of a direct decision under one context version
    function logic [63:0] direct_verdict(packet_c p, bit installed, logic [63:0] context_value, output bit hit,
                                         output bit passes);
      int action;
      int reason;
      bit ipv6;
      ipv6 = p.dec.protocol == 16'h0057;
      hit = 0;
      passes = 0;
      if (p.dec.version != 4'd2) begin
        return make_verdict(ACT_DROP, RSN_MALFORMED, 0, 0, ipv6, p.meta, 16'd0);
      end
      if (p.dec.t) begin
        return make_verdict(ACT_CONTROL, RSN_CONTROL_MESSAGE, 0, 0, ipv6, p.meta, 16'd0);
      end
      if (!installed) begin
        return make_verdict(ACT_DROP, RSN_NO_SESSION, 0, 0, ipv6, p.meta, 16'd0);
      end
      hit = 1;
      if (context_value[30] && context_value[63:48] != p.meta[63:48]) begin
        return make_verdict(ACT_DROP, RSN_PEER, 0, 0, ipv6, p.meta, context_value[47:32]);
      end
      passes = 1;
      deliver_action(p.dec, action, reason);
      return make_verdict(action, reason, 0, 0, ipv6, p.meta, context_value[47:32]);
    endfunction

    function bit same(logic [63:0] seen, logic [63:0] expected, logic [63:0] mask);
      return ((seen ^ expected) & mask) == 64'd0;
    endfunction

    // one egress transfer
    function void result(int channel, logic [383:0] hdr, logic [63:0] v, longint cycle, bit allow_discarded);
      packet_c p;
      int id;
      id = int'(v[37:14]);
      if (!packets.exists(id)) begin
        error($sformatf("egress %0d: result for a handle never accepted: %s", channel, verdict_text(v)));
        return;
      end
      p = packets[id];
      p.verdict = v;
      if (p.state == PKT_DISCARDED) begin
        if (!allow_discarded) begin
          error($sformatf("egress %0d: result for discarded handle %0h", channel, id));
        end
        return;
      end
      if (p.state == PKT_DONE) begin
        error($sformatf("egress %0d: second result for handle %0h: %s", channel, id, verdict_text(v)));
        return;
      end
      if (channel != p.lane / 2) begin
        error($sformatf("handle %0h of lane %0d left on egress %0d", id, p.lane, channel));
      end
      if (v[63:54] != 0 || v[11:9] != 0) begin
        error($sformatf("handle %0h: nonzero spare verdict bits: %s", id, verdict_text(v)));
      end
      if (hdr != p.dec.inner) begin
        error($sformatf("handle %0h: inner header differs (offset %0d)\n  seen %h\n  want %h", id,
                        p.dec.inner_offset, hdr, p.dec.inner));
      end
      resulted++;
      outstanding--;
      if (v[6]) begin
        replayed_total++;
      end
      if (v[7]) begin
        forced_total++;
      end
      if (v[5:2] == RSN_NO_ROOM) begin
        no_room_total++;
        if (possibly_held(p.lane / 2) < POOL_SLOTS - LANES) begin
          error($sformatf("handle %0h (lane %0d): dropped for no room while at most %0d packets of slice %0d can be in the pool",
                          id, p.lane, possibly_held(p.lane / 2), p.lane / 2));
        end
      end
      if (!v[6]) begin
        if (p.order <= order_seen[p.channel][p.lane]) begin
          error($sformatf("handle %0h: lane %0d result out of arrival order on channel %0d", id, p.lane, p.channel));
        end
        order_seen[p.channel][p.lane] = p.order;
      end
      if (p.session != null && p.session.sequenced_session && !p.session.dead) begin
        sequenced_result(p, v);
      end else if (p.session != null && p.session.sequenced_session && p.session.dead && v[6]) begin
        stale_result(p, v);
      end else begin
        direct_result(p, v);
      end
      p.state = PKT_DONE;
      if (p.session != null && p.session.tracing) begin
        if (verbose) begin
          $display("trace: cycle %0d key %08h %s (accepted %0d)", cycle, p.session.key, trace_token(p, v), p.accept_cycle);
        end
        p.session.trace.push_back(trace_token(p, v));
      end
    endfunction

    function string trace_token(packet_c p, logic [63:0] v);
      string text;
      text = $sformatf("%0d", p.dec.ns);
      if (v[6]) begin
        text = {text, "R"};
      end
      if (v[7]) begin
        text = {text, "F"};
      end
      if (v[1:0] == ACT_DROP) begin
        text = {text, $sformatf(":D%0d", v[5:2])};
      end
      return text;
    endfunction

    // a session without sequencing state: any context version from the floor on
    function void direct_result(packet_c p, logic [63:0] v);
      logic [63:0] expected;
      logic [63:0] mask;
      bit hit;
      bit passes;
      int first;
      mask = verdict_mask(p.dec);
      if (v[6] || v[7]) begin
        error($sformatf("handle %0h: replayed or forced without a sequenced session: %s", p.id, verdict_text(v)));
      end
      if (p.session == null) begin
        expected = direct_verdict(p, 0, 64'd0, hit, passes);
        if (!same(v, expected, mask)) begin
          error($sformatf("handle %0h (lane %0d):\n  seen %s\n  want %s", p.id, p.lane, verdict_text(v), verdict_text(expected)));
        end
        return;
      end
      first = p.min_version > p.session.floor ? p.min_version : p.session.floor;
      for (int i = first; i < p.session.versions.size(); i++) begin
        expected = direct_verdict(p, p.session.installed[i], p.session.versions[i], hit, passes);
        if (same(v, expected, mask)) begin
          p.session.floor = i;
          count_result(p, p.lane, p.session.bucket, p.session.way, v, hit);
          p.session.results++;
          return;
        end
      end
      error($sformatf("handle %0h (lane %0d, key %08h):\n  seen %s\n  want %s", p.id, p.lane, p.session.key,
                      verdict_text(v), verdict_text(expected)));
    endfunction

    // a held packet of a removed or reinstalled session
    function void stale_result(packet_c p, logic [63:0] v);
      if (p.state != PKT_HELD && p.state != PKT_FLIGHT) begin
        error($sformatf("handle %0h: replay of a packet not held", p.id));
      end
      if (v[1:0] != ACT_DROP || v[5:2] != RSN_STALE) begin
        if (!p.session.stale_open) begin
          error($sformatf("handle %0h: held packet of a removed session: %s", p.id, verdict_text(v)));
        end
      end
      if (!p.hold_cleared) begin
        counters[p.lane][p.session.bucket][p.session.way] = count_held(counters[p.lane][p.session.bucket][p.session.way]);
      end
      if (v[5:2] != RSN_STALE) begin
        count_result(p, p.lane, p.session.bucket, p.session.way, {v[63:7], 1'b0, v[5:0]}, 1);
      end
    endfunction

    function bit hold_possible(session_c s, packet_c q);
      int outcome;
      logic [63:0] context_value;
      context_value = s.context_now();
      if (!q.dec.s || q.dec.version != 4'd2 || q.dec.t) begin
        return 0;
      end
      if (context_value[30] && context_value[63:48] != q.meta[63:48]) begin
        return 0;
      end
      foreach (s.e_window[i]) begin
        outcome = seq_decide(q.dec.ns, s.e_window[i], window[s.lane / 2], s.held + s.e_window.size() - 1);
        if (outcome == SEQ_HOLD || outcome == SEQ_HOLD_FORCE) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // packets ahead of index in the pending list were held
    function void resolve_holds(session_c s, int count);
      packet_c q;
      for (int i = 0; i < count; i++) begin
        q = packets[s.pending[0]];
        void'(s.pending.pop_front());
        if (!hold_possible(s, q)) begin
          error($sformatf("handle %0h (key %08h Ns %04h): no result in its place, and E in {%s} gives no hold",
                          q.id, s.key, q.dec.ns, window_text(s)));
        end
        q.state = PKT_HELD;
        s.held++;
      end
    endfunction

    function string window_text(session_c s);
      string text;
      text = "";
      foreach (s.e_window[i]) begin
        text = {text, $sformatf(" %04h", s.e_window[i])};
      end
      return text;
    endfunction

    function int pending_index(session_c s, int id);
      foreach (s.pending[i]) begin
        if (s.pending[i] == id) begin
          return i;
        end
      end
      return -1;
    endfunction

    function void delivered_ns(session_c s, logic [15:0] ns, int id);
      logic [15:0] d;
      if (s.delivered_any) begin
        d = ns - s.last_delivered;
        if (d == 16'd0 || d > 16'h8000) begin
          error($sformatf("handle %0h (key %08h): delivered Ns %04h after %04h", id, s.key, ns, s.last_delivered));
        end
      end
      s.delivered_any = 1;
      s.last_delivered = ns;
      s.expected = ns + 16'd1;
      s.e_window.push_back(s.expected);
    endfunction

    function void sequenced_result(packet_c p, logic [63:0] v);
      session_c s;
      logic [63:0] context_value;
      logic [63:0] expected;
      logic [63:0] mask;
      int index;
      int outcome;
      bit hit;
      bit passes;
      s = p.session;
      context_value = s.context_now();
      mask = verdict_mask(p.dec);
      s.results++;
      index = pending_index(s, p.id);
      if (!v[6]) begin
        if (index < 0) begin
          error($sformatf("handle %0h (key %08h): direct result of a packet already taken as held", p.id, s.key));
          return;
        end
        resolve_holds(s, index);
        void'(s.pending.pop_front());
        expected = direct_verdict(p, s.installed_now(), context_value, hit, passes);
        if (!passes || !(p.dec.s)) begin
          if (!same(v, expected, mask)) begin
            error($sformatf("handle %0h (key %08h):\n  seen %s\n  want %s", p.id, s.key, verdict_text(v), verdict_text(expected)));
          end
          count_result(p, p.lane, s.bucket, s.way, v, hit);
          s.e_window.delete();
          s.e_window.push_back(s.expected);
          return;
        end
        outcome = seq_decide(p.dec.ns, s.expected, window[s.lane / 2], s.held);
        case (outcome)
          SEQ_DELIVER: begin
            delivered_ns(s, p.dec.ns, p.id);
          end
          SEQ_HOLD, SEQ_HOLD_FORCE: begin
            expected = make_verdict(ACT_DROP, RSN_NO_ROOM, 0, 0, expected[8], p.meta, expected[53:38]);
          end
          default: begin
            expected = make_verdict(ACT_DROP, RSN_SEQUENCE, 0, 0, expected[8], p.meta, expected[53:38]);
          end
        endcase
        if (!same(v, expected, mask)) begin
          error($sformatf("handle %0h (key %08h Ns %04h E %04h held %0d W %0d):\n  seen %s\n  want %s", p.id, s.key,
                          p.dec.ns, outcome == SEQ_DELIVER ? p.dec.ns : s.expected, s.held, window[s.lane / 2],
                          verdict_text(v), verdict_text(expected)));
        end
        count_result(p, p.lane, s.bucket, s.way, v, 1);
        s.e_window.delete();
        s.e_window.push_back(s.expected);
        return;
      end

      // replay
      if (index >= 0) begin
        resolve_holds(s, index + 1);
      end else if (p.state != PKT_HELD) begin
        error($sformatf("handle %0h (key %08h): replay of a packet not held", p.id, s.key));
        return;
      end
      replayed_check(s, p, v, mask);
    endfunction

    function void replayed_check(session_c s, packet_c p, logic [63:0] v, logic [63:0] mask);
      logic [63:0] expected;
      int outcome;
      bit hit;
      bit passes;
      expected = direct_verdict(p, 1, s.context_now(), hit, passes);
      outcome = replay_decide(p.dec.ns, s.expected, v[7], 0);
      s.held--;
      case (outcome)
        RP_DELIVER: begin
          delivered_ns(s, p.dec.ns, p.id);
          expected[6] = 1;
          expected[7] = v[7];
        end
        RP_DROP: begin
          expected = make_verdict(ACT_DROP, RSN_SEQUENCE, 1, v[7], expected[8], p.meta, expected[53:38]);
        end
        default: begin
          error($sformatf("handle %0h (key %08h Ns %04h E %04h): replay left the pool before it was due without force",
                          p.id, s.key, p.dec.ns, s.expected));
          return;
        end
      endcase
      if (!same(v, expected, mask)) begin
        error($sformatf("handle %0h (key %08h Ns %04h E %04h, replay):\n  seen %s\n  want %s", p.id, s.key,
                        p.dec.ns, outcome == RP_DELIVER ? p.dec.ns : s.expected, verdict_text(v), verdict_text(expected)));
      end
      count_result(p, p.lane, s.bucket, s.way, v, 1);
    endfunction

    // packets of a slice that are held or might be
    function int possibly_held(int slice);
      int count;
      count = 0;
      foreach (packets[id]) begin
        if (packets[id].lane / 2 == slice) begin
          if (packets[id].state == PKT_HELD) begin
            count++;
          end else if (packets[id].state == PKT_FLIGHT && packets[id].session != null) begin
            if (packets[id].session.sequenced_session && packets[id].dec.s) begin
              count++;
            end
          end
        end
      end
      return count;
    endfunction

    // every accepted packet has its result
    function void check_idle(string where);
      int missing;
      missing = 0;
      foreach (packets[id]) begin
        if (packets[id].state == PKT_FLIGHT || packets[id].state == PKT_HELD) begin
          missing++;
          if (missing <= 5) begin
            error($sformatf("%s: handle %0h (lane %0d, channel %0d) has no result", where, id, packets[id].lane,
                            packets[id].channel));
          end
        end
      end
      if (missing > 5) begin
        error($sformatf("%s: %0d packets without a result in all", where, missing));
      end
    endfunction

  endclass

endpackage

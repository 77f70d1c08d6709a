// One lane of the slice: lookup, sequence check, counters and the memory
// sweep. The lane works in slots of two cycles, A then B, and moves all its
// stages together at slot boundaries, so every macro is read at the end of A
// and written at the end of B. A packet in L1 takes the result registers of
// the packet just ahead in place of its read data when both name the same
// bucket and way, because that packet writes after the read. A key write
// also sends a purge message behind the results of the packets ahead of it,
// so that the pool can mark the entries held for the way's old session.
module lns_lane (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       start,

  // descriptors from the port register
  input  logic                       push,
  input  lns_slice_pkg::descriptor_t push_data,
  output logic                       pop,

  // register access
  input  logic                       access_valid,
  input  logic                       access_write,
  input  logic [1:0]                 access_table,
  input  logic [7:0]                 access_bucket,
  input  logic [1:0]                 access_way,
  input  logic [1:0]                 access_word,
  input  logic [31:0]                access_write_data,
  output logic                       access_taken,
  output logic                       access_done,
  output logic [31:0]                access_read_data,

  // settings and pool credit
  input  logic [7:0]                 hold_window,
  input  logic                       credit_grant,
  output logic                       credit_wanted,

  // messages
  output logic                       message_valid,
  output lns_slice_pkg::message_t    message,
  input  logic                       message_pop,
  output logic                       swept
);

  import lns_pkg::*;
  import lns_slice_pkg::*;

  // slot
  logic         phase_b;
  logic         go;
  logic         advance_a;
  logic         advance_b;

  // sweep
  logic         sweeping;
  logic [7:0]   sweep_address;

  // input queue
  descriptor_t  queue_head;
  logic [2:0]   queue_count;
  logic         queue_filled;

  // L0, cycle A
  logic         last_access;
  logic         key_pause;
  logic         take_access;
  logic         take_entry;
  logic [7:0]   entry_bucket_a;
  logic [31:0]  entry_key_a;
  logic         entry_version_ok_a;
  logic         entry_control_a;
  logic         entry_sequence_a;
  logic [15:0]  entry_ns_a;
  logic [16:0]  entry_ppp_start_a;
  logic         hash_read_a;
  logic [7:0]   bucket_a;

  // L0, cycle B
  logic [31:0]  l0_key;
  logic         l0_entry;
  logic         l0_access;
  logic         l0_hash_read;
  logic [127:0] hash_read_data;
  logic [3:0]   way_filled;
  logic [3:0]   way_match;
  logic         lookup_hit;
  logic [1:0]   lookup_way;
  logic [1:0]   replay_way;
  logic [127:0] hash_merged;

  // decode
  logic         decode_version_ok;
  logic         decode_control;
  logic         decode_sequence;
  logic [15:0]  decode_ns;
  logic [5:0]   decode_offset;
  logic         decode_beyond;
  logic         decode_no_fit;
  logic         decode_ipv4;
  logic         decode_ipv6;

  // L1
  logic         l1_valid;
  logic         l1_packet;
  logic         l1_replay;
  logic         l1_access;
  logic         l1_hit;
  logic [1:0]   l1_way;
  logic [7:0]   l1_bucket;
  logic [63:0]  l1_meta;
  logic         l1_version_ok;
  logic         l1_control;
  logic         l1_sequence;
  logic [15:0]  l1_ns;
  logic         l1_write;
  logic [1:0]   l1_table;
  logic [1:0]   l1_word;
  logic [31:0]  l1_write_data;
  logic [31:0]  l1_key;
  logic         l1_key_write;
  logic [127:0] l1_hash_word;
  logic         l1_session;
  logic         l1_context_read;
  logic         l1_counter_read;
  logic         context_forward;
  logic         counter_forward;
  logic [63:0]  context_read;
  logic [127:0] counter_read;
  logic [63:0]  context_ahead;
  logic [127:0] counter_ahead;
  logic [15:0]  way_distance [4];
  logic [15:0]  forward_distance;
  logic [15:0]  distance_ahead;

  // macros
  logic         hash_enable;
  logic         hash_write;
  logic [7:0]   hash_address;
  logic [127:0] hash_write_data;
  logic [7:0]   table_address;
  logic [3:0]   context_enable;
  logic [3:0]   counter_enable;
  logic         table_write;
  logic [63:0]  context_write_data;
  logic [127:0] counter_write_data;
  logic [63:0]  context_read_data [4];
  logic [127:0] counter_read_data [4];

  // L2
  logic         l2_valid;
  logic         l2_packet;
  logic         l2_replay;
  logic         l2_access;
  logic         l2_key_write;
  logic         l2_hit;
  logic [1:0]   l2_way;
  logic [7:0]   l2_bucket;
  logic [63:0]  l2_meta;
  logic         l2_version_ok;
  logic         l2_control;
  logic         l2_sequence;
  logic [15:0]  l2_ns;
  logic [15:0]  l2_ns_next;
  logic         l2_write;
  logic [1:0]   l2_table;
  logic [1:0]   l2_word;
  logic [31:0]  l2_write_data;
  logic [31:0]  l2_key;
  logic [63:0]  l2_context;
  logic [127:0] l2_counter;
  logic [15:0]  l2_distance;
  logic [15:0]  l2_length;

  // result registers, written to the macros in cycle B
  logic [63:0]  result_context;
  logic [127:0] result_counter;
  logic         result_context_write;
  logic         result_counter_write;
  logic [7:0]   result_bucket;
  logic [1:0]   result_way;
  logic [95:0]  snapshot;
  logic         credit;

  // L2 decision
  logic [63:0]  context_now;
  logic [127:0] counter_now;
  logic [6:0]   held;
  logic [5:0]   generation;
  logic [15:0]  subscriber;
  logic         in_order;
  logic         behind;
  logic         in_window;
  logic         held_any;
  logic         data_message;
  logic         malformed;
  logic         control_message;
  logic         miss;
  logic         peer_bad;
  logic         session_ok;
  logic         checked;
  logic         late;
  logic         waits;
  logic         holds;
  logic         no_room;
  logic         delivered;
  logic         stale;
  logic         replay_forced;
  logic         replay_deliver;
  logic         replay_late;
  logic         count_packet;
  logic         count_late;
  logic         count_hold;
  logic         new_expected;
  logic         held_down;
  logic         query;
  logic [6:0]   held_next;
  logic [47:0]  bytes_sum;
  logic [31:0]  packets_sum;
  logic [23:0]  late_sum;
  logic [23:0]  holds_sum;
  logic [63:0]  context_access;
  logic [127:0] counter_access;
  logic [63:0]  context_next;
  logic [127:0] counter_next;
  logic         context_write_next;
  logic         counter_write_next;
  logic [1:0]   kind_next;
  logic [1:0]   action_next;
  logic [3:0]   reason_next;
  logic [1:0]   answer_next;
  logic [31:0]  read_data_next;

  // L3
  logic         l3_message;
  logic         l3_access;
  logic [1:0]   l3_kind;
  logic [1:0]   l3_action;
  logic [3:0]   l3_reason;
  logic         l3_ipv6;
  logic [1:0]   l3_port;
  logic [23:0]  l3_handle;
  logic [15:0]  l3_subscriber;
  logic [7:0]   l3_bucket;
  logic [1:0]   l3_way;
  logic [15:0]  l3_ns;
  logic [5:0]   l3_generation;
  logic [15:0]  l3_length;
  logic [15:0]  l3_slot;
  logic [1:0]   l3_answer;
  logic         l3_query;
  logic         l3_force;
  logic [31:0]  l3_read_data;
  logic [383:0] inner;
  message_t     message_in;
  logic [2:0]   output_count;

  // slot phase and advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_b <= 1'b0;
    end else begin
      phase_b <= !phase_b;
    end
  end

  // The slot goes only while the output queue can take the message in L3,
  // decided before the slot begins so that every enable comes from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go <= 1'b0;
    end else if (phase_b) begin
      go <= start & !sweeping & !(l3_message & (output_count == 3'd4) & !message_pop);
    end
  end

  assign advance_a = go & !phase_b;
  assign advance_b = go & phase_b;

  // memory sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hff) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign swept = !sweeping;

  // input queue
  lns_lane_queue #(
    .WIDTH($bits(descriptor_t))
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(push),
    .push_data(push_data),
    .pop(pop),
    .head_data(queue_head),
    .count(queue_count)
  );

  assign queue_filled = queue_count != 3'd0;

  // L0 choice: a register access first, never in two slots in a row, and
  // nothing in the slot after a key write
  assign take_access = access_valid & !last_access & !key_pause;
  assign take_entry = !take_access & !key_pause & (queue_filled | push);

  // an empty queue passes the port register through
  assign entry_bucket_a = queue_filled ? queue_head.bucket : push_data.bucket;
  assign entry_key_a = queue_filled ? queue_head.key : push_data.key;
  assign entry_version_ok_a = queue_filled ? queue_head.version_ok : push_data.version_ok;
  assign entry_control_a = queue_filled ? queue_head.control_message : push_data.control_message;
  assign entry_sequence_a = queue_filled ? queue_head.sequence_present : push_data.sequence_present;
  assign entry_ns_a = queue_filled ? queue_head.ns : push_data.ns;
  assign entry_ppp_start_a = queue_filled ? queue_head.ppp_start : push_data.ppp_start;

  assign hash_read_a = take_entry | (take_access & (access_table == TABLE_KEY));
  assign bucket_a = take_access ? access_bucket : entry_bucket_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_entry <= 1'b0;
      l0_access <= 1'b0;
      l0_hash_read <= 1'b0;
    end else if (advance_a) begin
      l0_entry <= take_entry;
      l0_access <= take_access;
      l0_hash_read <= hash_read_a;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_a) begin
      l0_key <= entry_key_a;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_access <= 1'b0;
      key_pause <= 1'b0;
    end else if (advance_b) begin
      last_access <= l0_access;
      key_pause <= l0_access & (access_table == TABLE_KEY) & access_write;
    end
  end

  assign pop = advance_b & l0_entry;
  assign access_taken = advance_b & l0_access;

  // header decode beside L0 and L1, reading the registers of the stage
  // loaded at the end of the previous cycle A while they still hold this packet
  lns_decode u_decode (
    .clk(clk),
    .load_fields(advance_a),
    .version_ok_in(entry_version_ok_a),
    .control_message_in(entry_control_a),
    .sequence_present_in(entry_sequence_a),
    .ns_in(entry_ns_a),
    .ppp_start_in(entry_ppp_start_a),
    .version_ok(decode_version_ok),
    .control_message(decode_control),
    .sequence_present(decode_sequence),
    .ns(decode_ns),
    .load_window(advance_b & l0_entry),
    .window_in(queue_head.ppp_window),
    .load_inner(advance_a & l1_valid & l1_packet),
    .inner_offset(decode_offset),
    .offset_beyond(decode_beyond),
    .no_fit(decode_no_fit),
    .ipv4(decode_ipv4),
    .ipv6(decode_ipv6)
  );

  // key compare
  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_filled[way] = hash_read_data[32*way +: 32] != 32'd0;
    assign way_match[way] = way_filled[way] & (hash_read_data[32*way +: 32] == l0_key);
    assign hash_merged[32*way +: 32] = (access_way == 2'(way)) ? access_write_data : hash_read_data[32*way +: 32];
  end

  always_comb begin
    lookup_way = 2'd3;
    if (way_match[0]) begin
      lookup_way = 2'd0;
    end else if (way_match[1]) begin
      lookup_way = 2'd1;
    end else if (way_match[2]) begin
      lookup_way = 2'd2;
    end
  end

  assign lookup_hit = way_match != 4'd0;
  assign replay_way = queue_head.meta[R_WAY +: 2];

  // L1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_packet <= 1'b0;
      l1_replay <= 1'b0;
      l1_access <= 1'b0;
      l1_hit <= 1'b0;
      l1_key_write <= 1'b0;
    end else if (advance_b) begin
      l1_valid <= l0_entry | l0_access;
      l1_packet <= l0_entry & !queue_head.replay;
      l1_replay <= l0_entry & queue_head.replay;
      l1_access <= l0_access;
      l1_hit <= l0_entry & l0_hash_read & (queue_head.replay ? way_filled[replay_way] : lookup_hit);
      l1_key_write <= l0_access & (access_table == TABLE_KEY) & access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_b) begin
      l1_way <= l0_access ? access_way : (queue_head.replay ? replay_way : lookup_way);
      l1_bucket <= l0_access ? access_bucket : queue_head.bucket;
      l1_meta <= queue_head.meta;
      l1_version_ok <= decode_version_ok;
      l1_control <= decode_control;
      l1_sequence <= decode_sequence;
      l1_ns <= queue_head.replay ? queue_head.meta[R_NS +: 16] : decode_ns;
      l1_write <= access_write;
      l1_table <= access_table;
      l1_word <= access_word;
      l1_write_data <= access_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_b & l0_access & l0_hash_read) begin
      l1_key <= hash_read_data[32*access_way +: 32];
      l1_hash_word <= hash_merged;
    end
  end

  // L1 reads of the hit way
  assign l1_session = l1_hit & (l1_replay | (l1_version_ok & !l1_control));
  assign l1_context_read = l1_valid & (l1_session | (l1_access & (l1_table == TABLE_CONTEXT)));
  assign l1_counter_read = l1_valid & (l1_session | (l1_access & (l1_table == TABLE_COUNTER) & (l1_write | (l1_word == 2'd0))));

  // macro ports: sweep, reads in cycle A, writes in cycle B
  assign hash_enable = sweeping | (advance_a & hash_read_a) | (advance_b & l1_key_write);
  assign hash_write = sweeping | phase_b;
  assign hash_address = sweeping ? sweep_address : (phase_b ? l1_bucket : bucket_a);
  assign hash_write_data = sweeping ? '0 : l1_hash_word;

  assign table_write = sweeping | phase_b;
  assign table_address = sweeping ? sweep_address : (phase_b ? result_bucket : l1_bucket);
  assign context_write_data = sweeping ? '0 : result_context;
  assign counter_write_data = sweeping ? '0 : result_counter;

  for (genvar way = 0; way < 4; way++) begin : g_enable
    assign context_enable[way] = sweeping | (advance_a & l1_context_read & (l1_way == 2'(way))) | (advance_b & result_context_write & (result_way == 2'(way)));
    assign counter_enable[way] = sweeping | (advance_a & l1_counter_read & (l1_way == 2'(way))) | (advance_b & result_counter_write & (result_way == 2'(way)));
  end

  // macros
  lns_sram_256x128 u_hash (
    .clk(clk),
    .enable(hash_enable),
    .write(hash_write),
    .address(hash_address),
    .write_data(hash_write_data),
    .read_data(hash_read_data)
  );

  lns_sram_256x64 u_context_way0 (
    .clk(clk),
    .enable(context_enable[0]),
    .write(table_write),
    .address(table_address),
    .write_data(context_write_data),
    .read_data(context_read_data[0])
  );

  lns_sram_256x64 u_context_way1 (
    .clk(clk),
    .enable(context_enable[1]),
    .write(table_write),
    .address(table_address),
    .write_data(context_write_data),
    .read_data(context_read_data[1])
  );

  lns_sram_256x64 u_context_way2 (
    .clk(clk),
    .enable(context_enable[2]),
    .write(table_write),
    .address(table_address),
    .write_data(context_write_data),
    .read_data(context_read_data[2])
  );

  lns_sram_256x64 u_context_way3 (
    .clk(clk),
    .enable(context_enable[3]),
    .write(table_write),
    .address(table_address),
    .write_data(context_write_data),
    .read_data(context_read_data[3])
  );

  lns_sram_256x128 u_counter_way0 (
    .clk(clk),
    .enable(counter_enable[0]),
    .write(table_write),
    .address(table_address),
    .write_data(counter_write_data),
    .read_data(counter_read_data[0])
  );

  lns_sram_256x128 u_counter_way1 (
    .clk(clk),
    .enable(counter_enable[1]),
    .write(table_write),
    .address(table_address),
    .write_data(counter_write_data),
    .read_data(counter_read_data[1])
  );

  lns_sram_256x128 u_counter_way2 (
    .clk(clk),
    .enable(counter_enable[2]),
    .write(table_write),
    .address(table_address),
    .write_data(counter_write_data),
    .read_data(counter_read_data[2])
  );

  lns_sram_256x128 u_counter_way3 (
    .clk(clk),
    .enable(counter_enable[3]),
    .write(table_write),
    .address(table_address),
    .write_data(counter_write_data),
    .read_data(counter_read_data[3])
  );

  // L2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_packet <= 1'b0;
      l2_replay <= 1'b0;
      l2_access <= 1'b0;
      l2_key_write <= 1'b0;
      l2_hit <= 1'b0;
    end else if (advance_b) begin
      l2_valid <= l1_valid;
      l2_packet <= l1_packet;
      l2_replay <= l1_replay;
      l2_access <= l1_access;
      l2_key_write <= l1_key_write;
      l2_hit <= l1_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_b) begin
      l2_way <= l1_way;
      l2_bucket <= l1_bucket;
      l2_meta <= l1_meta;
      l2_version_ok <= l1_version_ok;
      l2_control <= l1_control;
      l2_sequence <= l1_sequence;
      l2_ns <= l1_ns;
      l2_ns_next <= l1_ns + 16'd1;
      l2_length <= l1_replay ? l1_meta[R_LENGTH +: 16] : l1_meta[M_LENGTH +: 16];
      l2_write <= l1_write;
      l2_table <= l1_table;
      l2_word <= l1_word;
      l2_write_data <= l1_write_data;
      l2_key <= l1_key;
    end
  end

  // Forwarding from the packet just ahead. Its result registers and the
  // match are loaded together at the end of this slot's cycle A.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_forward <= 1'b0;
      counter_forward <= 1'b0;
    end else if (advance_a) begin
      context_forward <= context_write_next & (l2_bucket == l1_bucket) & (l2_way == l1_way);
      counter_forward <= counter_write_next & (l2_bucket == l1_bucket) & (l2_way == l1_way);
    end
  end

  assign context_read = context_read_data[l1_way];
  assign counter_read = counter_read_data[l1_way];
  assign context_ahead = context_forward ? result_context : context_read;
  assign counter_ahead = counter_forward ? result_counter : counter_read;

  // Ns distance of every way, selected after the subtraction because the
  // read data arrives late in the cycle
  for (genvar way = 0; way < 4; way++) begin : g_distance
    assign way_distance[way] = l1_ns - context_read_data[way][C_EXPECTED +: 16];
  end

  assign forward_distance = l1_ns - result_context[C_EXPECTED +: 16];
  assign distance_ahead = context_forward ? forward_distance : way_distance[l1_way];

  // read registers
  always_ff @(posedge clk) begin
    if (advance_b & l1_context_read) begin
      l2_context <= context_ahead;
      l2_distance <= distance_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_b & l1_counter_read) begin
      l2_counter <= counter_ahead;
    end
  end

  assign context_now = l2_context;
  assign counter_now = l2_counter;

  assign held = context_now[C_HELD +: 7];
  assign generation = context_now[C_GENERATION +: 6];
  assign subscriber = context_now[C_SUBSCRIBER +: 16];

  // sequence distance
  assign in_order = l2_distance == 16'd0;
  assign behind = l2_distance[15];
  assign in_window = (l2_distance[15:8] == 8'd0) & (l2_distance[7:0] <= hold_window);
  assign held_any = held != 7'd0;

  // packet checks in the order of the verdict
  assign malformed = !l2_version_ok;
  assign control_message = l2_version_ok & l2_control;
  assign data_message = l2_version_ok & !l2_control;
  assign miss = data_message & !l2_hit;
  assign peer_bad = data_message & l2_hit & context_now[C_CHECK_PEER] & (context_now[C_PEER +: 16] != l2_meta[M_PEER +: 16]);
  assign session_ok = data_message & l2_hit & !peer_bad;
  assign checked = l2_sequence & context_now[C_SEQUENCED];
  assign late = checked & behind;
  assign waits = checked & !in_order & !behind & (in_window | held_any);
  assign holds = session_ok & waits & credit;
  assign no_room = session_ok & waits & !credit;
  assign delivered = session_ok & !late & !waits;

  // replay checks
  assign replay_forced = l2_meta[R_FORCED];
  assign stale = !l2_hit | (generation != l2_meta[R_GENERATION +: 6]) | l2_meta[R_PURGED];
  assign replay_deliver = !stale & (replay_forced ? !behind : in_order);
  assign replay_late = !stale & behind;

  // session updates
  assign count_packet = (l2_packet & delivered) | (l2_replay & replay_deliver);
  assign count_late = (l2_packet & session_ok & late) | (l2_replay & replay_late);
  assign count_hold = l2_packet & holds;
  assign new_expected = (l2_packet & delivered & checked) | (l2_replay & replay_deliver);
  assign held_down = l2_replay & (replay_deliver | replay_late) & held_any;
  assign query = new_expected & (l2_packet ? held_any : (held > 7'd1));

  always_comb begin
    held_next = held;
    if (count_hold) begin
      held_next = held + 7'd1;
    end else if (held_down) begin
      held_next = held - 7'd1;
    end
  end

  // counter adds, selected after the decision
  assign bytes_sum = counter_now[K_BYTES +: 48] + {32'd0, l2_length};
  assign packets_sum = counter_now[K_PACKETS +: 32] + 32'd1;
  assign late_sum = counter_now[K_SEQ_DROPS +: 24] + 24'd1;
  assign holds_sum = counter_now[K_HELD +: 24] + 24'd1;

  // register access merge
  always_comb begin
    context_access = context_now;
    if (l2_word[0]) begin
      context_access[63:32] = l2_write_data;
    end else begin
      context_access[31:0] = {1'b0, l2_write_data[30:0]};
    end
  end

  // Constant word indices. Written as a variable part-select, this merge
  // came out of Yosys with a negative signed base, which Verilator reads as
  // 0, so the sign-off command's mutant runs wrote words 1 to 3 as zero.
  always_comb begin
    counter_access = counter_now;
    for (int word = 0; word < 4; word++) begin
      if (l2_word == 2'(word)) begin
        counter_access[32*word +: 32] = l2_write_data;
      end
    end
  end

  always_comb begin
    context_next = context_now;
    context_next[C_HELD +: 7] = held_next;
    if (new_expected) begin
      context_next[C_EXPECTED +: 16] = l2_ns_next;
    end
    if (l2_access) begin
      context_next = context_access;
    end
  end

  always_comb begin
    counter_next = counter_now;
    if (count_packet) begin
      counter_next[K_BYTES +: 48] = bytes_sum;
      counter_next[K_PACKETS +: 32] = packets_sum;
    end
    if (count_late) begin
      counter_next[K_SEQ_DROPS +: 24] = late_sum;
    end
    if (count_hold) begin
      counter_next[K_HELD +: 24] = holds_sum;
    end
    if (l2_access) begin
      counter_next = counter_access;
    end
  end

  assign context_write_next = l2_valid & ((l2_packet & ((delivered & checked) | holds)) | (l2_replay & (replay_deliver | replay_late)) | (l2_access & l2_write & (l2_table == TABLE_CONTEXT)));
  assign counter_write_next = l2_valid & (count_packet | count_late | count_hold | (l2_access & l2_write & (l2_table == TABLE_COUNTER)));

  // verdict and answer
  always_comb begin
    kind_next = RES_RESULT;
    action_next = ACTION_DELIVER;
    reason_next = REASON_NONE;
    answer_next = ANSWER_KEEP;
    if (l2_replay) begin
      kind_next = RES_ANSWER;
      action_next = ACTION_DROP;
      if (stale) begin
        answer_next = ANSWER_DROP;
        reason_next = REASON_STALE;
      end else if (replay_late) begin
        answer_next = ANSWER_DROP;
        reason_next = REASON_SEQUENCE;
      end else if (replay_deliver) begin
        answer_next = ANSWER_DELIVER;
        action_next = ACTION_DELIVER;
      end
    end else if (malformed) begin
      action_next = ACTION_DROP;
      reason_next = REASON_MALFORMED;
    end else if (control_message) begin
      action_next = ACTION_CONTROL;
      reason_next = REASON_CONTROL_MESSAGE;
    end else if (miss) begin
      action_next = ACTION_DROP;
      reason_next = REASON_NO_SESSION;
    end else if (peer_bad) begin
      action_next = ACTION_DROP;
      reason_next = REASON_PEER;
    end else if (late) begin
      action_next = ACTION_DROP;
      reason_next = REASON_SEQUENCE;
    end else if (no_room) begin
      action_next = ACTION_DROP;
      reason_next = REASON_NO_ROOM;
    end else begin
      if (holds) begin
        kind_next = RES_HOLD;
      end
      if (decode_no_fit) begin
        action_next = ACTION_CONTROL;
        reason_next = REASON_NO_FIT;
      end else if (!(decode_ipv4 | decode_ipv6)) begin
        action_next = ACTION_CONTROL;
        reason_next = REASON_CONTROL_PROTOCOL;
      end
    end
    if (l2_access) begin
      kind_next = RES_PURGE;
    end
  end

  always_comb begin
    read_data_next = l2_key;
    if (l2_table == TABLE_CONTEXT) begin
      read_data_next = l2_word[0] ? context_now[63:32] : context_now[31:0];
    end else if (l2_table == TABLE_COUNTER) begin
      case (l2_word)
        2'd0: read_data_next = counter_now[31:0];
        2'd1: read_data_next = snapshot[31:0];
        2'd2: read_data_next = snapshot[63:32];
        default: read_data_next = snapshot[95:64];
      endcase
    end
  end

  // result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_context_write <= 1'b0;
      result_counter_write <= 1'b0;
    end else if (advance_a) begin
      result_context_write <= context_write_next;
      result_counter_write <= counter_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_a) begin
      result_context <= context_next;
      result_counter <= counter_next;
      result_bucket <= l2_bucket;
      result_way <= l2_way;
    end
  end

  // counter snapshot on a read of word 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else if (advance_a & l2_valid & l2_access & !l2_write & (l2_table == TABLE_COUNTER) & (l2_word == 2'd0)) begin
      snapshot <= counter_now[127:32];
    end
  end

  // pool credit held ahead of need
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else if (credit_grant) begin
      credit <= 1'b1;
    end else if (advance_a & l2_valid & count_hold) begin
      credit <= 1'b0;
    end
  end

  assign credit_wanted = !credit;

  // L3 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_message <= 1'b0;
      l3_access <= 1'b0;
    end else if (advance_a) begin
      l3_message <= l2_valid & (!l2_access | l2_key_write);
      l3_access <= l2_valid & l2_access;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_a) begin
      l3_kind <= kind_next;
      l3_action <= action_next;
      l3_reason <= reason_next;
      l3_ipv6 <= data_message & decode_ipv6;
      l3_port <= l2_meta[M_PORT +: 2];
      l3_handle <= l2_meta[M_HANDLE +: 24];
      l3_subscriber <= (data_message & l2_hit) ? subscriber : 16'd0;
      l3_bucket <= l2_bucket;
      l3_way <= l2_way;
      l3_ns <= holds ? l2_ns : l2_ns_next;
      l3_generation <= (l2_hit & (l2_replay | data_message)) ? generation : 6'd0;
      l3_length <= l2_length;
      // a packet's slot field carries its session's E, where the pool's
      // search for a forcing hold starts
      l3_slot <= l2_packet ? context_now[C_EXPECTED +: 16] : {10'd0, l2_meta[R_SLOT +: 6]};
      l3_answer <= answer_next;
      l3_query <= query;
      l3_force <= holds & !in_window;
      l3_read_data <= l2_write ? 32'd0 : read_data_next;
    end
  end

  // inner header, aligned beside L0 to L2
  lns_shifter u_shifter (
    .clk(clk),
    .test_mode(test_mode),
    .load_vector(advance_b & l0_entry),
    .vector(queue_head.header),
    .load_coarse(advance_b & l1_valid & l1_packet),
    .offset(decode_offset),
    .offset_beyond(decode_beyond),
    .load_fine(advance_a & l2_valid),
    .inner(inner)
  );

  // register access completes in L3
  assign access_done = advance_a & l3_access;
  assign access_read_data = l3_read_data;

  // output queue
  always_comb begin
    message_in.kind = l3_kind;
    message_in.header = inner;
    message_in.verdict = '0;
    message_in.verdict[V_ACTION +: 2] = l3_action;
    message_in.verdict[V_REASON +: 4] = l3_reason;
    message_in.verdict[V_IPV6] = l3_ipv6;
    message_in.verdict[V_PORT +: 2] = l3_port;
    message_in.verdict[V_HANDLE +: 24] = l3_handle;
    message_in.verdict[V_SUBSCRIBER +: 16] = l3_subscriber;
    message_in.bucket = l3_bucket;
    message_in.way = l3_way;
    message_in.ns = l3_ns;
    message_in.generation = l3_generation;
    message_in.length = l3_length;
    message_in.slot = l3_slot;
    message_in.answer = l3_answer;
    message_in.reason = l3_reason;
    message_in.query = l3_query;
    message_in.force_lowest = l3_force;
  end

  lns_lane_queue #(
    .WIDTH($bits(message_t))
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(advance_a & l3_message),
    .push_data(message_in),
    .pop(message_pop),
    .head_data(message),
    .count(output_count)
  );

  assign message_valid = output_count != 3'd0;

endmodule

// Self-checking testbench of lns_slice at its partition ports
`timescale 1ns/1ps
module lns_slice_tb;
  import lns_ref_pkg::*;

  real    period_ns;
  logic   clk_core;
  logic   rst_n;
  longint cycle;

  // ports
  logic         dsc_valid;
  logic         dsc_kind;
  logic         dsc_lane;
  logic [7:0]   dsc_bucket;
  logic [31:0]  dsc_key;
  logic [511:0] dsc_hdr;
  logic [63:0]  dsc_meta;
  logic [1:0]   dsc_credit;
  logic         res_valid;
  logic         res_ready;
  logic [1:0]   res_kind;
  logic [383:0] res_hdr;
  logic [63:0]  res_verdict;
  logic         res_lane;
  logic [7:0]   res_bucket;
  logic [1:0]   res_way;
  logic [15:0]  res_ns;
  logic [5:0]   res_generation;
  logic [15:0]  res_length;
  logic [5:0]   res_slot;
  logic [1:0]   res_answer;
  logic [3:0]   res_reason;
  logic         res_query;
  logic         res_force;
  logic         pool_credit;
  logic         rbus_valid;
  logic         rbus_write;
  logic [15:0]  rbus_addr;
  logic [31:0]  rbus_wdata;
  logic         rbus_done;
  logic [31:0]  rbus_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  lns_slice dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .dsc_valid(dsc_valid),
    .dsc_kind(dsc_kind),
    .dsc_lane(dsc_lane),
    .dsc_bucket(dsc_bucket),
    .dsc_key(dsc_key),
    .dsc_hdr(dsc_hdr),
    .dsc_meta(dsc_meta),
    .dsc_credit(dsc_credit),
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
    .pool_credit(pool_credit),
    .rbus_valid(rbus_valid),
    .rbus_write(rbus_write),
    .rbus_addr(rbus_addr),
    .rbus_wdata(rbus_wdata),
    .rbus_done(rbus_done),
    .rbus_rdata(rbus_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  lane_model    lanes [LANES];
  slice_descriptor_t  fresh [LANES][$];
  slice_descriptor_t  decided [LANES][$];
  int           credits [LANES];
  slice_pool    pool;
  int           credits_owed;
  int           res_ready_percent;
  bit           results_stalled;
  string        test_name;
  int           seed;
  int           errors;
  int           messages;
  int           holds_total;
  int           answers_total;
  int           no_room_total;
  int           keeps_total;
  int           latency_max;
  bit           measuring;
  longint       lane_results [LANES];
  bit           swept;
  bit           cleared;

  // result port
  bit           offer_held;
  logic [512:0] offer_fields;

  // register bus
  bit           rbus_busy;
  logic [31:0]  rbus_answer;
  int           rbus_waited;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("CHECK FAILED at %0t: %s", $realtime, text);
    end
  endfunction

  initial begin
    real high;
    clk_core = 1'b0;
    period_ns = 0.711111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(period_ns - high) clk_core = 1'b1;
        #(high) clk_core = 1'b0;
      end
    join_none
  end

  initial begin
    wait (cycle >= 200000);
    $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
    $error("watchdog");
    $finish;
  end

  function automatic bit same(logic [63:0] seen, logic [63:0] expected, logic [63:0] mask);
    return ((seen ^ expected) & mask) == 64'd0;
  endfunction

  // one message of the result port against the lane model
  function automatic void message(longint now);
    slice_descriptor_t d;
    lane_message_t m;
    int lane;
    bit room;
    messages++;
    lane = int'(res_lane);
    if (decided[lane].size() == 0) begin
      fail($sformatf("lane %0d sent a message with no descriptor outstanding (kind %0d)", lane, res_kind));
      return;
    end
    d = decided[lane].pop_front();
    // the output register presented the message at the edge before the one that takes it
    if (now - 1 - d.sent > latency_max && measuring) begin
      latency_max = int'(now - 1 - d.sent);
    end
    if (measuring) begin
      lane_results[lane]++;
    end
    if (d.replay) begin
      m = lanes[lane].replay(d.bucket, d.meta);
    end else begin
      room = !(res_kind == MSG_RESULT && res_verdict[5:2] == RSN_NO_ROOM);
      m = lanes[lane].packet(d.hdr, d.meta, d.bucket, room);
      if (!room) begin
        no_room_total++;
        if (!m.no_room_allowed || pool.held_slots() < POOL_SLOTS - LANES) begin
          fail($sformatf("lane %0d dropped for no room with %0d slots held", lane, pool.held_slots()));
        end
      end
    end
    if (int'(res_kind) != m.kind) begin
      fail($sformatf("lane %0d: message kind %0d, expected %0d (%s)", lane, res_kind, m.kind,
                     d.replay ? "replay" : verdict_text(m.verdict)));
      return;
    end
    case (m.kind)
      MSG_RESULT: begin
        if (!same(res_verdict, m.verdict, m.mask)) begin
          fail($sformatf("lane %0d result:\n  seen %s\n  want %s", lane, verdict_text(res_verdict), verdict_text(m.verdict)));
        end
        if (res_hdr != m.hdr) begin
          fail($sformatf("lane %0d result: inner header differs\n  seen %h\n  want %h", lane, res_hdr, m.hdr));
        end
      end
      MSG_HOLD: begin
        int slot;
        holds_total++;
        if (!same(res_verdict, m.verdict, m.mask & ~64'hC0)) begin
          fail($sformatf("lane %0d hold:\n  seen %s\n  want %s", lane, verdict_text(res_verdict), verdict_text(m.verdict)));
        end
        if (res_hdr != m.hdr) begin
          fail($sformatf("lane %0d hold: inner header differs", lane));
        end
        if (int'(res_bucket) != m.bucket || int'(res_way) != m.way || res_ns != m.ns || res_generation != m.generation ||
            res_length != m.length || res_force != m.force_lowest) begin
          fail($sformatf("lane %0d hold fields: bucket %0d way %0d Ns %04h generation %0d length %0d force %0d, expected %0d %0d %04h %0d %0d %0d",
                         lane, res_bucket, res_way, res_ns, res_generation, res_length, res_force, m.bucket, m.way, m.ns,
                         m.generation, m.length, m.force_lowest));
        end
        slot = pool.free_slot();
        if (slot < 0) begin
          fail("a hold arrived with every pool slot taken");
        end else begin
          pool.slots[slot].valid = 1;
          pool.slots[slot].in_flight = 0;
          pool.slots[slot].lane = lane;
          pool.slots[slot].bucket = int'(res_bucket);
          pool.slots[slot].way = int'(res_way);
          pool.slots[slot].ns = res_ns;
          pool.slots[slot].generation = res_generation;
          pool.slots[slot].length = res_length;
          if (res_force) begin
            int lowest;
            lowest = pool.lowest_slot(lane, int'(res_bucket), int'(res_way), res_generation);
            if (lowest >= 0) begin
              pool.send_replay(lowest, 1);
            end
          end
        end
      end
      default: begin
        int slot;
        answers_total++;
        slot = int'(res_slot);
        if (slot != m.slot || int'(res_answer) != m.answer || (m.answer == ANS_DROP && int'(res_reason) != m.reason)) begin
          fail($sformatf("lane %0d answer: slot %0d answer %0d reason %0d, expected slot %0d answer %0d reason %0d", lane,
                         res_slot, res_answer, res_reason, m.slot, m.answer, m.reason));
        end
        if (!pool.slots[slot].valid || !pool.slots[slot].in_flight) begin
          fail($sformatf("answer for slot %0d, which is not in flight", slot));
        end else if (m.answer == ANS_KEEP) begin
          keeps_total++;
          pool.slots[slot].in_flight = 0;
        end else begin
          pool.slots[slot].valid = 0;
          pool.slots[slot].in_flight = 0;
          credits_owed++;
        end
      end
    endcase
    if (m.query && !res_query) begin
      fail($sformatf("lane %0d: no query for E %04h", lane, m.query_ns));
    end
    if (res_query && !m.query && !m.query_optional) begin
      fail($sformatf("lane %0d: unexpected query for %04h", lane, res_ns));
    end
    if (res_query && (m.query || m.query_optional)) begin
      if (res_ns != m.query_ns || int'(res_bucket) != m.bucket || int'(res_way) != m.way) begin
        fail($sformatf("lane %0d query: Ns %04h bucket %0d way %0d, expected %04h %0d %0d", lane, res_ns, res_bucket, res_way,
                       m.query_ns, m.bucket, m.way));
      end
      pool.query(lane, int'(res_bucket), int'(res_way), res_generation, res_ns);
    end
  endfunction

  function automatic logic [512:0] result_fields();
    return {res_kind, res_hdr, res_verdict, res_bucket, res_way, res_ns, res_generation, res_length, res_slot, res_answer,
            res_reason, res_query, res_force, res_lane};
  endfunction

  // port monitor, sampled before the edge updates the design
  always @(posedge clk_core) begin
    cycle++;
    // The slice clears its outputs at its first edge in reset, so what they
    // show before that edge is the power-up state and is not judged.
    if (!cleared) begin
      cleared = rst_n === 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (dsc_credit[l] === 1'b1) begin
          if (!swept) begin
            fail($sformatf("credit of lane %0d before the sweep was done", l));
          end
          credits[l]++;
          if (credits[l] > 4) begin
            fail($sformatf("lane %0d returned a fifth credit", l));
          end
        end
      end
      if (rst_n && $isunknown(res_valid)) begin
        fail("res_valid unknown");
      end
      // a message offered without ready stays offered, unchanged, until it is taken
      if (offer_held && (res_valid !== 1'b1 || offer_fields !== result_fields())) begin
        fail($sformatf("lane %0d: a message offered while res_ready was low changed or was withdrawn (valid %b)", offer_fields[0],
                       res_valid));
      end
      offer_held = res_valid === 1'b1 && !res_ready && rst_n;
      offer_fields = result_fields();
      if (res_valid === 1'b1 && res_ready) begin
        message(cycle);
      end
      if (rbus_done === 1'b1) begin
        if (!rbus_busy) begin
          fail("rbus_done without an access");
        end
        rbus_busy = 0;
        rbus_answer = rbus_rdata;
      end
    end
  end

  // drivers
  always @(negedge clk_core) begin
    slice_descriptor_t d;
    bit sent;
    int first;
    sent = 0;
    dsc_valid = 1'b0;
    pool_credit = 1'b0;
    if (credits_owed > 0) begin
      pool_credit = 1'b1;
      credits_owed--;
    end
    // replays first, lanes in turn
    first = int'(cycle % LANES);
    for (int k = 0; k < LANES && !sent && swept && rst_n; k++) begin
      int l;
      l = (first + k) % LANES;
      if (credits[l] > 0 && pool.replays[l].size() > 0) begin
        d = pool.replays[l].pop_front();
        sent = 1;
      end
    end
    for (int k = 0; k < LANES && !sent && swept && rst_n; k++) begin
      int l;
      l = (first + k) % LANES;
      if (credits[l] > 0 && fresh[l].size() > 0) begin
        d = fresh[l].pop_front();
        sent = 1;
      end
    end
    if (sent) begin
      credits[d.lane]--;
      d.sent = cycle + 1;
      decided[d.lane].push_back(d);
      dsc_valid = 1'b1;
      dsc_kind = d.replay;
      dsc_lane = d.lane[0];
      dsc_bucket = 8'(d.bucket);
      dsc_key = d.key;
      dsc_hdr = d.hdr;
      dsc_meta = d.meta;
    end else begin
      dsc_kind = 1'($urandom);
      dsc_hdr = {16{$urandom}};
      dsc_meta = {2{$urandom}};
    end
    res_ready = results_stalled ? 1'b0 : ($urandom_range(99) < res_ready_percent);
  end

  // register bus, one access at a time
  task automatic rbus(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] rdata);
    @(negedge clk_core);
    rbus_valid = 1'b1;
    rbus_write = write;
    rbus_addr = address;
    rbus_wdata = data;
    rbus_busy = 1;
    @(negedge clk_core);
    rbus_valid = 1'b0;
    rbus_write = 1'($urandom);
    rbus_addr = 16'($urandom);
    rbus_wdata = $urandom;
    rbus_waited = 0;
    while (rbus_busy) begin
      @(negedge clk_core);
      rbus_waited++;
      if (rbus_waited > 5000) begin
        fail($sformatf("no rbus_done for %04h", address));
        rbus_busy = 0;
      end
    end
    rdata = rbus_answer;
    // the model follows the access when it is done
    if (address[15] == 1'b0) begin
      logic [31:0] value;
      value = lanes[address[14]].tables.access(write, int'(address[13:12]), int'(address[11:4]), int'(address[3:2]),
                                                int'(address[1:0]), data);
      if (!write && rdata !== value) begin
        fail($sformatf("rbus read of %04h: %08h, expected %08h", address, rdata, value));
      end
    end else if (address == S_HOLD_WINDOW && write) begin
      for (int l = 0; l < LANES; l++) begin
        lanes[l].window = data[7:0];
      end
    end
  endtask

  task automatic rbus_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    rbus(1, address, data, unused);
  endtask

  task automatic rbus_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    rbus(0, address, 32'd0, data);
    if (data !== expected) begin
      fail($sformatf("%s: %04h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  function automatic logic [15:0] local_address(int lane, int table_id, int bucket, int way, int word);
    return {1'b0, lane[0], table_id[1:0], bucket[7:0], way[1:0], word[1:0]};
  endfunction

  // The slice's own registers answer at once, also during the sweep, because
  // the top polls STATUS to learn when the sweep is done. A table access
  // waits until its lane has swept. With table_lane below zero the bench
  // polls STATUS through the sweep, else it sends one table read to that lane.
  task automatic reset_slice(input int table_lane);
    logic [31:0] status;
    logic [31:0] last_status;
    logic [31:0] data;
    longint released;
    longint asked;
    rst_n = 1'b0;
    swept = 0;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    released = cycle;
    for (int l = 0; l < LANES; l++) begin
      lanes[l].reset();
      credits[l] = 4;
      fresh[l].delete();
      decided[l].delete();
    end
    pool.clear();
    credits_owed = 0;
    last_status = '0;
    status = '0;
    for (int i = 0; i < 200 && status !== 32'd3; i++) begin
      asked = cycle;
      rbus(0, S_STATUS, 32'd0, status);
      if (cycle - asked > 4) begin
        fail($sformatf("STATUS took %0d cycles to answer %0d cycles after reset", cycle - asked, asked - released));
      end
      if ((status & ~32'd3) != 32'd0 || (last_status & ~status) != 32'd0) begin
        fail($sformatf("STATUS reads %08h after %08h during the sweep", status, last_status));
      end
      for (int l = 0; l < LANES; l++) begin
        if (status[l] && cycle - released < 256) begin
          fail($sformatf("lane %0d reported its sweep done %0d cycles after reset, before 256 words were written", l,
                         cycle - released));
        end
      end
      if (i == 0 && status !== 32'd0) begin
        fail($sformatf("STATUS reads %08h at once after reset", status));
      end
      last_status = status;
      if (i == 0 && table_lane >= 0) begin
        asked = cycle;
        rbus(0, local_address(table_lane, TBL_KEY, $urandom_range(255), $urandom_range(3), 0), 32'd0, data);
        $display("reset: table read of lane %0d sent %0d cycles after reset completed %0d cycles after it", table_lane,
                 asked - released, cycle - asked);
        if (cycle - released < 256) begin
          fail($sformatf("a table access of lane %0d completed %0d cycles after reset, during the sweep", table_lane,
                         cycle - released));
        end
        rbus(0, S_STATUS, 32'd0, status);
        if (status !== 32'd3) begin
          fail($sformatf("a table access of lane %0d completed before STATUS showed every sweep done (%08h)", table_lane,
                         status));
        end
      end
      if (i == 0 && table_lane < 0) begin
        asked = cycle;
        rbus(0, S_HOLD_WINDOW, 32'd0, data);
        if (cycle - asked > 4 || data !== 32'd32) begin
          fail($sformatf("HOLD_WINDOW during the sweep: %08h after %0d cycles", data, cycle - asked));
        end
      end
    end
    if (status !== 32'd3) begin
      fail($sformatf("the sweep never finished (STATUS %08h)", status));
    end else if (table_lane < 0) begin
      $display("reset: STATUS answered during the sweep and read 3 after %0d cycles", cycle - released);
    end
    swept = 1;
  endtask

  // sessions
  logic [31:0] keys [LANES][$];
  int          ways [LANES][$];
  logic [15:0] next_ns [LANES][$];
  logic [15:0] peers [LANES][$];
  bit          sequenced [LANES][$];
  int          generation_count;

  function automatic logic [31:0] lane_key(int lane);
    logic [31:0] key;
    for (int tries = 0; tries < 1000000; tries++) begin
      key = $urandom;
      if (key[31:16] != 0 && key[15:0] != 0 && key_lane(key) % 2 == lane) begin
        return key;
      end
    end
    return 32'h0001_0001;
  endfunction

  task automatic add_session(input int lane, input bit is_sequenced, input logic [15:0] expected);
    logic [31:0] key;
    logic [63:0] context_value;
    int way;
    key = lane_key(lane);
    way = $urandom_range(3);
    for (int i = 0; i < keys[lane].size(); i++) begin
      if (key_bucket(keys[lane][i]) == key_bucket(key) && ways[lane][i] == way) begin
        way = (way + 1) % 4;
        i = -1;
      end
    end
    generation_count++;
    context_value = make_context(expected, is_sequenced, 6'(generation_count), $urandom_range(1), 16'($urandom),
                                 16'($urandom));
    rbus_write_word(local_address(lane, TBL_CONTEXT, key_bucket(key), way, 0), context_value[31:0]);
    rbus_write_word(local_address(lane, TBL_CONTEXT, key_bucket(key), way, 1), context_value[63:32]);
    rbus_write_word(local_address(lane, TBL_KEY, key_bucket(key), way, 0), key);
    keys[lane].push_back(key);
    ways[lane].push_back(way);
    next_ns[lane].push_back(expected);
    peers[lane].push_back(context_value[63:48]);
    sequenced[lane].push_back(is_sequenced);
  endtask

  function automatic void send_packet(int lane, logic [31:0] key, header_fields_t f, logic [15:0] peer);
    slice_descriptor_t d;
    packet_c p;
    p = traffic::new_packet(build_header(f), traffic::random_length(), peer, 0);
    d.replay = 0;
    d.lane = lane;
    d.bucket = key_bucket(key);
    d.key = key;
    d.hdr = p.hdr;
    d.meta = p.meta;
    fresh[lane].push_back(d);
  endfunction

  function automatic void send_session(int lane, int index, logic [15:0] ns);
    send_packet(lane, keys[lane][index], traffic::data_fields(keys[lane][index], ns, 1), peers[lane][index]);
  endfunction

  // random traffic on the installed sessions, with odd packets and reordered Ns
  function automatic void random_traffic(int count);
    int lane;
    int index;
    int roll;
    logic [15:0] ns;
    header_fields_t f;
    for (int k = 0; k < count; k++) begin
      lane = $urandom_range(LANES - 1);
      index = $urandom_range(keys[lane].size() - 1);
      roll = $urandom_range(99);
      ns = next_ns[lane][index];
      if (roll < 5) begin
        ns = ns + 16'd1;
        next_ns[lane][index] = ns + 16'd2;
        send_session(lane, index, ns);
        ns = ns - 16'd1;
      end else if (roll < 8) begin
        ns = ns + 16'd1;
        next_ns[lane][index] = ns + 16'd1;
      end else if (roll < 10) begin
        ns = ns - 16'd3;
      end else begin
        next_ns[lane][index] = ns + 16'd1;
      end
      if (roll >= 90) begin
        f = traffic::data_fields(roll >= 95 ? lane_key(lane) : keys[lane][index], ns, 1);
        f.version = roll == 99 ? 4'd1 : 4'd2;
        f.t = roll == 98;
        f.o = roll == 97;
        f.offset_size = 16'($urandom_range(30));
        if (roll == 96) begin
          f.protocol = 16'hC021;
        end
        send_packet(lane, {f.tunnel, f.session}, f,
                    $urandom_range(3) == 0 ? 16'($urandom) : peers[lane][index]);
      end else begin
        send_session(lane, index, ns);
      end
    end
  endfunction

  // every L, S, address-control and protocol form, with offset sizes across the fit limit of 16
  function automatic void fit_traffic(int lane, int index);
    header_fields_t f;
    logic [15:0] offsets [$];
    offsets = '{16'd0, 16'd1, 16'd2, 16'd3, 16'd4, 16'd5, 16'd6, 16'd7, 16'd8, 16'd9, 16'd10, 16'd11, 16'd12, 16'h0100,
                16'h0107, 16'hFFFF};
    for (int form = 0; form < 16; form++) begin
      foreach (offsets[i]) begin
        f = traffic::data_fields(keys[lane][index], 16'($urandom), form[1]);
        f.l = form[0];
        f.o = 1;
        f.offset_size = offsets[i];
        f.address_control = form[2];
        f.protocol_compressed = form[3];
        send_packet(lane, keys[lane][index], f, peers[lane][index]);
      end
    end
  endfunction

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (fresh[0].size() + fresh[1].size() + pool.replays[0].size() + pool.replays[1].size() + decided[0].size() +
           decided[1].size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d %0d outstanding", limit, decided[0].size(), decided[1].size()));
        return;
      end
    end
    repeat (10) @(posedge clk_core);
  endtask

  // release everything held, then compare every session's words
  task automatic drain_and_check(input string where);
    logic [31:0] data;
    for (int round = 0; round < 200 && pool.held_slots() > 0; round++) begin
      void'(pool.force_some());
      wait_quiet(4000);
    end
    if (pool.held_slots() != 0) begin
      fail($sformatf("%s: %0d slots still held", where, pool.held_slots()));
    end
    repeat (20) @(posedge clk_core);
    for (int l = 0; l < LANES; l++) begin
      if (credits[l] != 4) begin
        fail($sformatf("%s: lane %0d holds %0d credits at rest", where, l, credits[l]));
      end
      for (int i = 0; i < keys[l].size(); i++) begin
        int bucket;
        bucket = key_bucket(keys[l][i]);
        rbus(0, local_address(l, TBL_KEY, bucket, ways[l][i], 0), 32'd0, data);
        rbus(0, local_address(l, TBL_CONTEXT, bucket, ways[l][i], 0), 32'd0, data);
        rbus(0, local_address(l, TBL_CONTEXT, bucket, ways[l][i], 1), 32'd0, data);
        for (int w = 0; w < 4; w++) begin
          rbus(0, local_address(l, TBL_COUNTER, bucket, ways[l][i], w), 32'd0, data);
        end
        if (lanes[l].tables.contexts[bucket][ways[l][i]][22:16] != 0) begin
          fail($sformatf("%s: model holds packets of lane %0d session %0d", where, l, i));
        end
      end
    end
  endtask

  // tests

  task automatic test_workload();
    longint start;
    reset_slice(-1);
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 4; i++) begin
        add_session(l, i % 2, 16'($urandom));
      end
    end
    for (int k = 0; k < 3000; k++) begin
      for (int l = 0; l < LANES; l++) begin
        int index;
        index = k % 4;
        send_session(l, index, next_ns[l][index]);
        next_ns[l][index] = next_ns[l][index] + 16'd1;
      end
    end
    repeat (200) @(posedge clk_core);
    measuring = 1;
    start = cycle;
    repeat (4000) @(posedge clk_core);
    measuring = 0;
    $display("FIGURE lane_latency_cycles %0d", latency_max);
    $display("FIGURE lane_packets_per_cycle %0.3f",
             real'(lane_results[0] < lane_results[1] ? lane_results[0] : lane_results[1]) / real'(cycle - start));
    if (latency_max > 10) begin
      fail($sformatf("port-to-result latency of %0d cycles", latency_max));
    end
    wait_quiet(10000);
    drain_and_check("workload");
  endtask

  task automatic test_stalls();
    reset_slice(1);
    res_ready_percent = 45;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 5; i++) begin
        add_session(l, i < 3, 16'($urandom));
      end
    end
    rbus_write_word(S_HOLD_WINDOW, 32'd8);

    // one result held at the port with nothing behind it
    for (int l = 0; l < LANES; l++) begin
      results_stalled = 1;
      send_session(l, 3, next_ns[l][3]);
      repeat (40) @(posedge clk_core);
      results_stalled = 0;
      wait_quiet(1000);
    end

    random_traffic(2500);
    for (int l = 0; l < LANES; l++) begin
      fit_traffic(l, 4);
    end
    fork
      begin
        while (fresh[0].size() + fresh[1].size() > 0) begin
          repeat (60 + $urandom_range(100)) @(posedge clk_core);
          if (pool.held_slots() > 40 || $urandom_range(3) == 0) begin
            void'(pool.force_some());
          end
          if ($urandom_range(7) == 0) begin
            results_stalled = 1;
            repeat ($urandom_range(200)) @(posedge clk_core);
            results_stalled = 0;
          end
        end
      end
    join
    res_ready_percent = 100;
    wait_quiet(20000);
    drain_and_check("stalls");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] words [4];
    int bucket;
    reset_slice(-1);
    rbus_expect(S_STATUS, 32'd3, "STATUS");
    rbus_expect(S_HOLD_WINDOW, 32'd32, "HOLD_WINDOW after reset");
    rbus_write_word(S_HOLD_WINDOW, 32'hFFFF_FF9A);
    rbus_expect(S_HOLD_WINDOW, 32'h9A, "HOLD_WINDOW");
    rbus_write_word(S_HOLD_WINDOW, 32'd32);
    rbus_write_word(S_STATUS, 32'd0);
    rbus_expect(S_STATUS, 32'd3, "STATUS after a write");
    foreach (words[i]) begin
      words[i] = $urandom;
    end
    // unmapped words
    bucket = 77;
    rbus_write_word(16'h8002, 32'h5);
    rbus_expect(16'h8002, 32'd0, "unmapped 0x8002");
    rbus_write_word(16'hFFFF, 32'h5);
    rbus_expect(16'hFFFF, 32'd0, "unmapped 0xFFFF");
    rbus_write_word(local_address(1, 3, bucket, 1, 2), 32'h5);
    rbus_expect(local_address(1, 3, bucket, 1, 2), 32'd0, "table 3");
    for (int w = 1; w < 4; w++) begin
      rbus_write_word(local_address(0, TBL_KEY, bucket, 2, w), 32'h77);
      rbus_expect(local_address(0, TBL_KEY, bucket, 2, w), 32'd0, "key word above 0");
    end
    rbus_expect(local_address(0, TBL_KEY, bucket, 2, 0), 32'd0, "key word 0 after writes above it");
    rbus_write_word(local_address(0, TBL_CONTEXT, bucket, 2, 2), 32'h77);
    rbus_write_word(local_address(0, TBL_CONTEXT, bucket, 2, 3), 32'h77);
    rbus_expect(local_address(0, TBL_CONTEXT, bucket, 2, 2), 32'd0, "context word 2");
    rbus_expect(local_address(0, TBL_CONTEXT, bucket, 2, 3), 32'd0, "context word 3");

    // every table word of a few entries in both lanes
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 6; i++) begin
        int b;
        int w;
        b = $urandom_range(255);
        w = $urandom_range(3);
        rbus_write_word(local_address(l, TBL_KEY, b, w, 0), $urandom);
        rbus_write_word(local_address(l, TBL_CONTEXT, b, w, 0), $urandom);
        rbus_write_word(local_address(l, TBL_CONTEXT, b, w, 1), $urandom);
        for (int k = 0; k < 4; k++) begin
          rbus_write_word(local_address(l, TBL_COUNTER, b, w, k), $urandom);
        end
        rbus(0, local_address(l, TBL_KEY, b, w, 0), 32'd0, data);
        rbus(0, local_address(l, TBL_CONTEXT, b, w, 0), 32'd0, data);
        rbus(0, local_address(l, TBL_CONTEXT, b, w, 1), 32'd0, data);
        // the snapshot: words 1 to 3 return what word 0's read took, even after a write
        rbus(0, local_address(l, TBL_COUNTER, b, w, 0), 32'd0, data);
        rbus_write_word(local_address(l, TBL_COUNTER, b, w, 2), 32'hA5A5_0000 + 32'(i));
        rbus(0, local_address(l, TBL_COUNTER, b, w, 1), 32'd0, data);
        rbus(0, local_address(l, TBL_COUNTER, b, w, 2), 32'd0, data);
        rbus(0, local_address(l, TBL_COUNTER, b, w, 3), 32'd0, data);
        rbus(0, local_address(l, TBL_COUNTER, b, w, 0), 32'd0, data);
        rbus(0, local_address(l, TBL_COUNTER, b, w, 2), 32'd0, data);
        rbus_write_word(local_address(l, TBL_KEY, b, w, 0), 32'd0);
      end
    end

    // sessions, traffic on one lane while the other takes register accesses
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 3; i++) begin
        add_session(l, 0, 16'd0);
      end
    end
    for (int k = 0; k < 400; k++) begin
      send_session(0, k % 3, 16'(k));
    end
    for (int k = 0; k < 30; k++) begin
      rbus(0, local_address(1, TBL_COUNTER, key_bucket(keys[1][k % 3]), ways[1][k % 3], k % 4), 32'd0, data);
      rbus(0, local_address(1, TBL_CONTEXT, key_bucket(keys[1][k % 3]), ways[1][k % 3], k % 2), 32'd0, data);
    end
    wait_quiet(10000);
    for (int l = 0; l < LANES; l++) begin
      fit_traffic(l, 1);
    end
    wait_quiet(10000);
    drain_and_check("registers");

    // a second reset, with a table read sent during the sweep
    reset_slice(0);
    rbus_expect(S_HOLD_WINDOW, 32'd32, "HOLD_WINDOW after a second reset");
  endtask

  task automatic test_sequence();
    reset_slice(0);
    rbus_write_word(S_HOLD_WINDOW, 32'd6);
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 3; i++) begin
        add_session(l, 1, 16'hFFF0 + 16'(i));
      end
    end
    // swaps, losses, repeats and jumps across the wrap
    random_traffic(600);
    wait_quiet(20000);
    // a replay that is not due is kept
    for (int k = 0; k < 4; k++) begin
      send_session(0, 0, next_ns[0][0] + 16'd2);
      wait_quiet(2000);
      if (pool.first_held() >= 0) begin
        pool.send_replay(pool.first_held(), 0);
      end
      wait_quiet(2000);
      void'(pool.force_some());
      wait_quiet(2000);
      next_ns[0][0] = next_ns[0][0] + 16'd3;
    end
    // stale generations: reinstall a session with packets held
    send_session(1, 1, next_ns[1][1] + 16'd3);
    send_session(1, 1, next_ns[1][1] + 16'd4);
    wait_quiet(2000);
    generation_count++;
    rbus_write_word(local_address(1, TBL_CONTEXT, key_bucket(keys[1][1]), ways[1][1], 0),
                    {1'b0, lanes[1].tables.contexts[key_bucket(keys[1][1])][ways[1][1]][30], 6'(generation_count),
                     1'b1, 7'd0, next_ns[1][1]});
    drain_and_check("stale");
    // no room: fill the pool without returning slots
    rbus_write_word(S_HOLD_WINDOW, 32'd255);
    for (int k = 0; k < 70; k++) begin
      send_session(k % 2, 2, next_ns[k % 2][2] + 16'(2 + k / 2));
    end
    wait_quiet(4000);
    $display("sequence: %0d holds, %0d no-room drops, %0d slots held", holds_total, no_room_total, pool.held_slots());
    if (no_room_total < 70 - POOL_SLOTS) begin
      fail($sformatf("no room: %0d drops with reason 3 for 70 holds", no_room_total));
    end
    drain_and_check("sequence");
    $display("sequence: %0d keep answers", keeps_total);
    if (keeps_total == 0) begin
      fail("no replay was kept");
    end
  endtask

  initial begin
    errors = 0;
    messages = 0;
    cycle = 0;
    latency_max = 0;
    measuring = 0;
    holds_total = 0;
    answers_total = 0;
    no_room_total = 0;
    keeps_total = 0;
    generation_count = 0;
    res_ready_percent = 100;
    results_stalled = 0;
    rbus_busy = 0;
    swept = 0;
    credits_owed = 0;
    rst_n = 1'b0;
    dsc_valid = 1'b0;
    dsc_kind = 1'b0;
    dsc_lane = 1'b0;
    dsc_bucket = '0;
    dsc_key = '0;
    dsc_hdr = '0;
    dsc_meta = '0;
    res_ready = 1'b1;
    pool_credit = 1'b0;
    rbus_valid = 1'b0;
    rbus_write = 1'b0;
    rbus_addr = '0;
    rbus_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    pool = new();
    for (int l = 0; l < LANES; l++) begin
      lanes[l] = new();
      lane_results[l] = 0;
      credits[l] = 0;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("lns_slice_tb: test %s seed %0d clk_core %0.6f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "registers": test_registers();
      "sequence": test_sequence();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d messages, %0d holds, %0d answers, %0d keeps, %0d no room, %0d cycles", test_name, messages,
             holds_total, answers_total, keeps_total, no_room_total, cycle);
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, errors);
      $error("%0d checks failed", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

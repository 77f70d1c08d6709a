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
  logic [15:0]  res_slot;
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
  bit           burst_recording;
  int           burst_latency [$];
  longint       burst_sent [$];
  bit           result_recording;
  int           recorded_kind [LANES][$];
  logic [63:0]  recorded_verdict [LANES][$];
  bit           swept;
  bit           cleared;

  // key writes and their purges
  longint       sent_count [LANES];
  longint       taken_count [LANES];
  bit           purge_due;
  bit           purge_bounded;
  bit           key_write_busy;
  int           purge_lane;
  int           purge_bucket;
  int           purge_way;
  logic [31:0]  purge_key;
  longint       purge_after_least;
  longint       purge_after_most;
  int           purges_total;
  int           purged_slots_total;
  longint       purge_position;
  int           stale_total;

  // last answer of each lane
  int           answer_slot [LANES];
  int           answer_kind [LANES];
  int           answer_reason [LANES];
  bit           answer_query [LANES];

  // result port
  bit           offer_held;
  logic [512:0] offer_fields;

  // register bus
  bit           rbus_busy;
  logic [31:0]  rbus_answer;
  int           rbus_waited;
  int           fence_waited;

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

  // A purge stands where the lane took its key write: after the messages of
  // every descriptor that had left the lane queue when the write was sent,
  // and before those of descriptors sent after its done. The model takes the
  // new key at this point, so the messages on either side are checked
  // against the key that the lane saw.
  function automatic void purge_message();
    int lane;
    int count;
    lane = int'(res_lane);
    purges_total++;
    if (!purge_due || lane != purge_lane) begin
      fail($sformatf("lane %0d sent a purge for bucket %0d way %0d with no key write of its own outstanding", lane,
                     res_bucket, res_way));
      return;
    end
    purge_due = 0;
    if (int'(res_bucket) != purge_bucket || int'(res_way) != purge_way) begin
      fail($sformatf("lane %0d purge names bucket %0d way %0d, the key write was to bucket %0d way %0d", lane, res_bucket,
                     res_way, purge_bucket, purge_way));
    end
    if (taken_count[lane] < purge_after_least) begin
      fail($sformatf("lane %0d purge of bucket %0d way %0d came after %0d descriptor messages, but %0d descriptors had left the queue before the key write",
                     lane, purge_bucket, purge_way, taken_count[lane], purge_after_least));
    end
    purge_position = taken_count[lane];
    lanes[lane].tables.keys[purge_bucket][purge_way] = purge_key;
    count = pool.purge(lane, int'(res_bucket), int'(res_way));
    purged_slots_total = purged_slots_total + count;
  endfunction

  // one message of the result port against the lane model
  function automatic void message(longint now);
    slice_descriptor_t d;
    lane_message_t m;
    int lane;
    bit room;
    messages++;
    lane = int'(res_lane);
    if (res_kind == 2'(MSG_PURGE)) begin
      purge_message();
      return;
    end
    if (decided[lane].size() == 0) begin
      fail($sformatf("lane %0d sent a message with no descriptor outstanding (kind %0d)", lane, res_kind));
      return;
    end
    if (purge_due && purge_bounded && purge_lane == lane && taken_count[lane] >= purge_after_most) begin
      fail($sformatf("lane %0d: the message of a descriptor sent after the done of the key write to bucket %0d way %0d came before its purge",
                     lane, purge_bucket, purge_way));
    end
    d = decided[lane].pop_front();
    taken_count[lane]++;
    if (result_recording && !d.replay) begin
      recorded_kind[lane].push_back(int'(res_kind));
      recorded_verdict[lane].push_back(res_verdict);
    end
    // the output register presented the message at the edge before the one that takes it
    if (now - 1 - d.sent > latency_max && measuring) begin
      latency_max = int'(now - 1 - d.sent);
    end
    if (measuring) begin
      lane_results[lane]++;
    end
    if (burst_recording) begin
      burst_latency.push_back(int'(now - 1 - d.sent));
      burst_sent.push_back(d.sent);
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
          pool.slots[slot].purged = 0;
          pool.slots[slot].lane = lane;
          pool.slots[slot].bucket = int'(res_bucket);
          pool.slots[slot].way = int'(res_way);
          pool.slots[slot].ns = res_ns;
          pool.slots[slot].generation = res_generation;
          pool.slots[slot].length = res_length;
          if (res_force) begin
            int lowest;
            lowest = pool.lowest_slot(lane, int'(res_bucket), int'(res_way), res_generation);
            if (lowest >= 0 && pool.launchable(lowest)) begin
              pool.send_replay(lowest, 1);
            end
          end
        end
      end
      default: begin
        int slot;
        answers_total++;
        slot = int'(res_slot);
        answer_slot[lane] = slot;
        answer_kind[lane] = int'(res_answer);
        answer_reason[lane] = int'(res_reason);
        answer_query[lane] = res_query;
        if (res_answer == 2'(ANS_DROP) && res_reason == 4'(RSN_STALE)) begin
          stale_total++;
        end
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
        if (key_write_busy) begin
          key_write_busy = 0;
          purge_after_most = sent_count[purge_lane];
          purge_bounded = 1;
        end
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
      sent_count[d.lane]++;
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

  // Register bus, one access at a time. As the top does, the bench fences a
  // key write: it launches no replay of the way, waits until none is in
  // flight, and returns only once the lane's purge has come.
  task automatic rbus(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] rdata);
    bit key_write;
    key_write = write && address[15] == 1'b0 && int'(address[13:12]) == TBL_KEY && address[1:0] == 2'd0;
    if (key_write) begin
      pool.fence(int'(address[14]), int'(address[11:4]), int'(address[3:2]));
      fence_waited = 0;
      while (pool.way_in_flight(int'(address[14]), int'(address[11:4]), int'(address[3:2])) > 0) begin
        @(negedge clk_core);
        fence_waited++;
        if (fence_waited > 5000) begin
          fail($sformatf("replays of the way of %04h still in flight after 5000 cycles", address));
          break;
        end
      end
    end
    @(negedge clk_core);
    rbus_valid = 1'b1;
    rbus_write = write;
    rbus_addr = address;
    rbus_wdata = data;
    rbus_busy = 1;
    if (key_write) begin
      purge_due = 1;
      purge_bounded = 0;
      key_write_busy = 1;
      purge_lane = int'(address[14]);
      purge_bucket = int'(address[11:4]);
      purge_way = int'(address[3:2]);
      purge_key = data;
      purge_after_least = sent_count[purge_lane] - (4 - credits[purge_lane]);
    end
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
    if (key_write) begin
      rbus_waited = 0;
      while (purge_due) begin
        @(negedge clk_core);
        rbus_waited++;
        if (rbus_waited > 5000) begin
          fail($sformatf("no purge for the key write to %04h", address));
          purge_due = 0;
          pool.fenced = 0;
        end
      end
    end
    // the model follows the access when it is done, and a key write at its purge
    if (address[15] == 1'b0 && !key_write) begin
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
      sent_count[l] = 0;
      taken_count[l] = 0;
    end
    pool.clear();
    credits_owed = 0;
    purge_due = 0;
    key_write_busy = 0;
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

  function automatic logic [31:0] bucket_key(int lane, int bucket);
    logic [31:0] key;
    for (int tries = 0; tries < 1000000; tries++) begin
      key = $urandom;
      if (key[31:16] != 0 && key[15:0] != 0 && key_lane(key) % 2 == lane && key_bucket(key) == bucket) begin
        return key;
      end
    end
    fail($sformatf("no key for lane %0d bucket %0d", lane, bucket));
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

  // Bursts of one to four descriptors in consecutive cycles, each into lane 0
  // after it has been idle for 30 cycles, with nothing else at the ports.
  task automatic test_burst();
    int worst [4];
    int overall;
    int waited;
    string text;
    reset_slice(-1);
    add_session(0, 1, 16'($urandom));
    add_session(0, 0, 16'($urandom));
    wait_quiet(1000);
    worst = '{0, 0, 0, 0};
    overall = 0;
    for (int round = 0; round < 3; round++) begin
      for (int size = 1; size <= 4; size++) begin
        waited = 0;
        while (decided[0].size() + fresh[0].size() > 0 && waited < 1000) begin
          @(posedge clk_core);
          waited++;
        end
        repeat (30) @(posedge clk_core);
        if (credits[0] != 4) begin
          fail($sformatf("lane 0 holds %0d credits after 30 idle cycles", credits[0]));
        end
        burst_latency.delete();
        burst_sent.delete();
        burst_recording = 1;
        for (int k = 0; k < size; k++) begin
          send_session(0, k % 2, next_ns[0][k % 2]);
          next_ns[0][k % 2] = next_ns[0][k % 2] + 16'd1;
        end
        waited = 0;
        while (decided[0].size() + fresh[0].size() > 0 && waited < 200) begin
          @(posedge clk_core);
          waited++;
        end
        burst_recording = 0;
        if (burst_latency.size() != size) begin
          fail($sformatf("burst of %0d: %0d results within 200 cycles", size, burst_latency.size()));
          continue;
        end
        text = "";
        for (int k = 0; k < size; k++) begin
          if (burst_sent[k] != burst_sent[0] + k) begin
            fail($sformatf("burst of %0d: descriptor %0d sent at edge %0d, not in the cycle after the one before it", size,
                           k + 1, burst_sent[k]));
          end
          if (burst_latency[k] > worst[k]) begin
            worst[k] = burst_latency[k];
          end
          if (burst_latency[k] > overall) begin
            overall = burst_latency[k];
          end
          text = {text, $sformatf(" %0d", burst_latency[k])};
        end
        $display("burst of %0d, round %0d: latency%s cycles", size, round + 1, text);
      end
    end
    for (int k = 0; k < 4; k++) begin
      $display("FIGURE burst_latency_position_%0d_cycles %0d", k + 1, worst[k]);
    end
    $display("FIGURE burst_latency_worst_cycles %0d", overall);
    if (overall > 10) begin
      $display("LIMIT lane latency 10 cycles: worst %0d cycles, MISS", overall);
    end else begin
      $display("LIMIT lane latency 10 cycles: worst %0d cycles, met", overall);
    end
    wait_quiet(1000);
    drain_and_check("burst");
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
    test_key_row();
    test_fit_limit();

    // a second reset, with a table read sent during the sweep
    reset_slice(0);
    rbus_expect(S_HOLD_WINDOW, 32'd32, "HOLD_WINDOW after a second reset");
  endtask

  function automatic string outcome(int errors_before);
    if (errors == errors_before) begin
      return "checked";
    end
    return "failed";
  endfunction

  function automatic int held_slot(int lane, int bucket, int way, logic [15:0] ns);
    foreach (pool.slots[i]) begin
      if (pool.slots[i].valid && !pool.slots[i].in_flight && pool.in_way(i, lane, bucket, way) && pool.slots[i].ns == ns) begin
        return i;
      end
    end
    return -1;
  endfunction

  // context words 0 and 1 and the four counter words of a session
  task automatic session_words(input int lane, input int index, output logic [31:0] words [6]);
    int bucket;
    bucket = key_bucket(keys[lane][index]);
    rbus(0, local_address(lane, TBL_CONTEXT, bucket, ways[lane][index], 0), 32'd0, words[0]);
    rbus(0, local_address(lane, TBL_CONTEXT, bucket, ways[lane][index], 1), 32'd0, words[1]);
    for (int k = 0; k < 4; k++) begin
      rbus(0, local_address(lane, TBL_COUNTER, bucket, ways[lane][index], k), 32'd0, words[2 + k]);
    end
  endtask

  // A replay marked purged for an installed, sequenced session of the
  // replay's own generation, due in lane 0 (software has moved E onto its Ns)
  // and forced in lane 1. Either would be delivered without the mark.
  task automatic test_purged_replay();
    logic [31:0] words_before [6];
    logic [31:0] words_after [6];
    logic [63:0] context_value;
    logic [15:0] expected;
    int errors_before;
    int bucket;
    int way;
    int slot;
    errors_before = errors;
    for (int lane = 0; lane < LANES; lane++) begin
      bucket = key_bucket(keys[lane][0]);
      way = ways[lane][0];
      expected = lanes[lane].tables.contexts[bucket][way][15:0];
      send_session(lane, 0, expected + 16'd2);
      wait_quiet(2000);
      slot = held_slot(lane, bucket, way, expected + 16'd2);
      if (slot < 0) begin
        fail($sformatf("purged replay: Ns %04h of lane %0d was not held", expected + 16'd2, lane));
        continue;
      end
      if (lane == 0) begin
        context_value = lanes[lane].tables.contexts[bucket][way];
        rbus_write_word(local_address(lane, TBL_CONTEXT, bucket, way, 0), {context_value[31:16], expected + 16'd2});
      end
      session_words(lane, 0, words_before);
      answer_slot[lane] = -1;
      pool.slots[slot].purged = 1;
      pool.send_replay(slot, lane == 1);
      wait_quiet(2000);
      if (answer_slot[lane] != slot || answer_kind[lane] != ANS_DROP || answer_reason[lane] != RSN_STALE ||
          answer_query[lane]) begin
        fail($sformatf("purged replay in lane %0d: slot %0d answer %0d reason %0d query %0d, expected slot %0d dropped with reason 6 and no query",
                       lane, answer_slot[lane], answer_kind[lane], answer_reason[lane], answer_query[lane], slot));
      end
      if (pool.slots[slot].valid) begin
        fail($sformatf("purged replay in lane %0d: slot %0d still held after the answer", lane, slot));
      end
      session_words(lane, 0, words_after);
      for (int k = 0; k < 6; k++) begin
        if (words_after[k] !== words_before[k]) begin
          fail($sformatf("purged replay in lane %0d: %s word %0d reads %08h after the answer, %08h before it", lane,
                         k < 2 ? "context" : "counter", k < 2 ? k : k - 2, words_after[k], words_before[k]));
        end
      end
      if (words_before[0][22:16] != 7'd1) begin
        fail($sformatf("purged replay in lane %0d: held count %0d before the replay, expected 1", lane, words_before[0][22:16]));
      end

      // the pool holds nothing for the session now, so software clears its held count
      context_value = lanes[lane].tables.contexts[bucket][way];
      context_value[22:16] = 7'd0;
      rbus_write_word(local_address(lane, TBL_CONTEXT, bucket, way, 0), context_value[31:0]);
      next_ns[lane][0] = context_value[15:0];
    end
    $display("CASE purged replay %s: a purged replay of a sequenced session of its own generation, due in lane 0 and forced in lane 1, dropped with reason 6, E, held count and counters unchanged",
             outcome(errors_before));
  endtask

  // A key write of zero to a way with three packets held, sent while a
  // fourth packet of the session and traffic of another session of the lane
  // wait in the lane queue, and while a forced replay of the lowest entry is
  // in flight. The write waits for that replay, every entry held before the
  // write comes back purged, and a new session in the way with the same
  // generation and E sees none of them.
  task automatic test_removal();
    logic [31:0] words [6];
    logic [63:0] context_value;
    logic [31:0] key;
    logic [15:0] expected;
    int errors_before;
    int lane;
    int bucket;
    int way;
    int stale_before;
    int purged_before;
    errors_before = errors;
    lane = 1;
    bucket = key_bucket(keys[lane][1]);
    way = ways[lane][1];
    context_value = lanes[lane].tables.contexts[bucket][way];
    expected = context_value[15:0];
    send_session(lane, 1, expected + 16'd1);
    send_session(lane, 1, expected + 16'd3);
    send_session(lane, 1, expected + 16'd4);
    wait_quiet(2000);
    if (pool.held_slots() != 3) begin
      fail($sformatf("removal: %0d slots held before the key write, expected 3", pool.held_slots()));
    end

    // removal behind traffic
    next_ns[lane][2] = lanes[lane].tables.contexts[key_bucket(keys[lane][2])][ways[lane][2]][15:0];
    send_session(lane, 1, expected + 16'd5);
    for (int k = 0; k < 20; k++) begin
      send_session(lane, 2, next_ns[lane][2]);
      next_ns[lane][2] = next_ns[lane][2] + 16'd1;
    end
    repeat (4) @(posedge clk_core);
    if (!pool.force_some()) begin
      fail("removal: nothing held to force");
    end
    stale_before = stale_total;
    purged_before = purged_slots_total;
    rbus_write_word(local_address(lane, TBL_KEY, bucket, way, 0), 32'd0);
    $display("removal: the key write waited %0d cycles for the forced replay, its purge came after descriptor message %0d of lane %0d, %0d to %0d allowed",
             fence_waited, purge_position, lane, purge_after_least, purge_after_most);
    if (fence_waited == 0) begin
      fail("removal: the key write found no replay of its way in flight");
    end
    wait_quiet(2000);
    if (pool.held_slots() != 0) begin
      fail($sformatf("removal: %0d slots still held after the purge", pool.held_slots()));
    end
    $display("removal: %0d held entries purged, %0d answers with reason 6", purged_slots_total - purged_before,
             stale_total - stale_before);
    if (purged_slots_total - purged_before < 3 || stale_total - stale_before != purged_slots_total - purged_before) begin
      fail($sformatf("removal: %0d entries purged and %0d answers with reason 6, expected at least 3 and one answer for each",
                     purged_slots_total - purged_before, stale_total - stale_before));
    end
    rbus(0, local_address(lane, TBL_CONTEXT, bucket, way, 0), 32'd0, words[0]);
    if (words[0][15:0] != expected + 16'd2) begin
      fail($sformatf("removal: E reads %04h after the forced replay and the purged drops, expected %04h", words[0][15:0],
                     expected + 16'd2));
    end

    // a new session in the way, same generation and E
    key = bucket_key(lane, bucket);
    for (int k = 0; k < 4; k++) begin
      rbus_write_word(local_address(lane, TBL_COUNTER, bucket, way, k), 32'd0);
    end
    context_value[22:16] = 7'd0;
    rbus_write_word(local_address(lane, TBL_CONTEXT, bucket, way, 0), context_value[31:0]);
    rbus_write_word(local_address(lane, TBL_CONTEXT, bucket, way, 1), context_value[63:32]);
    rbus_write_word(local_address(lane, TBL_KEY, bucket, way, 0), key);
    keys[lane][1] = key;
    send_session(lane, 1, expected + 16'd1);
    send_session(lane, 1, expected);
    wait_quiet(2000);
    send_session(lane, 1, expected + 16'd2);
    next_ns[lane][1] = expected + 16'd3;
    wait_quiet(2000);
    session_words(lane, 1, words);
    if (words[0][22:0] != {7'd0, expected + 16'd3} || words[3][31:16] != 16'd3 || words[4] != 32'd0 ||
        words[5] != 32'h0000_0100) begin
      fail($sformatf("removal: new session reads E %04h held %0d, %0d packets, %0d sequence drops, %0d held on arrival, expected E %04h, 3 packets, 1 held",
                     words[0][15:0], words[0][22:16], {words[4][15:0], words[3][31:16]}, {words[5][7:0], words[4][31:16]},
                     words[5][31:8], expected + 16'd3));
    end
    $display("CASE removal %s: a key write of zero waited for a forced replay of its way, the packets still held came back purged and were dropped with reason 6, and a new session of the same generation and E in the way counted only its own three packets",
             outcome(errors_before));
  endtask

  // A key write merges its word into the bucket's hash row and writes the
  // whole row back, so it also rewrites the other three keys of the bucket.
  // We check every bit of the row with all ones and then zero, then install
  // four sessions, way 2 first with bit 5 of its key set.
  task automatic test_key_row();
    logic [31:0] row [4];
    logic [15:0] subscriber [4];
    logic [63:0] context_value;
    int order [4];
    int errors_before;
    int bucket;
    bit usable;
    errors_before = errors;
    order = '{2, 0, 1, 3};
    result_recording = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      usable = 0;
      while (!usable) begin
        bucket = $urandom_range(255);
        usable = 1;
        foreach (keys[lane][i]) begin
          usable = usable && key_bucket(keys[lane][i]) != bucket;
        end
      end

      // ones, then zero
      foreach (order[i]) begin
        rbus_write_word(local_address(lane, TBL_KEY, bucket, order[i], 0), 32'hFFFF_FFFF);
      end
      for (int way = 0; way < 4; way++) begin
        rbus_expect(local_address(lane, TBL_KEY, bucket, way, 0), 32'hFFFF_FFFF, "key row of ones");
      end
      foreach (order[i]) begin
        rbus_write_word(local_address(lane, TBL_KEY, bucket, order[i], 0), 32'd0);
      end
      for (int way = 0; way < 4; way++) begin
        rbus_expect(local_address(lane, TBL_KEY, bucket, way, 0), 32'd0, "key row of zeros");
      end

      // four sessions of the bucket
      for (int way = 0; way < 4; way++) begin
        usable = 0;
        while (!usable) begin
          row[way] = bucket_key(lane, bucket);
          usable = way != 2 || row[way][5];
          for (int other = 0; other < way; other++) begin
            usable = usable && row[way] != row[other];
          end
        end
      end
      foreach (order[i]) begin
        int way;
        way = order[i];
        generation_count++;
        subscriber[way] = 16'($urandom);
        context_value = make_context(16'd0, 0, 6'(generation_count), 0, subscriber[way], 16'($urandom));
        for (int word = 0; word < 4; word++) begin
          rbus_write_word(local_address(lane, TBL_COUNTER, bucket, way, word), 32'd0);
        end
        rbus_write_word(local_address(lane, TBL_CONTEXT, bucket, way, 0), context_value[31:0]);
        rbus_write_word(local_address(lane, TBL_CONTEXT, bucket, way, 1), context_value[63:32]);
        rbus_write_word(local_address(lane, TBL_KEY, bucket, way, 0), row[way]);
        rbus_expect(local_address(lane, TBL_KEY, bucket, 2, 0), row[2],
                    $sformatf("way 2 key after the key write to way %0d", way));
      end
      for (int way = 0; way < 4; way++) begin
        rbus_expect(local_address(lane, TBL_KEY, bucket, way, 0), row[way], "key row of four sessions");
      end

      // one lookup in each way
      recorded_kind[lane].delete();
      recorded_verdict[lane].delete();
      for (int way = 0; way < 4; way++) begin
        send_packet(lane, row[way], traffic::data_fields(row[way], 16'($urandom), 0), 16'($urandom));
      end
      wait_quiet(2000);
      for (int way = 0; way < 4; way++) begin
        if (!recorded_as(lane, way, ACT_DELIVER, RSN_NONE) || recorded_verdict[lane][way][53:38] != subscriber[way]) begin
          fail($sformatf("key row: lane %0d way %0d key %08h in bucket %0d gave %s, expected a delivery for subscriber %04h",
                         lane, way, row[way], bucket, recorded_text(lane, way), subscriber[way]));
        end
      end

      // removal of the other three
      for (int i = 1; i < 4; i++) begin
        rbus_write_word(local_address(lane, TBL_KEY, bucket, order[i], 0), 32'd0);
      end
      rbus_expect(local_address(lane, TBL_KEY, bucket, 2, 0), row[2], "way 2 key after the other three were removed");
      recorded_kind[lane].delete();
      recorded_verdict[lane].delete();
      send_packet(lane, row[2], traffic::data_fields(row[2], 16'($urandom), 0), 16'($urandom));
      send_packet(lane, row[0], traffic::data_fields(row[0], 16'($urandom), 0), 16'($urandom));
      wait_quiet(2000);
      if (!recorded_as(lane, 0, ACT_DELIVER, RSN_NONE)) begin
        fail($sformatf("key row: lane %0d way 2 key %08h gave %s after the other three were removed, expected a delivery",
                       lane, row[2], recorded_text(lane, 0)));
      end
      if (!recorded_as(lane, 1, ACT_DROP, RSN_NO_SESSION)) begin
        fail($sformatf("key row: lane %0d removed key %08h gave %s, expected reason 1", lane, row[0], recorded_text(lane, 1)));
      end
      rbus_write_word(local_address(lane, TBL_KEY, bucket, 2, 0), 32'd0);
    end
    result_recording = 0;
    $display("CASE key row %s: all ones and then zero in the four ways of a bucket of each lane, then four sessions installed way 2 first with bit 5 of its key set, the keys read back after each key write and each found by lookup, way 2 still found after the other three were removed",
             outcome(errors_before));
  endtask

  // Inner offsets of 16 and 17 in each lane, with and without L and the
  // address and control field, with a full and a compressed protocol. The
  // packets carry no S bit, so every one gets a result.
  task automatic test_fit_limit();
    logic [15:0] protocols [3];
    header_fields_t f;
    decoded_t decoded;
    int offsets [$];
    int actions [$];
    int reasons [$];
    int errors_before;
    errors_before = errors;
    protocols = '{16'h0021, 16'h0057, 16'hC021};
    result_recording = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      recorded_kind[lane].delete();
      recorded_verdict[lane].delete();
      offsets.delete();
      actions.delete();
      reasons.delete();
      for (int form = 0; form < 8; form++) begin
        foreach (protocols[p]) begin
          for (int offset = 16; offset <= 17; offset++) begin
            f = default_fields(keys[lane][0]);
            f.l = form[0];
            f.address_control = form[1];
            f.protocol_compressed = form[2];
            f.protocol = protocols[p];
            f.o = 1;
            f.offset_size = 16'd0;
            decoded = decode(build_header(f));
            f.offset_size = 16'(offset - decoded.inner_offset);
            send_packet(lane, keys[lane][0], f, peers[lane][0]);
            offsets.push_back(offset);
            if (offset > 16) begin
              actions.push_back(ACT_CONTROL);
              reasons.push_back(RSN_NO_FIT);
            end else if (protocols[p] == 16'hC021) begin
              actions.push_back(ACT_CONTROL);
              reasons.push_back(RSN_CONTROL_PROTOCOL);
            end else begin
              actions.push_back(ACT_DELIVER);
              reasons.push_back(RSN_NONE);
            end
          end
        end
      end
      wait_quiet(4000);
      foreach (offsets[i]) begin
        if (!recorded_as(lane, i, actions[i], reasons[i])) begin
          fail($sformatf("fit limit: lane %0d packet %0d at inner offset %0d: %s, expected action %0d reason %0d", lane, i,
                         offsets[i], recorded_text(lane, i), actions[i], reasons[i]));
        end
      end
    end
    result_recording = 0;
    $display("CASE fit limit %s: inner offsets of 16 and 17 in each lane, with and without L and the address and control field, full and compressed protocols, IPv4, IPv6 and LCP, delivered or reason 8 at 16 and reason 9 at 17",
             outcome(errors_before));
  endtask

  // a recorded message of a lane is a result with this action and reason
  function automatic bit recorded_as(int lane, int index, int action, int reason);
    return index < recorded_kind[lane].size() && recorded_kind[lane][index] == MSG_RESULT &&
           int'(recorded_verdict[lane][index][1:0]) == action && int'(recorded_verdict[lane][index][5:2]) == reason;
  endfunction

  function automatic string recorded_text(int lane, int index);
    if (index >= recorded_kind[lane].size()) begin
      return "no message";
    end
    return $sformatf("kind %0d %s", recorded_kind[lane][index], verdict_text(recorded_verdict[lane][index]));
  endfunction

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
    test_purged_replay();
    test_removal();
    drain_and_check("removal");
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
    burst_recording = 0;
    result_recording = 0;
    purge_due = 0;
    purge_bounded = 0;
    key_write_busy = 0;
    purges_total = 0;
    purged_slots_total = 0;
    stale_total = 0;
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
      sent_count[l] = 0;
      taken_count[l] = 0;
      answer_slot[l] = -1;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("lns_slice_tb: test %s seed %0d clk_core %0.6f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "stalls": test_stalls();
      "registers": test_registers();
      "sequence": test_sequence();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d messages, %0d holds, %0d answers, %0d keeps, %0d no room, %0d purges marking %0d slots, %0d cycles",
             test_name, messages, holds_total, answers_total, keeps_total, no_room_total, purges_total, purged_slots_total,
             cycle);
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, errors);
      $error("%0d checks failed", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// Self-checking testbench of lns_engine
`timescale 1ns/1ps
module lns_engine_tb;
  import lns_ref_pkg::*;

  // clocks and resets
  real    period_ns;
  real    reg_period_ns;
  logic   clk_core;
  logic   clk_reg;
  logic   rst_core_n;
  logic   rst_reg_n;
  longint cycle;
  longint reg_cycle;

  // ports
  logic         ing_valid [4];
  logic         ing_ready [4];
  logic [511:0] ing_hdr [4];
  logic [63:0]  ing_meta [4];
  logic         egr_valid [4];
  logic         egr_ready [4];
  logic [383:0] egr_hdr [4];
  logic [63:0]  egr_verdict [4];
  logic         reg_req;
  logic         reg_write;
  logic [23:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  lns_engine dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_hdr(ing_hdr[0]),
    .ing0_meta(ing_meta[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_hdr(ing_hdr[1]),
    .ing1_meta(ing_meta[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_ready(ing_ready[2]),
    .ing2_hdr(ing_hdr[2]),
    .ing2_meta(ing_meta[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_ready(ing_ready[3]),
    .ing3_hdr(ing_hdr[3]),
    .ing3_meta(ing_meta[3]),
    .egr0_valid(egr_valid[0]),
    .egr0_ready(egr_ready[0]),
    .egr0_hdr(egr_hdr[0]),
    .egr0_verdict(egr_verdict[0]),
    .egr1_valid(egr_valid[1]),
    .egr1_ready(egr_ready[1]),
    .egr1_hdr(egr_hdr[1]),
    .egr1_verdict(egr_verdict[1]),
    .egr2_valid(egr_valid[2]),
    .egr2_ready(egr_ready[2]),
    .egr2_hdr(egr_hdr[2]),
    .egr2_verdict(egr_verdict[2]),
    .egr3_valid(egr_valid[3]),
    .egr3_ready(egr_ready[3]),
    .egr3_hdr(egr_hdr[3]),
    .egr3_verdict(egr_verdict[3]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  engine_scoreboard sb;
  string test_name;
  int seed;
  int bench_errors;

  // ingress drivers
  packet_c txq [4][$];
  packet_c presented [4];
  int      presented_index [4];
  bit      taken [4];
  int      gap_percent [4];
  int      change_percent [4];
  int      offer_rate [4];
  int      offer_period [4];
  longint  offer_from [4];

  // egress control
  int      ready_percent [4];
  bit      egress_stall [4];

  // measurement
  bit      measuring;
  longint  measure_results;
  longint  lane_count [GLOBAL_LANES];
  longint  lane_first [GLOBAL_LANES];
  longint  lane_last [GLOBAL_LANES];
  longint  last_result_cycle;
  longint  measure_accepted [4];

  // reorder runs
  bit      watch_order;
  longint  watch_start;
  longint  first_no_room_at;
  packet_c case_packets [$];
  logic [15:0] case_first [$];
  int      case_sent [$];
  int      case_results;
  int      case_no_room;
  int      case_forced;

  // reset tracking
  bit      core_reset_on;
  bit      cleared;
  int      core_edges;
  int      core_release_edges;
  bit      core_sweeping;
  bit      reg_reset_on;
  int      reg_edges;
  bit      out_of_reset;
  bit      ready_early_seen [4];
  bit      ready_late_seen [4];
  bit      ack_late_seen;
  bit      transfer_late_seen;
  realtime core_edge_at;
  realtime reg_edge_at;
  realtime core_asserted_at;
  realtime reg_asserted_at;
  int      ready_falls;
  int      ack_falls;
  int      ready_fall_edge;
  int      ack_fall_edge;
  realtime reg_released_at;
  int      reg_reset_seen;
  realtime core_released_at;

  // register port
  bit      reg_last_ack;
  bit      reg_last_request;
  bit      reg_request_before;
  int      reg_timeout_cycles;

  // configuration written by the bench
  logic [3:0]  hold_limit;
  logic [6:0]  low_slots;
  logic [15:0] tick_cycles;
  logic [5:0]  next_generation;
  bit          key_used [logic [31:0]];

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 100) begin
      $display("CHECK FAILED at %0t: %s", $realtime, text);
    end
  endfunction

  // clocks
  initial begin
    real core_high;
    real core_low;
    clk_core = 1'b0;
    clk_reg = 1'b0;
    period_ns = 0.711111;
    void'($value$plusargs("period_ns=%f", period_ns));
    reg_period_ns = 4.0;
    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = period_ns - core_high;
    fork
      forever begin
        #(core_low);
        core_edge_at = $realtime;
        clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
      end
      begin
        #(1.37);
        forever begin
          #(reg_period_ns / 2.0);
          if (!clk_reg) begin
            reg_edge_at = $realtime;
          end
          clk_reg = ~clk_reg;
        end
      end
    join_none
  end

  // watchdog
  initial begin
    longint limit_cycles;
    limit_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", limit_cycles));
    wait (cycle >= limit_cycles);
    $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
    $error("watchdog");
    $finish;
  end

  // ingress and egress monitor, sampled before the edge updates the design
  always @(posedge clk_core) begin
    packet_c p;
    cycle++;
    if (core_reset_on) begin
      core_edges++;
      if (core_edges == 6) begin
        sb.core_reset();
      end
      // Until the first core reset has passed its synchronizer, the egress
      // flops hold their power-up state, which is not judged.
      if (core_edges > 5) begin
        cleared = 1;
      end
    end
    if (core_sweeping) begin
      core_release_edges++;
      if (core_release_edges > 256) begin
        core_sweeping = 0;
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (out_of_reset && $isunknown(ing_ready[c])) begin
        fail($sformatf("ing%0d_ready unknown", c));
      end
      // the monitor sees the value that the previous edge left, so edge six shows the state after the fifth
      if (ing_ready[c] === 1'b1 && core_reset_on && core_edges > 5 && !ready_late_seen[c]) begin
        ready_late_seen[c] = 1;
        fail($sformatf("ing%0d_ready still high after the fifth clk_core edge of a core reset", c));
      end
      if (ing_valid[c] && ing_ready[c] === 1'b1 && core_reset_on && core_edges > 5 && !transfer_late_seen) begin
        transfer_late_seen = 1;
        fail($sformatf("ingress %0d completed a transfer at edge %0d of a core reset", c, core_edges));
      end
      if (ing_ready[c] === 1'b1 && core_sweeping && !ready_early_seen[c]) begin
        ready_early_seen[c] = 1;
        fail($sformatf("ing%0d_ready high %0d edges after rst_core_n rose, before a 256-cycle sweep could end", c,
                       core_release_edges - 1));
      end
      if (ing_valid[c] && ing_ready[c] === 1'b1) begin
        p = presented[c];
        sb.accept(p, cycle);
        taken[c] = 1;
        if (measuring) begin
          measure_accepted[c]++;
        end
        if (core_reset_on) begin
          p.state = PKT_DISCARDED;
          sb.outstanding--;
          sb.discarded++;
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (out_of_reset && $isunknown(egr_valid[s])) begin
        fail($sformatf("egr%0d_valid unknown", s));
      end
      if (egr_valid[s] === 1'b1 && egr_ready[s] && cleared) begin
        sb.result(s, egr_hdr[s], egr_verdict[s], cycle, 0);
        last_result_cycle = cycle;
        if (watch_order && sb.packets.exists(int'(egr_verdict[s][37:14]))) begin
          p = sb.packets[int'(egr_verdict[s][37:14])];
          if (p.session != null && egr_verdict[s][1:0] == 2'd0) begin
            p.session.egress_order.push_back(p.dec.ns);
          end
          if (egr_verdict[s][5:2] == 4'(RSN_NO_ROOM) && first_no_room_at < 0) begin
            first_no_room_at = cycle - watch_start;
          end
        end
        if (measuring && sb.packets.exists(int'(egr_verdict[s][37:14]))) begin
          int g;
          measure_results++;
          g = sb.packets[int'(egr_verdict[s][37:14])].lane;
          if (lane_count[g] == 0) begin
            lane_first[g] = cycle;
          end
          lane_count[g]++;
          lane_last[g] = cycle;
        end
      end
    end
  end

  // offer in every period-th cycle from a start where a period is set, else
  // the offer rate in parts of 10,000 where set, else the gap in percent
  function automatic bit offered(int c);
    if (offer_period[c] > 0) begin
      return cycle >= offer_from[c] && (cycle - offer_from[c]) % offer_period[c] == 0;
    end
    if (offer_rate[c] > 0) begin
      return $urandom_range(9999) < offer_rate[c];
    end
    return $urandom_range(99) >= gap_percent[c];
  endfunction

  // ingress and egress drivers
  always @(negedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (taken[c]) begin
        txq[c].delete(presented_index[c]);
        presented[c] = null;
        taken[c] = 0;
      end
      presented_index[c] = 0;
      if (txq[c].size() > 0 && offered(c)) begin
        if (presented[c] != null && txq[c].size() > 1 && $urandom_range(99) < change_percent[c]) begin
          if (txq[c][1].dec.key != txq[c][0].dec.key) begin
            presented_index[c] = 1;
          end
        end
        presented[c] = txq[c][presented_index[c]];
        ing_valid[c] = 1'b1;
        ing_hdr[c] = presented[c].hdr;
        ing_meta[c] = presented[c].meta;
      end else begin
        presented[c] = null;
        ing_valid[c] = 1'b0;
        ing_hdr[c] = {16{$urandom}};
        ing_meta[c] = {2{$urandom}};
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (egress_stall[s]) begin
        egr_ready[s] = 1'b0;
      end else if (ready_percent[s] >= 100) begin
        egr_ready[s] = 1'b1;
      end else begin
        egr_ready[s] = $urandom_range(99) < ready_percent[s];
      end
    end
  end

  // register port monitor
  always @(posedge clk_reg) begin
    reg_cycle++;
    if (reg_reset_on) begin
      reg_edges++;
    end
    reg_reset_seen = !rst_reg_n ? 3 : (reg_reset_seen > 0 ? reg_reset_seen - 1 : 0);
    if (out_of_reset && $isunknown(reg_ack)) begin
      fail("reg_ack unknown");
    end
    if (reg_ack === 1'b1 && reg_reset_on && reg_edges > 5 && !ack_late_seen) begin
      ack_late_seen = 1;
      fail($sformatf("reg_ack still high after the fifth clk_reg edge of a register reset (%s)",
                     reg_req ? "an access completed" : "request low"));
    end
    // the port samples the request in a flop, so its answer follows the request of two edges back
    if (reg_ack === 1'b1 && !reg_last_ack && !reg_request_before && !reg_reset_on && rst_reg_n && reg_reset_seen == 0) begin
      fail($sformatf("reg_ack rose without a request (register reset released at %0t, core reset released at %0t)",
                     reg_released_at, core_released_at));
    end
    if (reg_ack === 1'b0 && reg_last_ack && reg_request_before && reg_last_request && rst_reg_n && !reg_reset_on) begin
      fail("reg_ack fell while the request was still high");
    end
    reg_last_ack = reg_ack === 1'b1;
    reg_request_before = reg_last_request;
    reg_last_request = reg_req;
  end

  // Ready and acknowledge are flops, so they change only at an edge of their
  // clock, also when a raw reset falls between edges.
  for (genvar c = 0; c < 4; c++) begin : g_ready_edge
    always @(ing_ready[c]) begin
      if ($realtime > 0.0 && $realtime != core_edge_at) begin
        fail($sformatf("ing%0d_ready changed to %b between clk_core edges", c, ing_ready[c]));
      end
      if (ing_ready[c] === 1'b0 && core_reset_on && $realtime > core_asserted_at) begin
        ready_falls++;
        if (core_edges > ready_fall_edge) begin
          ready_fall_edge = core_edges;
        end
      end
    end
  end

  always @(reg_ack) begin
    if ($realtime > 0.0 && $realtime != reg_edge_at) begin
      fail($sformatf("reg_ack changed to %b between clk_reg edges", reg_ack));
    end
    if (reg_ack === 1'b0 && reg_reset_on && $realtime > reg_asserted_at) begin
      ack_falls++;
      if (reg_edges > ack_fall_edge) begin
        ack_fall_edge = reg_edges;
      end
    end
  end

  // register accesses: four-phase, driven and sampled on the falling edge
  task automatic reg_serve(input bit write, input logic [23:0] address, input logic [31:0] data,
                           output logic [31:0] rdata, output bit done);
    int waited;
    done = 0;
    rdata = '0;
    @(negedge clk_reg);
    waited = 0;
    while (reg_ack !== 1'b0 || !rst_reg_n) begin
      @(negedge clk_reg);
      waited++;
      if (waited > reg_timeout_cycles) begin
        fail($sformatf("reg_ack stuck high before access to %06h", address));
        return;
      end
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > reg_timeout_cycles) begin
        fail($sformatf("no acknowledge for %s of %06h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        return;
      end
      if (reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > reg_timeout_cycles) begin
        fail($sformatf("acknowledge of %06h never fell", address));
        return;
      end
    end
    done = 1;
  endtask

  // requests queue up for the one process that drives the port
  bit          request_write [$];
  logic [23:0] request_address [$];
  logic [31:0] request_data [$];
  logic [31:0] answer_data [longint];
  bit          answer_done [longint];
  longint      requests_taken;
  longint      requests_served;

  initial begin
    logic [31:0] rdata;
    bit done;
    requests_taken = 0;
    requests_served = 0;
    forever begin
      wait (request_write.size() > 0);
      reg_serve(request_write[0], request_address[0], request_data[0], rdata, done);
      answer_data[requests_served + 1] = rdata;
      answer_done[requests_served + 1] = done;
      void'(request_write.pop_front());
      void'(request_address.pop_front());
      void'(request_data.pop_front());
      requests_served++;
    end
  end

  task automatic reg_access(input bit write, input logic [23:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    longint ticket;
    requests_taken++;
    ticket = requests_taken;
    request_write.push_back(write);
    request_address.push_back(address);
    request_data.push_back(data);
    wait (requests_served >= ticket);
    rdata = answer_data[ticket];
    done = answer_done[ticket];
  endtask

  task automatic reg_wr(input logic [23:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1, address, data, unused, done);
    if (!done) begin
      fail($sformatf("write of %06h did not complete", address));
    end
  endtask

  task automatic reg_rd(input logic [23:0] address, output logic [31:0] data);
    bit done;
    reg_access(0, address, 32'd0, data, done);
    if (!done) begin
      fail($sformatf("read of %06h did not complete", address));
    end
  endtask

  task automatic reg_expect(input logic [23:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_rd(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: %06h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // configuration
  task automatic configure(input logic [3:0] limit, input logic [6:0] low, input logic [15:0] tick);
    hold_limit = limit;
    low_slots = low;
    tick_cycles = tick;
    reg_wr(A_HOLD_LIMIT, {28'd0, limit});
    reg_wr(A_LOW_SLOTS, {25'd0, low});
    reg_wr(A_TICK_CYCLES, {16'd0, tick});
  endtask

  task automatic set_window(input int slice, input logic [7:0] window);
    reg_wr(slice_address(slice, S_HOLD_WINDOW), {24'd0, window});
    sb.window[slice] = window;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while (txq[0].size() + txq[1].size() + txq[2].size() + txq[3].size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("ingress queues did not drain");
        return;
      end
    end
  endtask

  // until nothing is queued and no result has left for a while
  task automatic wait_quiet(input int still);
    longint drained;
    wait_sent(40000);
    drained = cycle;
    while (cycle - drained < still || cycle - last_result_cycle < still) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_outstanding(input int limit, input string where);
    int waited;
    wait_sent(40000);
    waited = 0;
    while (sb.outstanding > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d packets without result after %0d cycles", where, sb.outstanding, limit));
        return;
      end
    end
  endtask

  // release every held packet by aging
  task automatic flush_pool(input string where);
    logic [3:0] limit;
    logic [6:0] low;
    logic [15:0] tick;
    limit = hold_limit;
    low = low_slots;
    tick = tick_cycles;
    wait_sent(40000);
    wait_cycles(40);
    configure(4'd1, low, 16'd4);
    wait_outstanding(6000, where);
    configure(limit, low, tick);
  endtask

  // keys and sessions
  function automatic logic [31:0] find_key(int lane, int bucket);
    logic [31:0] key;
    for (int tries = 0; tries < 1000000; tries++) begin
      key = $urandom;
      if (key[31:16] == 16'd0 || key[15:0] == 16'd0 || key_used.exists(key)) begin
        continue;
      end
      if (lane >= 0 && key_lane(key) != lane) begin
        continue;
      end
      if (bucket >= 0 && key_bucket(key) != bucket) begin
        continue;
      end
      key_used[key] = 1;
      return key;
    end
    fail("no key found");
    return 32'h0001_0001;
  endfunction

  function automatic logic [23:0] key_address(session_c s);
    return table_address(s.lane / 2, s.lane % 2, TBL_KEY, s.bucket, s.way, 0);
  endfunction

  function automatic logic [23:0] context_address(session_c s, int word);
    return table_address(s.lane / 2, s.lane % 2, TBL_CONTEXT, s.bucket, s.way, word);
  endfunction

  function automatic logic [23:0] counter_address(session_c s, int word);
    return table_address(s.lane / 2, s.lane % 2, TBL_COUNTER, s.bucket, s.way, word);
  endfunction

  // a way of the key's bucket that no live session holds, the wanted one if it is free
  function automatic int free_way(logic [31:0] key, int way);
    for (int k = 0; k < WAYS; k++) begin
      bit taken;
      taken = 0;
      foreach (sb.sessions[i]) begin
        if (!sb.sessions[i].dead && sb.sessions[i].installed_now() && sb.sessions[i].lane == key_lane(key) &&
            sb.sessions[i].bucket == key_bucket(key) && sb.sessions[i].way == (way + k) % WAYS) begin
          taken = 1;
        end
      end
      if (!taken) begin
        return (way + k) % WAYS;
      end
    end
    fail($sformatf("no free way for key %08h", key));
    return way;
  endfunction

  // install: context first, then the key
  task automatic install(output session_c s, input logic [31:0] key, input int way, input bit sequenced,
                         input logic [15:0] expected, input bit check_peer, input int channel);
    logic [63:0] context_value;
    s = sb.add_session(key, way);
    next_generation = next_generation + 6'd1;
    s.generation = next_generation;
    s.subscriber = $urandom;
    s.peer = $urandom;
    s.channel = channel;
    s.next_ns = expected;
    context_value = make_context(expected, sequenced, s.generation, check_peer, s.subscriber, s.peer);
    sb.set_context(s, context_value);
    reg_wr(context_address(s, 0), context_value[31:0]);
    reg_wr(context_address(s, 1), context_value[63:32]);
    sb.set_installed(s, 1);
    reg_wr(key_address(s), key);
    sb.commit(s);
  endtask

  task automatic new_session(output session_c s, input int lane, input int bucket, input int way, input bit sequenced,
                             input bit check_peer, input int channel);
    logic [31:0] key;
    key = find_key(lane, bucket);
    way = free_way(key, way);
    install(s, key, way, sequenced, 16'($urandom), check_peer, channel);
  endtask

  task automatic remove(input session_c s);
    if (s.sequenced_session) begin
      s.stale_open = 1;
      s.dead = 1;
    end
    sb.set_installed(s, 0);
    reg_wr(key_address(s), 32'd0);
    sb.commit(s);
    wait_cycles(30);
    s.stale_open = 0;
  endtask

  // descriptors


  // data packet of a session that the lane delivers (inner offset 16 or less)


  function automatic packet_c new_packet(logic [511:0] hdr, logic [15:0] length, logic [15:0] peer, int channel);
    return traffic::new_packet(hdr, length, peer, channel);
  endfunction

  function automatic logic [15:0] random_length();
    return traffic::random_length();
  endfunction

  function automatic header_fields_t data_fields(logic [31:0] key, logic [15:0] ns, bit sequence_bit);
    return traffic::data_fields(key, ns, sequence_bit);
  endfunction

  function automatic packet_c session_packet(session_c s, logic [15:0] ns, int channel);
    return traffic::session_packet(s, ns, channel);
  endfunction

  function automatic void send(input int channel, input packet_c p);
    txq[channel].push_back(p);
  endfunction

  function automatic void send_ns(input session_c s, input logic [15:0] ns);
    send(s.channel, session_packet(s, ns, s.channel));
  endfunction

  // a miss, a malformed packet or any other packet off the sessions
  function automatic packet_c odd_packet(int channel, int kind, session_c s);
    header_fields_t f;
    logic [31:0] key;
    key = s != null ? s.key : find_key(-1, -1);
    f = data_fields(key, 16'($urandom), s != null && s.sequenced_session ? 1'b0 : 1'($urandom_range(1)));
    case (kind)
      0: f.version = 4'($urandom_range(15));
      1: f.t = 1;
      2: f.protocol = $urandom_range(1) ? 16'hC021 : 16'h8021;
      3: begin
        f.o = 1;
        f.offset_size = 16'($urandom_range(40));
      end
      default: ;
    endcase
    if (f.version == 4'd2 && kind == 0) begin
      f.version = 4'd3;
    end
    return new_packet(build_header(f), random_length(), $urandom_range(7) == 0 ? 16'($urandom) : (s != null ? s.peer : 16'($urandom)), channel);
  endfunction

  // trace of one session, compared token by token; "R?" allows a forced flag
  function automatic void expect_trace(input session_c s, input string expected, input string what);
    string seen;
    string want [$];
    string token;
    bit ok;
    int position;
    seen = "";
    foreach (s.trace[i]) begin
      seen = {seen, i == 0 ? "" : " ", s.trace[i]};
    end
    token = "";
    for (int i = 0; i <= expected.len(); i++) begin
      if (i == expected.len() || expected[i] == " ") begin
        if (token.len() > 0) begin
          want.push_back(token);
        end
        token = "";
      end else begin
        token = {token, string'(expected[i])};
      end
    end
    ok = want.size() == s.trace.size();
    for (int i = 0; ok && i < want.size(); i++) begin
      position = -1;
      for (int k = 0; k < want[i].len(); k++) begin
        if (want[i][k] == "?") begin
          position = k;
        end
      end
      if (position < 0) begin
        ok = want[i] == s.trace[i];
      end else begin
        ok = ({want[i].substr(0, position - 1), want[i].substr(position + 1, want[i].len() - 1)} == s.trace[i]) ||
             ({want[i].substr(0, position - 1), "F", want[i].substr(position + 1, want[i].len() - 1)} == s.trace[i]);
      end
    end
    if (!ok) begin
      fail($sformatf("%s: key %08h results\n  seen %s\n  want %s", what, s.key, seen, expected));
    end
  endfunction

  function automatic string ns_list(int first, int last, string suffix);
    string text;
    text = "";
    for (int n = first; n <= last; n++) begin
      text = {text, $sformatf(" %0d%s", n & 16'hFFFF, suffix)};
    end
    return text;
  endfunction

  // resets
  // channel knobs and reset counts as a run starts, for runs that follow
  // one another
  task automatic channel_defaults();
    core_edges = 0;
    for (int c = 0; c < 4; c++) begin
      gap_percent[c] = 0;
      change_percent[c] = 0;
      offer_rate[c] = 0;
      offer_period[c] = 0;
      ready_percent[c] = 100;
      egress_stall[c] = 0;
    end
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_on = 1;
    reg_reset_on = 1;
    wait_cycles(24);
    @(negedge clk_reg);
    @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_reset_on = 0;
    reg_reset_on = 0;
    core_release_edges = 0;
    core_sweeping = 1;
    wait_ready(2000);
    out_of_reset = 1;
  endtask

  task automatic wait_ready(input int limit, input string where = "reset");
    int waited;
    bit seen [4];
    logic [31:0] status;
    waited = 0;
    seen = '{0, 0, 0, 0};
    // each channel ready once, since traffic may hold a channel back afterwards
    while (!(seen[0] && seen[1] && seen[2] && seen[3])) begin
      @(posedge clk_core);
      for (int c = 0; c < 4; c++) begin
        if (ing_ready[c] === 1'b1) begin
          seen[c] = 1;
        end
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ingress not ready %0d cycles on (ready %b%b%b%b, %0d descriptors queued)", where, limit,
                       ing_ready[0], ing_ready[1], ing_ready[2], ing_ready[3],
                       txq[0].size() + txq[1].size() + txq[2].size() + txq[3].size()));
        reg_rd(A_STATUS, status);
        $display("%s: STATUS %08h", where, status);
        return;
      end
    end
  endtask

  // rst_core_n low for a number of core cycles, asserted offset ns after an edge
  task automatic core_reset(input int cycles, input real offset);
    @(posedge clk_core);
    #(offset);
    assert_core_reset();
    repeat (cycles) @(posedge clk_core);
    #(offset);
    release_core_reset();
  endtask

  function automatic void assert_core_reset();
    rst_core_n = 1'b0;
    core_reset_on = 1;
    core_edges = 0;
    core_sweeping = 0;
    core_asserted_at = $realtime;
    transfer_late_seen = 0;
    for (int c = 0; c < 4; c++) begin
      ready_late_seen[c] = 0;
    end
  endfunction

  function automatic void release_core_reset();
    rst_core_n = 1'b1;
    core_reset_on = 0;
    core_released_at = $realtime;
    core_release_edges = 0;
    core_sweeping = 1;
    for (int c = 0; c < 4; c++) begin
      ready_early_seen[c] = 0;
    end
    sb.clear_tables();
    hold_limit = 4'd8;
    low_slots = 7'd4;
    tick_cycles = 16'd64;
  endfunction

  task automatic reg_reset(input int cycles, input real offset);
    @(posedge clk_reg);
    #(offset);
    assert_reg_reset();
    repeat (cycles) @(posedge clk_reg);
    #(offset);
    release_reg_reset();
  endtask

  function automatic void assert_reg_reset();
    rst_reg_n = 1'b0;
    reg_reset_on = 1;
    reg_edges = 0;
    ack_late_seen = 0;
    reg_asserted_at = $realtime;
  endfunction

  function automatic void release_reg_reset();
    rst_reg_n = 1'b1;
    reg_reset_on = 0;
    reg_released_at = $realtime;
  endfunction

  // checks at rest
  task automatic check_pool_free(input string where);
    for (int s = 0; s < SLICES; s++) begin
      reg_expect(A_POOL_FREE + 24'(s), 32'd64, $sformatf("%s: free pool slots of slice %0d", where, s));
    end
  endtask

  task automatic check_tables(input string where);
    logic [31:0] data;
    logic [63:0] context_value;
    logic [127:0] counter;
    foreach (sb.sessions[i]) begin
      session_c s;
      s = sb.sessions[i];
      if (s.dead || !s.installed_now()) begin
        continue;
      end
      reg_expect(key_address(s), s.key, $sformatf("%s: key", where));
      context_value = s.context_now();
      if (s.sequenced_session) begin
        context_value[15:0] = s.expected;
      end
      reg_expect(context_address(s, 0), context_value[31:0], $sformatf("%s: context word 0 of %08h", where, s.key));
      reg_expect(context_address(s, 1), context_value[63:32], $sformatf("%s: context word 1 of %08h", where, s.key));
    end
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      for (int b = 0; b < BUCKETS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (!sb.counter_used[g][b][w]) begin
            continue;
          end
          counter = sb.counters[g][b][w];
          for (int k = 0; k < 4; k++) begin
            reg_rd(table_address(g / 2, g % 2, TBL_COUNTER, b, w, k), data);
            if (data !== counter[32*k +: 32]) begin
              fail($sformatf("%s: counter word %0d of lane %0d bucket %0d way %0d reads %08h, expected %08h (bytes %0d packets %0d drops %0d held %0d)",
                             where, k, g, b, w, data, counter[32*k +: 32], counter[47:0], counter[79:48],
                             counter[103:80], counter[127:104]));
            end
          end
        end
      end
    end
  endtask

  task automatic settle_and_check(input string where);
    flush_pool(where);
    wait_cycles(20);
    sb.check_idle(where);
    check_pool_free(where);
    check_tables(where);
  endtask

  task automatic start(input logic [3:0] limit, input logic [6:0] low, input logic [15:0] tick);
    power_on();
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_expect(A_CONFIG, CONFIG_VALUE, "CONFIG");
    configure(limit, low, tick);
  endtask

  // power-on, every register left at its reset value
  task automatic start_at_reset();
    power_on();
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_expect(A_HOLD_LIMIT, 32'd8, "POOL_HOLD_LIMIT reset");
    reg_expect(A_LOW_SLOTS, 32'd4, "POOL_LOW_SLOTS reset");
    reg_expect(A_TICK_CYCLES, 32'd64, "POOL_TICK_CYCLES reset");
    for (int s = 0; s < SLICES; s++) begin
      reg_expect(slice_address(s, S_HOLD_WINDOW), 32'd32, "HOLD_WINDOW reset");
    end
    hold_limit = 4'd8;
    low_slots = 7'd4;
    tick_cycles = 16'd64;
  endtask

  // traffic mixes
  task automatic random_traffic(input session_c list [$], input int per_channel, input int odd_percent);
    session_c choice;
    for (int c = 0; c < 4; c++) begin
      session_c mine [$];
      foreach (list[i]) begin
        if (!list[i].sequenced_session || list[i].channel == c) begin
          mine.push_back(list[i]);
        end
      end
      for (int k = 0; k < per_channel; k++) begin
        choice = mine.size() > 0 ? mine[$urandom_range(mine.size() - 1)] : null;
        if (choice == null || $urandom_range(99) < odd_percent) begin
          send(c, odd_packet(c, $urandom_range(5), $urandom_range(1) ? choice : null));
        end else if (choice.sequenced_session) begin
          send(c, session_packet(choice, sequence_step(choice), c));
        end else begin
          send(c, new_packet(build_header(data_fields(choice.key, 16'($urandom), $urandom_range(1))), random_length(),
                             choice.peer, c));
        end
      end
    end
  endtask

  // next Ns of a sequenced stream: mostly in order, with swaps, losses, repeats and jumps
  function automatic logic [15:0] sequence_step(session_c s);
    int roll;
    logic [15:0] ns;
    if (s.planned.size() > 0) begin
      return s.planned.pop_front();
    end
    roll = $urandom_range(99);
    ns = s.next_ns;
    if (roll < 4) begin
      // swap
      s.planned.push_back(ns);
      s.next_ns = ns + 16'd2;
      return ns + 16'd1;
    end
    if (roll < 7) begin
      // loss
      s.next_ns = ns + 16'd2;
      return ns + 16'd1;
    end
    if (roll < 9) begin
      // late repeat
      return ns - 16'd1;
    end
    if (roll < 10) begin
      // jump beyond the window
      s.next_ns = ns + 16'd50;
      return ns + 16'd49;
    end
    s.next_ns = ns + 16'd1;
    return ns;
  endfunction

  // tests

  task automatic test_workload();
    session_c lanes [GLOBAL_LANES][2];
    longint window_start;
    longint window_cycles;
    real gpps;
    real lane_rate;
    real lowest;
    int packets_per_channel;
    start(4'd8, 7'd4, 16'd64);
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      for (int k = 0; k < 2; k++) begin
        new_session(lanes[g][k], g, -1, $urandom_range(3), 1, k, ((g / 2) + 3) % 4);
      end
    end
    // channel c feeds slice (c + 1) mod 4, lanes alternating, so every cycle's four descriptors go to four lanes
    packets_per_channel = 3000;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < packets_per_channel; k++) begin
        session_c s;
        s = lanes[2 * ((c + 1) % 4) + (k % 2)][(k / 2) % 2];
        send(c, session_packet(s, s.next_ns, c));
        s.next_ns = s.next_ns + 16'd1;
      end
    end
    wait_cycles(300);
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      lane_count[g] = 0;
    end
    measure_results = 0;
    for (int c = 0; c < 4; c++) begin
      measure_accepted[c] = 0;
    end
    measuring = 1;
    window_start = cycle;
    wait_cycles(2400);
    measuring = 0;
    window_cycles = cycle - window_start;
    gpps = real'(measure_results) / (real'(window_cycles) * period_ns);
    lowest = 1.0;
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      lane_rate = real'(lane_count[g]) / real'(window_cycles);
      if (lane_rate < lowest) begin
        lowest = lane_rate;
      end
      $display("workload: lane %0d took %0d results between cycles %0d and %0d", g, lane_count[g], lane_first[g], lane_last[g]);
    end
    $display("FIGURE engine_gpps %0.3f", gpps);
    $display("FIGURE lane_packets_per_cycle %0.3f", lowest);
    $display("workload: %0d results in %0d cycles, %0d %0d %0d %0d descriptors taken by channel", measure_results,
             window_cycles, measure_accepted[0], measure_accepted[1], measure_accepted[2], measure_accepted[3]);
    wait_outstanding(4000, "workload");
    settle_and_check("workload");
  endtask

  task automatic random_sessions(output session_c list [$], input int count, input int sequenced);
    session_c s;
    // as many sessions in every lane, at random buckets, some of them sharing a bucket
    for (int i = 0; i < count; i++) begin
      if (i >= 8 && i % 6 == 3) begin
        new_session(s, list[i - 8].lane, list[i - 8].bucket, (list[i - 8].way + 1) % 4, i < sequenced, $urandom_range(1),
                    $urandom_range(3));
      end else begin
        new_session(s, i % 8, -1, $urandom_range(3), i < sequenced, $urandom_range(1), $urandom_range(3));
      end
      list.push_back(s);
    end
  endtask

  task automatic test_random();
    session_c list [$];
    longint window_start;
    real gpps;
    start(4'd6, 7'd4, 16'd64);
    random_sessions(list, 24, 7);
    random_traffic(list, 1200, 10);
    wait_cycles(150);
    measure_results = 0;
    measuring = 1;
    window_start = cycle;
    while (txq[0].size() > 20 && txq[1].size() > 20 && txq[2].size() > 20 && txq[3].size() > 20) begin
      @(posedge clk_core);
    end
    measuring = 0;
    gpps = real'(measure_results) / (real'(cycle - window_start) * period_ns);
    $display("FIGURE random_gpps %0.3f", gpps);
    settle_and_check("random");
  endtask

  task automatic test_backpressure();
    session_c list [$];
    start(4'd6, 7'd4, 16'd48);
    random_sessions(list, 16, 6);
    ready_percent[0] = 30;
    ready_percent[1] = 55;
    ready_percent[2] = 80;
    ready_percent[3] = 95;
    for (int c = 0; c < 4; c++) begin
      gap_percent[c] = 10;
      change_percent[c] = 20;
    end
    random_traffic(list, 500, 15);
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          int s;
          wait_cycles(200 + $urandom_range(300));
          s = $urandom_range(3);
          egress_stall[s] = 1;
          wait_cycles(50 + $urandom_range(400));
          egress_stall[s] = 0;
        end
      end
    join_none
    wait_sent(60000);
    for (int s = 0; s < 4; s++) begin
      egress_stall[s] = 0;
      ready_percent[s] = 100;
    end
    settle_and_check("backpressure");
  endtask

  // sequencing cases, one session each, on channel 0
  task automatic test_sequence();
    session_c s;
    session_c reversed [SLICES];
    string text;
    longint first_accept;
    longint last_accept;
    start(4'd15, 7'd0, 16'd4000);

    // swap and in-order traffic
    new_session(s, 0, -1, 1, 1, 0, 0);
    s.tracing = 1;
    install_expected(s, 16'd100);
    send_ns(s, 100);
    send_ns(s, 102);
    send_ns(s, 101);
    wait_quiet(60);
    send_ns(s, 103);
    wait_quiet(60);
    expect_trace(s, "100 101 102R 103", "swap");

    // duplicates
    new_session(s, 3, -1, 2, 1, 0, 1);
    s.tracing = 1;
    install_expected(s, 16'd300);
    send_ns(s, 300);
    send_ns(s, 301);
    send_ns(s, 301);
    send_ns(s, 300);
    wait_quiet(60);
    expect_trace(s, "300 301 301:D2 300:D2", "duplicate");

    // wrap at 2^16
    new_session(s, 5, -1, 0, 1, 1, 2);
    s.tracing = 1;
    install_expected(s, 16'hFFFD);
    send_ns(s, 16'hFFFD);
    send_ns(s, 16'hFFFF);
    send_ns(s, 16'hFFFE);
    wait_quiet(60);
    send_ns(s, 16'h0000);
    send_ns(s, 16'h0002);
    send_ns(s, 16'h0001);
    wait_quiet(60);
    send_ns(s, 16'h0003);
    wait_quiet(60);
    expect_trace(s, "65533 65534 65535R 0 1 2R 3", "wrap");

    // d = W + 1 with nothing held skips ahead
    new_session(s, 7, -1, 3, 1, 0, 3);
    s.tracing = 1;
    install_expected(s, 16'd1000);
    send_ns(s, 16'd1033);
    send_ns(s, 16'd1034);
    send_ns(s, 16'd1000);
    wait_quiet(60);
    expect_trace(s, "1033 1034 1000:D2", "d = W + 1");

    // d = W is held until the gap fills
    new_session(s, 2, -1, 1, 1, 0, 0);
    s.tracing = 1;
    install_expected(s, 16'd2000);
    send_ns(s, 16'd2032);
    wait_quiet(40);
    for (int n = 2000; n < 2032; n++) begin
      send_ns(s, 16'(n));
    end
    wait_quiet(60);
    expect_trace(s, {ns_list(2000, 2031, ""), " 2032R"}, "d = W");

    // d = 2^15 - 1 delivers, d = 2^15 drops
    new_session(s, 4, -1, 2, 1, 0, 1);
    s.tracing = 1;
    install_expected(s, 16'd3000);
    send_ns(s, 16'd3000 + 16'h7FFF);
    send_ns(s, 16'd3000 + 16'h7FFF + 16'h8001);
    send_ns(s, 16'd3000 + 16'h7FFF + 16'd1);
    wait_quiet(60);
    expect_trace(s, $sformatf("%0d %0d:D2 %0d", 16'd3000 + 16'h7FFF, 16'(16'd3000 + 16'h7FFF + 16'h8001),
                              16'(16'd3000 + 16'h7FFF + 16'd1)), "d = 2^15 - 1 and 2^15");

    // beyond the window with packets held: hold and force, held ones leave first
    new_session(s, 6, -1, 0, 1, 0, 2);
    s.tracing = 1;
    install_expected(s, 16'd5000);
    send_ns(s, 16'd5002);
    send_ns(s, 16'd5003);
    wait_quiet(40);
    send_ns(s, 16'd5035);
    wait_quiet(200);
    for (int n = 5004; n < 5035; n++) begin
      send_ns(s, 16'(n));
    end
    wait_quiet(200);
    expect_trace(s, {"5002RF 5003R", ns_list(5004, 5034, ""), " 5035R"}, "beyond the window with packets held");

    // Loss then reversed arrivals in every bank, twice: E lost, then E + 4
    // down to E + 1 take the bank's first four slots, so the forced lowest
    // entry sits in slot 3 and the second round fills that slot again.
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_expect(A_POOL_FREE + 24'(slice), 32'd64, $sformatf("bank %0d empty before the reversed arrivals", slice));
      new_session(reversed[slice], 2 * slice + 1, -1, 3, 1, 0, slice);
      reversed[slice].tracing = 1;
    end
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        reversed[slice].trace.delete();
        for (int n = 4; n >= 1; n--) begin
          send_ns(reversed[slice], reversed[slice].next_ns + 16'(n));
        end
      end
      wait_quiet(40);
      configure(4'd2, 7'd0, 16'd24);
      wait_cycles(400);
      configure(4'd15, 7'd0, 16'd4000);
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [15:0] lost;
        lost = reversed[slice].next_ns;
        send_ns(reversed[slice], lost);
        wait_quiet(60);
        expect_trace(reversed[slice], $sformatf("%0dRF %0dR? %0dR? %0dR? %0d:D2", lost + 16'd1, lost + 16'd2, lost + 16'd3,
                                                lost + 16'd4, lost), $sformatf("loss and reversed arrivals in bank %0d, round %0d",
                                                                               slice, round));
        reversed[slice].next_ns = lost + 16'd5;
      end
    end
    $display("CASE R2 checked: in every bank twice, E lost, E + 4 down to E + 1 held, the lowest forced first, none dropped but the late E");

    // one session at the full lane rate after a swap
    new_session(s, 3, -1, 0, 1, 0, 0);
    s.tracing = 1;
    install_expected(s, 16'd7000);
    send_ns(s, 16'd7000);
    send_ns(s, 16'd7002);
    send_ns(s, 16'd7001);
    for (int n = 7003; n < 7403; n++) begin
      send_ns(s, 16'(n));
    end
    first_accept = cycle;
    wait_sent(20000);
    last_accept = cycle;
    wait_quiet(100);
    text = "";
    for (int i = 0; i < s.trace.size(); i++) begin
      if (s.trace[i].len() > 0 && (s.trace[i].substr(s.trace[i].len() - 1, s.trace[i].len() - 1) == "F" ||
                                   s.trace[i].substr(s.trace[i].len() - 2, s.trace[i].len() - 2) == "D")) begin
        text = {text, " ", s.trace[i]};
      end
    end
    if (s.trace.size() != 403 || text != "") begin
      fail($sformatf("full rate after a swap: %0d results, forced or dropped:%s", s.trace.size(), text));
    end
    $display("sequence: full-rate session drained %0d cycles after its last packet was taken, %0d cycles for 403 packets",
             last_result_cycle - last_accept, last_result_cycle - first_accept);
    if (last_result_cycle - last_accept > 120) begin
      fail($sformatf("full rate after a swap: last result %0d cycles after the last packet was taken",
                     last_result_cycle - last_accept));
    end
    if (last_result_cycle - first_accept > 2000) begin
      fail($sformatf("full rate after a swap: 403 packets took %0d cycles", last_result_cycle - first_accept));
    end
    reg_expect(context_address(s, 0), {s.context_now()[31:23], 7'd0, 16'd7403}, "held count and E after full-rate run");
    $display("CASE R8 checked: 403 packets after a swap, none forced or dropped, drained %0d cycles after the last was taken",
             last_result_cycle - last_accept);

    // hold window of 4, set by register
    set_window(2, 8'd4);
    new_session(s, 4, -1, 1, 1, 0, 1);
    s.tracing = 1;
    install_expected(s, 16'd8000);
    send_ns(s, 16'd8004);
    send_ns(s, 16'd8006);
    wait_quiet(200);
    send_ns(s, 16'd8000);
    wait_quiet(60);
    send_ns(s, 16'd8001);
    send_ns(s, 16'd8002);
    send_ns(s, 16'd8003);
    wait_quiet(60);
    expect_trace(s, "8004RF 8000:D2 8001:D2 8002:D2 8003:D2", "window of 4");

    // window of 4, E = 10 and 10 lost: 11 to 14 held, then 15 beyond the window is held with force
    new_session(s, 5, -1, 2, 1, 0, 2);
    s.tracing = 1;
    install_expected(s, 16'd10);
    for (int n = 11; n <= 14; n++) begin
      send_ns(s, 16'(n));
    end
    wait_quiet(60);
    reg_expect(context_address(s, 0), {s.context_now()[31:23], 7'd4, 16'd10}, "four held behind the lost 10");
    send_ns(s, 16'd15);
    wait_quiet(200);
    expect_trace(s, "11RF 12R 13R 14R 15R", "d = W + 1 with four held");
    reg_expect(context_address(s, 0), {s.context_now()[31:23], 7'd0, 16'd16}, "E after the held run");
    $display("CASE 1 checked: window 4, 11 to 14 left before 15, none dropped");
    set_window(2, 8'd32);

    settle_and_check("sequence");
  endtask

  // rewrite context word 0 so that the session starts at a chosen E
  task automatic install_expected(input session_c s, input logic [15:0] expected);
    logic [63:0] context_value;
    context_value = s.context_now();
    context_value[15:0] = expected;
    sb.set_context(s, context_value);
    reg_wr(context_address(s, 0), context_value[31:0]);
    sb.commit(s);
    s.next_ns = expected;
  endtask

  // context word 0 at rest: E where the lane left it and nothing held
  task automatic rest_context(input session_c s, input string where);
    logic [63:0] context_value;
    context_value = s.context_now();
    context_value[15:0] = s.expected;
    context_value[22:16] = 7'd0;
    reg_expect(context_address(s, 0), context_value[31:0], $sformatf("%s: E and held count at rest", where));
    sb.set_context(s, context_value);
    reg_wr(context_address(s, 0), context_value[31:0]);
    sb.commit(s);
  endtask

  // Sequenced sessions with adjacent swaps, two in every lane, each session
  // fed from its own channel so that its lane sees the swaps as sent.
  task automatic reorder_sessions(output session_c list [$]);
    session_c s;
    case_first.delete();
    case_sent.delete();
    case_packets.delete();
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      for (int k = 0; k < 2; k++) begin
        // every channel feeds one session in each slice
        new_session(s, g, -1, $urandom_range(3), 1, 0, (g + 2 * k) % 4);
        list.push_back(s);
        case_first.push_back(s.next_ns);
        case_sent.push_back(0);
      end
    end
  endtask

  function automatic string outcome(int errors_before);
    if (bench_errors + sb.errors == errors_before) begin
      return "checked";
    end
    return "failed";
  endfunction

  function automatic void case_send(session_c list [$], int index, logic [15:0] ns);
    packet_c p;
    p = session_packet(list[index], ns, list[index].channel);
    send(list[index].channel, p);
    case_packets.push_back(p);
    case_sent[index]++;
  endfunction

  function automatic void channel_sessions(session_c list [$], int channel, output int mine [$]);
    mine.delete();
    foreach (list[i]) begin
      if (list[i].channel == channel) begin
        mine.push_back(i);
      end
    end
  endfunction

  // Runs the queued traffic at a rate per channel and judges its outcome at
  // the egress ports alone.
  task automatic reorder_run(input string name, input session_c list [$], input int rate);
    longint first_accept;
    longint last_accept;
    longint cycles;
    int delivered;
    int no_room;
    int other;
    int missing;
    int forced;
    int out_of_order;
    int shown;
    bit sent [logic [47:0]];
    foreach (list[i]) begin
      list[i].egress_order.delete();
    end
    foreach (case_packets[i]) begin
      sent[{case_packets[i].dec.key, case_packets[i].dec.ns}] = 1;
    end
    first_no_room_at = -1;
    watch_start = cycle;
    watch_order = 1;
    for (int c = 0; c < 4; c++) begin
      offer_rate[c] = rate;
    end
    wait_outstanding(40000, $sformatf("reorder %s", name));
    watch_order = 0;
    for (int c = 0; c < 4; c++) begin
      offer_rate[c] = 0;
    end
    cycles = last_result_cycle - watch_start;

    // outcome of every packet
    delivered = 0;
    no_room = 0;
    other = 0;
    missing = 0;
    forced = 0;
    first_accept = -1;
    last_accept = 0;
    foreach (case_packets[i]) begin
      packet_c p;
      p = case_packets[i];
      if (p.state != PKT_DONE) begin
        missing++;
        continue;
      end
      if (first_accept < 0 || p.accept_cycle < first_accept) begin
        first_accept = p.accept_cycle;
      end
      if (p.accept_cycle > last_accept) begin
        last_accept = p.accept_cycle;
      end
      if (p.verdict[1:0] == 2'(ACT_DELIVER) && p.verdict[5:2] == 4'(RSN_NONE)) begin
        delivered++;
        forced = forced + p.verdict[7];
      end else if (p.verdict[1:0] == 2'(ACT_DROP) && p.verdict[5:2] == 4'(RSN_NO_ROOM)) begin
        no_room++;
      end else begin
        other++;
      end
    end

    // each session's deliveries in Ns order, every Ns sent and none twice
    out_of_order = 0;
    shown = 0;
    foreach (list[i]) begin
      int backwards;
      bit complete;
      backwards = 0;
      complete = list[i].egress_order.size() == case_sent[i];
      foreach (list[i].egress_order[k]) begin
        if (!sent.exists({list[i].key, list[i].egress_order[k]})) begin
          complete = 0;
        end
        if (k > 0 && !serial_before(list[i].egress_order[k - 1], list[i].egress_order[k])) begin
          backwards++;
        end
      end
      if (!complete || backwards > 0) begin
        out_of_order++;
        if (shown < 4) begin
          shown++;
          fail($sformatf("reorder %s: session %08h delivered %0d of %0d packets from Ns %0d on, %0d of them after a higher Ns",
                         name, list[i].key, list[i].egress_order.size(), case_sent[i], case_first[i], backwards));
        end
      end
    end

    $display("reorder %s: %0d packets taken between cycles %0d and %0d (%0.2f a cycle), %0d delivered, %0d of them forced",
             name, case_packets.size(), first_accept, last_accept,
             real'(case_packets.size()) / real'(last_accept - first_accept + 1), delivered, forced);
    if (first_no_room_at >= 0) begin
      $display("reorder %s: first drop with reason 3 %0d cycles into the traffic", name, first_no_room_at);
    end
    $display("FIGURE reorder_%s_delivered %0d", name, delivered);
    $display("FIGURE reorder_%s_no_room_drops %0d", name, no_room);
    $display("FIGURE reorder_%s_other_drops %0d", name, other);
    $display("FIGURE reorder_%s_cycles %0d", name, cycles);
    case_results = case_packets.size() - missing;
    case_no_room = no_room;
    case_forced = forced;
    if (delivered != case_packets.size()) begin
      fail($sformatf("reorder %s: %0d of %0d packets delivered, %0d dropped with reason 3, %0d other results, %0d without a result",
                     name, delivered, case_packets.size(), no_room, other, missing));
    end
    if (out_of_order > 0) begin
      fail($sformatf("reorder %s: %0d of %0d sessions did not deliver each of their packets once and in Ns order", name,
                     out_of_order, list.size()));
    end
  endtask

  task automatic test_reorder();
    session_c list [$];
    logic [15:0] stream [2 * GLOBAL_LANES][$];
    int mine [$];
    int errors_before;
    start_at_reset();

    // pairs E + 1 then E, every channel offering in a quarter of the cycles
    errors_before = bench_errors + sb.errors;
    reorder_sessions(list);
    for (int c = 0; c < 4; c++) begin
      channel_sessions(list, c, mine);
      for (int k = 0; k < 750; k++) begin
        int i;
        i = mine[$urandom_range(mine.size() - 1)];
        case_send(list, i, list[i].next_ns + 16'd1);
        case_send(list, i, list[i].next_ns);
        list[i].next_ns = list[i].next_ns + 16'd2;
      end
    end
    reorder_run("pairs", list, 2500);
    settle_and_check("reorder pairs");
    $display("CASE reorder pairs %s: 16 sequenced sessions, 6,000 packets sent as E + 1 then E, each channel offering in a quarter of the cycles",
             outcome(errors_before));

    // line rate, 1.69 descriptors a cycle, one packet in ten swapped with its successor
    errors_before = bench_errors + sb.errors;
    list.delete();
    reorder_sessions(list);
    foreach (list[i]) begin
      for (int group = 0; group < 55; group++) begin
        int swapped;
        swapped = $urandom_range(8);
        for (int n = 0; n < 10; n++) begin
          int m;
          m = n == swapped ? n + 1 : (n == swapped + 1 ? n - 1 : n);
          stream[i].push_back(list[i].next_ns + 16'(10 * group + m));
        end
      end
      list[i].next_ns = list[i].next_ns + 16'd550;
    end
    for (int c = 0; c < 4; c++) begin
      channel_sessions(list, c, mine);
      forever begin
        int left [$];
        int i;
        foreach (mine[k]) begin
          if (stream[mine[k]].size() > 0) begin
            left.push_back(mine[k]);
          end
        end
        if (left.size() == 0) begin
          break;
        end
        i = left[$urandom_range(left.size() - 1)];
        case_send(list, i, stream[i].pop_front());
      end
    end
    reorder_run("line_rate", list, 4225);
    settle_and_check("reorder");
    $display("CASE reorder line rate %s: 16 sequenced sessions, 8,800 packets at 1.69 descriptors a cycle, one in ten swapped with its successor",
             outcome(errors_before));
  endtask

  // Sequenced sessions, session k in lane k mod 8 and fed from channel
  // k mod 4, so all sessions of a lane come from one channel and each
  // channel feeds two lanes in different slices.
  task automatic load_sessions(output session_c list [$], input int count, input int first_lane = 0);
    session_c s;
    case_first.delete();
    case_sent.delete();
    case_packets.delete();
    for (int k = 0; k < count; k++) begin
      new_session(s, (first_lane + k) % GLOBAL_LANES, -1, $urandom_range(3), 1, 0, k % 4);
      list.push_back(s);
      case_first.push_back(s.next_ns);
      case_sent.push_back(0);
    end
  endtask

  function automatic string case_counts();
    return $sformatf("%0d results, %0d dropped with reason 3, %0d forced", case_results, case_no_room, case_forced);
  endfunction

  // Four sessions in every lane at the line rate, every register at its
  // reset value. A session sends its Ns in groups of four with one of the
  // two pairs swapped, and the second packet of a pair goes out at the
  // session's next turn on its channel.
  task automatic load_swapped_pairs(input string name, input int case_seed);
    session_c list [$];
    logic [15:0] stream [4 * GLOBAL_LANES][$];
    int mine [$];
    int errors_before;
    channel_defaults();
    start_at_reset();
    void'($urandom(case_seed));
    errors_before = bench_errors + sb.errors;
    load_sessions(list, 4 * GLOBAL_LANES);

    // 2,000 packets a channel
    for (int c = 0; c < 4; c++) begin
      channel_sessions(list, c, mine);
      for (int left = 2000; left > 0; left--) begin
        int open [$];
        int i;
        int swapped;
        foreach (mine[k]) begin
          if (case_sent[mine[k]] % 2 == 1) begin
            open.push_back(mine[k]);
          end
        end
        // once every packet left on the channel is owed to a half-sent pair, only those go
        if (open.size() == left) begin
          i = open[$urandom_range(open.size() - 1)];
        end else begin
          i = mine[$urandom_range(mine.size() - 1)];
        end
        if (stream[i].size() == 0) begin
          swapped = $urandom_range(1);
          for (int n = 0; n < 4; n++) begin
            stream[i].push_back(list[i].next_ns + 16'(n / 2 == swapped ? n ^ 1 : n));
          end
          list[i].next_ns = list[i].next_ns + 16'd4;
        end
        case_send(list, i, stream[i].pop_front());
      end
    end

    reorder_run($sformatf("load_%s", name.tolower()), list, 4225);
    settle_and_check($sformatf("pool_load %s", name));
    $display("CASE pool_load %s %s: seed %0d, registers at reset, 32 sequenced sessions, 8,000 packets at 1.69 descriptors a cycle, half of each session's pairs sent E + 1 first; %s",
             name, outcome(errors_before), case_seed, case_counts());
  endtask

  // Eight sessions in every lane at 1.77 descriptors a cycle, one packet in
  // five sent on its channel directly ahead of its predecessor. Beside the
  // traffic, software removes and reinstalls an unsequenced session in a
  // spare way of each lane in turn, and the fence of each of those key
  // writes holds back its bank's replays.
  task automatic load_key_writes(input int per_channel, input int case_seed);
    session_c list [$];
    session_c spare [GLOBAL_LANES];
    logic [15:0] stream [8 * GLOBAL_LANES][$];
    int mine [$];
    int writes;
    int errors_before;
    channel_defaults();
    start_at_reset();
    void'($urandom(case_seed));
    errors_before = bench_errors + sb.errors;
    load_sessions(list, 8 * GLOBAL_LANES);
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      new_session(spare[g], g, -1, $urandom_range(3), 0, 0, 0);
    end

    // groups of five Ns, one pair swapped
    for (int c = 0; c < 4; c++) begin
      int count;
      channel_sessions(list, c, mine);
      count = 0;
      while (count < per_channel) begin
        int i;
        int swapped;
        logic [15:0] ns;
        i = mine[$urandom_range(mine.size() - 1)];
        if (stream[i].size() == 0) begin
          swapped = $urandom_range(3);
          for (int n = 0; n < 5; n++) begin
            stream[i].push_back(list[i].next_ns + 16'(n == swapped ? n + 1 : (n == swapped + 1 ? n - 1 : n)));
          end
          list[i].next_ns = list[i].next_ns + 16'd5;
        end
        ns = stream[i].pop_front();
        case_send(list, i, ns);
        count++;
        if (stream[i].size() > 0 && stream[i][0] == ns - 16'd1) begin
          case_send(list, i, stream[i].pop_front());
          count++;
        end
      end
    end

    // traffic and key writes together
    writes = 0;
    fork
      reorder_run("load_key_writes", list, 4425);
      while (txq[0].size() + txq[1].size() + txq[2].size() + txq[3].size() > 0 || writes % 2 == 1) begin
        session_c s;
        wait_cycles(60 + $urandom_range(15));
        s = spare[(writes / 2) % GLOBAL_LANES];
        sb.set_installed(s, writes % 2);
        reg_wr(key_address(s), writes % 2 == 1 ? s.key : 32'd0);
        sb.commit(s);
        writes++;
      end
    join
    $display("FIGURE pool_load_key_writes %0d", writes);
    if (writes < 40) begin
      fail($sformatf("pool_load B: only %0d key writes beside the traffic", writes));
    end
    settle_and_check("pool_load B");
    $display("CASE pool_load B %s: 64 sequenced sessions, %0d packets at 1.77 descriptors a cycle, one in five sent directly ahead of its predecessor, %0d key writes to spare ways beside them; %s",
             outcome(errors_before), case_packets.size(), writes, case_counts());
  endtask

  // One session sends E to E + 599 on channel 0 with E + 100 lost, on
  // average one packet every spacing cycles. Every other packet must be
  // delivered in Ns order, and E + 101 can only leave forced.
  task automatic load_lost_packet(input int spacing);
    session_c list [$];
    logic [15:0] first;
    int errors_before;
    errors_before = bench_errors + sb.errors;
    load_sessions(list, 1);
    first = list[0].next_ns;
    for (int n = 0; n < 600; n++) begin
      if (n != 100) begin
        case_send(list, 0, first + 16'(n));
      end
    end
    list[0].next_ns = first + 16'd600;
    reorder_run($sformatf("load_lost_%0d", spacing), list, 10000 / spacing);
    settle_and_check($sformatf("pool_load C, one packet every %0d cycles", spacing));
    $display("CASE pool_load C%0d %s: one session, 599 of 600 packets on channel 0 with E + 100 lost, on average one packet every %0d cycles; %s",
             spacing, outcome(errors_before), spacing, case_counts());
  endtask

  // One session of the given slice from reset on channel 0, on average one
  // packet every spacing cycles. E is lost, E + 1 to E + held are sent and held, the next
  // burst Ns are lost, and the rest up to E + last are sent. The first packet
  // after the burst lies beyond the window with packets held and is held with
  // force, as far beyond E as the burst and the held packets reach. Every
  // packet sent must be delivered once in Ns order. POOL_FREE is read beside
  // the traffic, so the peak of slots in use is a sample and can miss a
  // short top.
  task automatic load_held_burst(input int slice, input int spacing, input int held, input int burst, input int last = 599);
    session_c list [$];
    logic [15:0] first;
    logic [31:0] free;
    string name;
    int errors_before;
    int in_use;
    int reads;
    bit finished;
    channel_defaults();
    start_at_reset();
    errors_before = bench_errors + sb.errors;
    name = $sformatf("load_burst_%0d_%0d_%0d_slice%0d", spacing, held, burst, slice);
    load_sessions(list, 1, slice * LANES);
    first = list[0].next_ns;
    for (int n = 1; n <= last; n++) begin
      if (n <= held || n > held + burst) begin
        case_send(list, 0, first + 16'(n));
      end
    end
    list[0].next_ns = first + 16'(last + 1);

    // traffic and POOL_FREE reads together
    in_use = 0;
    reads = 0;
    finished = 0;
    fork
      begin
        reorder_run(name, list, 10000 / spacing);
        finished = 1;
      end
      while (!finished) begin
        reg_rd(A_POOL_FREE + 24'(slice), free);
        reads++;
        if (64 - int'(free) > in_use) begin
          in_use = 64 - int'(free);
        end
      end
    join
    $display("FIGURE pool_%s_slots_in_use %0d", name, in_use);
    settle_and_check($sformatf("pool_load D, slice %0d, one packet every %0d cycles, %0d held, %0d lost", slice, spacing, held, burst));
    $display("CASE pool_load D%0d h%0d b%0d slice %0d %s: one session on channel 0, E lost, E + 1 to E + %0d sent, E + %0d to E + %0d lost, E + %0d to E + %0d sent, on average one packet every %0d cycles; %s; at most %0d of 64 slots in use at %0d reads of POOL_FREE",
             spacing, held, burst, slice, outcome(errors_before), held, held + 1, held + burst, held + burst + 1, last, spacing,
             case_counts(), in_use, reads);
  endtask

  // Two sequenced sessions of slice 1 from reset, every register at its
  // reset value: A on lane 0 fed from channel 0 and B on lane 1 fed from
  // channel 1. Each channel offers one descriptor every spacing cycles, both
  // in the same cycles, and B starts delay packets after A. Of A's 600 Ns, E
  // is lost, E + 1 to E + held are sent and held, the next burst Ns are lost
  // and the rest are sent. B sends the same, or with swapped all its 600 Ns
  // in pairs, E + 1 ahead of E. Only the lost Ns may be missing: every packet
  // sent must be delivered once in Ns order, none dropped for no room.
  task automatic load_held_pair(input int case_seed, input int spacing, input int held, input int burst,
                                input bit swapped, input int delay);
    session_c list [$];
    logic [15:0] first [2];
    logic [31:0] free;
    string kind;
    string label;
    string name;
    string pattern;
    string beside;
    int errors_before;
    int in_use;
    int reads;
    bit finished;
    channel_defaults();
    start_at_reset();
    void'($urandom(case_seed));
    errors_before = bench_errors + sb.errors;
    if (swapped) begin
      kind = "swapped";
      label = $sformatf("F%0d h%0d b%0d", spacing, held, burst);
    end else begin
      kind = "held";
      label = $sformatf("E%0d h%0d b%0d", spacing, held, burst);
    end
    if (delay > 0) begin
      label = $sformatf("%s late %0d", label, delay);
    end
    name = $sformatf("load_pair_%s_%0d_%0d_%0d_%0d_seed%0d", kind, spacing, held, burst, delay, case_seed);
    load_sessions(list, 2, LANES);

    // both channels in the same cycles, B later by delay packets
    for (int c = 0; c < 2; c++) begin
      offer_period[c] = spacing;
      offer_from[c] = cycle + 2 + (c == 1 ? delay * spacing : 0);
    end

    // 600 Ns a session
    foreach (list[i]) begin
      first[i] = list[i].next_ns;
    end
    for (int n = 1; n < 600; n++) begin
      if (n <= held || n > held + burst) begin
        case_send(list, 0, first[0] + 16'(n));
      end
    end
    for (int n = 0; n < 600; n++) begin
      if (swapped) begin
        case_send(list, 1, first[1] + 16'(n ^ 1));
      end else if (n > 0 && (n <= held || n > held + burst)) begin
        case_send(list, 1, first[1] + 16'(n));
      end
    end
    foreach (list[i]) begin
      list[i].next_ns = first[i] + 16'd600;
    end

    // traffic and POOL_FREE reads together
    in_use = 0;
    reads = 0;
    finished = 0;
    fork
      begin
        reorder_run(name, list, 10000 / spacing);
        finished = 1;
      end
      while (!finished) begin
        reg_rd(A_POOL_FREE + 24'd1, free);
        reads++;
        if (64 - int'(free) > in_use) begin
          in_use = 64 - int'(free);
        end
      end
    join
    for (int c = 0; c < 2; c++) begin
      offer_period[c] = 0;
    end
    $display("FIGURE pool_%s_slots_in_use %0d", name, in_use);
    settle_and_check($sformatf("pool_load %s seed %0d", label, case_seed));

    pattern = $sformatf("E lost, E + 1 to E + %0d sent, E + %0d to E + %0d lost, E + %0d to E + 599 sent", held,
                        held + 1, held + burst, held + burst + 1);
    if (swapped) begin
      beside = "B on lane 1 from channel 1 with its 600 Ns in swapped pairs, E + 1 first";
    end else begin
      beside = $sformatf("B on lane 1 from channel 1 the same, %0d packets after A", delay);
    end
    $display("CASE pool_load %s seed %0d %s: two sessions of slice 1, A on lane 0 from channel 0 with %s, %s, one packet every %0d cycles on each channel; %s; at most %0d of 64 slots in use at %0d reads of POOL_FREE",
             label, case_seed, outcome(errors_before), pattern, beside, spacing, case_counts(), in_use, reads);
  endtask

  // Two sessions of slice 1, each run from reset under a seed of its own
  task automatic test_pool_pair();
    // both sessions with 10 held and 60 lost
    for (int k = 0; k < 8; k++) begin
      load_held_pair(seed + 10 + k, 2, 10, 60, 0, 0);
    end

    // 20 packets apart, and at one packet every four cycles
    load_held_pair(seed + 18, 2, 10, 60, 0, 20);
    load_held_pair(seed + 19, 4, 10, 60, 0, 0);

    // both sessions with E + 1 held and 100 lost
    for (int k = 0; k < 8; k++) begin
      load_held_pair(seed + 20 + k, 2, 1, 100, 0, 0);
    end

    // A beside B in swapped pairs
    for (int k = 0; k < 8; k++) begin
      load_held_pair(seed + 30 + k, 2, 10, 60, 1, 0);
    end
    load_held_pair(seed + 38, 2, 1, 100, 1, 0);
    load_held_pair(seed + 39, 2, 20, 45, 1, 0);
  endtask

  task automatic test_pool_load();
    load_swapped_pairs("A1", seed);
    load_swapped_pairs("A2", seed + 1);
    load_key_writes(3750, seed + 2);
    channel_defaults();
    start_at_reset();
    void'($urandom(seed + 3));
    load_lost_packet(2);
    load_lost_packet(4);
    load_lost_packet(8);
    void'($urandom(seed + 4));
    load_held_burst(0, 2, 1, 100);
    load_held_burst(1, 2, 10, 60);
    load_held_burst(2, 2, 20, 45);
    load_held_burst(3, 2, 30, 30);
    load_held_burst(0, 4, 30, 100);
    load_held_burst(1, 8, 20, 45);
    for (int slice = 0; slice < SLICES; slice++) begin
      load_held_burst(slice, 2, 10, 30000, 30509);
    end
  endtask

  // Runs of held packets in every bank, session kept on lane 0 of each slice
  // and session other on lane 1.
  //
  // Kept holds E + 1 to E + 24 in slots 0 to 23, and other holds E + 4. E of
  // kept is delivered while egress is stalled, and software moves E back
  // before that result and its query reach the pool, so the run comes back as
  // keep answers, which carry no query. Other delivers E to E + 3 while the
  // chain is still launching the run, and the last of those four queries
  // must release E + 4 at once. The kept run leaves later by age.
  //
  // Kept then holds a run of 63 in slots 0 to 62, all that its lane may take
  // while the other lane keeps a credit, and other holds E + 1 in slot 63,
  // so the bank is full. The run and then other's replay go out beside the
  // packets of namer, a third session in other's lane, sent in order. The
  // slot field of a packet's result carries its session's E, so namer's
  // results name one slot value after another, and its E starts LEAD below a
  // multiple of 64 so that each slot is named while its replay is out. A
  // bank that took such a result for the slot's answer would find the real
  // answer stale and keep the slot.
  task automatic pool_runs();
    localparam int LEAD = 5;
    session_c kept [SLICES];
    session_c other [SLICES];
    session_c namer [SLICES];
    logic [63:0] rewound [SLICES];
    logic [15:0] first [SLICES];
    logic [15:0] base [SLICES];
    logic [15:0] named [SLICES];
    logic [15:0] ns;
    int run_before [SLICES][$];
    int other_before [SLICES][$];
    longint named_at [SLICES][$];
    longint released [SLICES];
    int waited;
    bit seen;
    bit done [SLICES];
    longint released_at;
    check_pool_free("before the kept runs");
    for (int slice = 0; slice < SLICES; slice++) begin
      new_session(kept[slice], 2 * slice, -1, $urandom_range(3), 1, 0, slice);
      new_session(other[slice], 2 * slice + 1, -1, $urandom_range(3), 1, 0, slice);
      kept[slice].tracing = 1;
      other[slice].tracing = 1;
      first[slice] = kept[slice].next_ns;
      base[slice] = other[slice].next_ns;
      for (int n = 1; n <= 24; n++) begin
        send_ns(kept[slice], first[slice] + 16'(n));
      end
    end
    wait_quiet(60);
    for (int slice = 0; slice < SLICES; slice++) begin
      send_ns(other[slice], base[slice] + 16'd4);
    end
    wait_quiet(60);

    // the delivery of E waits behind results of other in the stalled stream
    for (int slice = 0; slice < SLICES; slice++) begin
      egress_stall[slice] = 1;
      for (int n = 0; n < 4; n++) begin
        send(slice, new_packet(build_header(data_fields(other[slice].key, 16'(n), 0)), random_length(), other[slice].peer,
                               slice));
      end
    end
    wait_cycles(30);
    for (int slice = 0; slice < SLICES; slice++) begin
      send_ns(kept[slice], first[slice]);
    end
    wait_cycles(40);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (kept[slice].trace.size() != 0) begin
        fail($sformatf("setup: the delivery of E in slice %0d left while its egress was stalled", slice));
      end
      rewound[slice] = kept[slice].context_now();
      rewound[slice][15:0] = first[slice] - 16'd10;
      rewound[slice][22:16] = 7'd24;
      reg_wr(context_address(kept[slice], 0), rewound[slice][31:0]);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      egress_stall[slice] = 0;
    end
    waited = 0;
    seen = 0;
    while (!seen && waited < 400) begin
      @(posedge clk_core);
      waited++;
      seen = 1;
      for (int slice = 0; slice < SLICES; slice++) begin
        seen = seen && kept[slice].trace.size() > 0;
      end
    end
    if (!seen) begin
      fail("setup: a delivery of E did not leave after its egress was released");
    end
    released_at = cycle;
    for (int slice = 0; slice < SLICES; slice++) begin
      sb.set_context(kept[slice], rewound[slice]);
      sb.commit(kept[slice]);
    end

    // four queries while the kept runs go out
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int n = 0; n < 4; n++) begin
        send_ns(other[slice], base[slice] + 16'(n));
      end
    end
    // The chain launches at most one replay every two cycles, so a run of 24
    // takes 48 cycles from its query. The four results must leave well inside
    // that, or their queries found the chain idle.
    waited = 0;
    seen = 0;
    while (!seen && waited < 400) begin
      @(posedge clk_core);
      waited++;
      seen = 1;
      for (int slice = 0; slice < SLICES; slice++) begin
        seen = seen && other[slice].trace.size() >= 8;
      end
    end
    $display("pool: the four deliveries behind the kept runs left within %0d cycles of E", cycle - released_at);
    if (cycle - released_at > 40) begin
      fail($sformatf("setup: the four deliveries left %0d cycles after E, when the kept runs may have ended",
                     cycle - released_at));
    end
    wait_quiet(100);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_trace(other[slice], {"0 0 0 0", ns_list(int'(base[slice]), int'(base[slice]) + 3, ""),
                                  $sformatf(" %0dR", base[slice] + 16'd4)},
                   $sformatf("four queries behind the kept run of bank %0d", slice));
      expect_trace(kept[slice], $sformatf("%0d", first[slice]), $sformatf("kept run of bank %0d", slice));
      reg_expect(context_address(kept[slice], 0), rewound[slice][31:0],
                 $sformatf("keep answers in bank %0d left E and the held count alone", slice));
      reg_expect(A_POOL_FREE + 24'(slice), 32'd40, $sformatf("kept run of bank %0d still held", slice));
    end

    // then by age, the lowest first and the rest by queries
    configure(4'd2, 7'd0, 16'd24);
    wait_cycles(600);
    configure(4'd15, 7'd0, 16'hFFFF);
    wait_quiet(60);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_trace(kept[slice], $sformatf("%0d %0dRF%s", first[slice], first[slice] + 16'd1,
                                          ns_list(int'(first[slice]) + 2, int'(first[slice]) + 24, "R?")),
                   $sformatf("kept run of bank %0d released by age", slice));
      rest_context(kept[slice], $sformatf("kept run of bank %0d", slice));
    end
    $display("CASE K checked: in every bank a run of 24 kept, four queries queued behind it and served at once, the run released by age");

    // bank full: the run of 63 in slots 0 to 62 and E + 1 of other in 63
    for (int slice = 0; slice < SLICES; slice++) begin
      set_window(slice, 8'd64);
      kept[slice].trace.delete();
      other[slice].trace.delete();
      new_session(namer[slice], 2 * slice + 1, -1, $urandom_range(3), 1, 0, slice);
      install_expected(namer[slice], {10'($urandom), 6'(-LEAD)});
      namer[slice].tracing = 1;
      named[slice] = namer[slice].next_ns;
      first[slice] = kept[slice].expected;
      base[slice] = other[slice].expected;
      for (int n = 1; n <= 63; n++) begin
        send_ns(kept[slice], first[slice] + 16'(n));
      end
    end
    wait_quiet(60);
    for (int slice = 0; slice < SLICES; slice++) begin
      send_ns(other[slice], base[slice] + 16'd1);
    end
    wait_quiet(60);
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_expect(A_POOL_FREE + 24'(slice), 32'd0, $sformatf("run of 63 and E + 1 of other held in bank %0d", slice));
    end

    // E of kept and of other, then namer's packets in order
    for (int slice = 0; slice < SLICES; slice++) begin
      send_ns(kept[slice], first[slice]);
      send_ns(other[slice], base[slice]);
      for (int k = 0; k < 80; k++) begin
        ns = named[slice] + 16'(k);
        send(slice, new_packet(build_header(data_fields(namer[slice].key, ns, 1)), 16'(64 * (1 + k % 22)) + 16'(ns[5:0]),
                               namer[slice].peer, slice));
      end
    end

    // egress order, at most one result a cycle in each slice
    waited = 0;
    done = '{0, 0, 0, 0};
    released = '{0, 0, 0, 0};
    while (!(done[0] && done[1] && done[2] && done[3]) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (released[slice] == 0 && kept[slice].trace.size() > 0) begin
          released[slice] = cycle;
        end
        while (run_before[slice].size() < namer[slice].trace.size()) begin
          run_before[slice].push_back(kept[slice].trace.size());
          other_before[slice].push_back(other[slice].trace.size());
          named_at[slice].push_back(cycle);
        end
        done[slice] = run_before[slice].size() >= 80;
      end
    end
    wait_quiet(100);

    // The result naming slot s must pass the bank after s is launched and
    // ahead of its answer. Egress keeps the order of the bank's stream, the
    // chain launches the first replays two cycles apart a few cycles after
    // E, and a replay comes back about 15 cycles after its launch. So each
    // result must leave ahead of the replay from its slot, at least 8 + 2s
    // cycles after E, and from slot 6 on behind the replay from s - 6.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < 64; slot++) begin
        int k;
        int left;
        bit ahead;
        bit behind;
        k = slot + LEAD;
        left = int'(named_at[slice][k] - released[slice]);
        ahead = slot < 63 ? run_before[slice][k] <= slot + 1 : other_before[slice][k] == 1;
        behind = left >= 8 + 2 * slot && (slot < 6 || run_before[slice][k] >= slot - 4);
        if (!ahead || !behind) begin
          fail($sformatf("setup: in bank %0d the result naming slot %0d left %0d cycles after E, behind %0d results of the run and %0d of other",
                         slice, slot, left, run_before[slice][k], other_before[slice][k]));
          break;
        end
      end
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      expect_trace(kept[slice], {$sformatf("%0d", first[slice]), ns_list(int'(first[slice]) + 1, int'(first[slice]) + 63, "R")},
                   $sformatf("run of 63 in bank %0d beside results that name every slot", slice));
      expect_trace(other[slice], $sformatf("%0d %0dR", base[slice], base[slice] + 16'd1),
                   $sformatf("E + 1 of other in slot 63 of bank %0d", slice));
      expect_trace(namer[slice], ns_list(int'(named[slice]), int'(named[slice]) + 79, ""),
                   $sformatf("results beside the run of bank %0d", slice));
      set_window(slice, 8'd32);
      remove(namer[slice]);
    end
    check_pool_free("runs of 63");
    $display("CASE P checked: in every bank all 64 slots replayed in order, a run of 63 and then E + 1 of another session, beside 80 results that named each slot while it was in flight");
  endtask

  task automatic test_pool();
    session_c a;
    session_c b;
    session_c c;
    session_c x;
    session_c y;
    session_c load;
    session_c lanes [GLOBAL_LANES];
    session_c aged [SLICES];
    session_c blocked [SLICES];
    longint held_at;
    longint waited;
    int waiting_cycles;
    int raced;
    int crossed;
    int forced_before;
    logic [31:0] data;
    start(4'd15, 7'd0, 16'hFFFF);

    // no room: 90 holds into slice 1
    set_window(1, 8'd255);
    new_session(a, 2, -1, 0, 1, 0, 0);
    new_session(b, 3, -1, 1, 1, 0, 0);
    new_session(c, 2, -1, 2, 1, 0, 1);
    install_expected(a, 16'd100);
    install_expected(b, 16'd200);
    install_expected(c, 16'd300);
    for (int n = 1; n <= 30; n++) begin
      send_ns(a, 16'(100 + n));
      send_ns(b, 16'(200 + n));
      send_ns(c, 16'(300 + n));
    end
    wait_quiet(100);
    reg_rd(A_POOL_FREE + 24'd1, data);
    $display("pool: %0d no-room drops, %0d slots free in slice 1", sb.no_room_total, data);
    if (sb.no_room_total < 90 - 64 || sb.no_room_total > 90 - 62) begin
      fail($sformatf("pool without room: %0d drops with reason 3 from 90 holds into 64 slots", sb.no_room_total));
    end
    if (data > 32'd1) begin
      fail($sformatf("pool without room: slice 1 reports %0d free slots", data));
    end
    send_ns(a, 16'd100);
    send_ns(b, 16'd200);
    send_ns(c, 16'd300);
    wait_quiet(100);
    flush_pool("no room");
    check_pool_free("no room");
    set_window(1, 8'd32);

    // aging without back-pressure
    configure(4'd3, 7'd0, 16'd20);
    new_session(x, 4, -1, 0, 1, 0, 2);
    x.tracing = 1;
    install_expected(x, 16'd10);
    send_ns(x, 16'd11);
    wait_sent(1000);
    held_at = cycle;
    while (x.trace.size() == 0 && cycle - held_at < 3000) begin
      @(posedge clk_core);
    end
    waited = cycle - held_at;
    $display("pool: held packet aged out after %0d cycles (limit 3, tick 20)", waited);
    expect_trace(x, "11RF", "aging");
    if (waited < 2 * 20 || waited > 4 * 20 + 220) begin
      fail($sformatf("aging: a packet held at limit 3 and tick 20 left after %0d cycles", waited));
    end

    // back-pressure alone never forces: egress 3 stalled, ingress empty
    configure(4'd4, 7'd0, 16'd16);
    new_session(x, 6, -1, 1, 1, 0, 0);
    new_session(load, 7, -1, 2, 0, 0, 0);
    x.tracing = 1;
    install_expected(x, 16'd20);
    send_ns(x, 16'd21);
    wait_sent(100);
    wait_cycles(12);
    egress_stall[3] = 1;
    forced_before = sb.forced_total;
    wait_cycles(700);
    // then with descriptors waiting behind the stalled slice
    for (int k = 0; k < 40; k++) begin
      send(0, new_packet(build_header(data_fields(load.key, 16'(k), 0)), random_length(), load.peer, 0));
    end
    send_ns(x, 16'd20);
    wait_cycles(900);
    egress_stall[3] = 0;
    wait_quiet(80);
    expect_trace(x, "20 21R", "egress stall longer than the hold limit");
    if (sb.forced_total != forced_before) begin
      fail("a packet was forced out while its slice's egress was stalled");
    end
    $display("CASE R3 checked: egress 3 stalled for 1,600 cycles against a hold limit of 64, 20 then 21 delivered, nothing forced");

    // progress rule: lane 0 overloaded from two channels, slice 2 must still age out
    configure(4'd3, 7'd0, 16'd20);
    new_session(load, 0, -1, 3, 0, 0, 0);
    new_session(x, 5, -1, 3, 1, 0, 2);
    x.tracing = 1;
    install_expected(x, 16'd40);
    for (int k = 0; k < 300; k++) begin
      send(0, new_packet(build_header(data_fields(load.key, 16'(k), 0)), random_length(), load.peer, 0));
      send(1, new_packet(build_header(data_fields(load.key, 16'(k), 0)), random_length(), load.peer, 1));
    end
    wait_cycles(50);
    send_ns(x, 16'd42);
    wait_cycles(30);
    held_at = cycle;
    waiting_cycles = 0;
    while (x.trace.size() == 0 && cycle - held_at < 3000) begin
      @(posedge clk_core);
      if ((ing_valid[0] && ing_ready[0] !== 1'b1) || (ing_valid[1] && ing_ready[1] !== 1'b1)) begin
        waiting_cycles++;
      end
    end
    waited = cycle - held_at;
    $display("pool: with lane 0 overloaded, the held packet aged out after %0d cycles, %0d of them with a channel waiting",
             waited, waiting_cycles);
    if (waited > 4 * 20 + 400) begin
      fail($sformatf("progress rule: held packet took %0d cycles to age out beside an overloaded lane", waited));
    end
    if (txq[0].size() == 0 || txq[1].size() == 0 || waiting_cycles < waited / 2) begin
      fail($sformatf("progress rule: the load did not keep channels 0 and 1 waiting (%0d and %0d queued, %0d cycles waiting)",
                     txq[0].size(), txq[1].size(), waiting_cycles));
    end
    wait_quiet(100);
    expect_trace(x, "42RF", "progress rule");
    $display("CASE 2 checked: 41 lost, 42 forced by aging after %0d cycles beside lane 0 overloaded from two channels",
             waited);

    // forced replay racing a query for the same Ns, with slot reuse by another session
    configure(4'd15, 7'd0, 16'hFFFF);
    set_window(1, 8'd4);
    raced = 0;
    for (int gap = 0; gap < 7; gap = gap + 2) begin
      new_session(x, 2, -1, 3, 1, 0, 1);
      new_session(y, 3, -1, 2, 1, 0, 1);
      x.tracing = 1;
      y.tracing = 1;
      install_expected(x, 16'd20);
      install_expected(y, 16'd50);
      send_ns(x, 16'd21);
      wait_quiet(40);
      send_ns(x, 16'd20);
      for (int k = 0; k < gap; k++) begin
        send(1, odd_packet(1, 5, null));
      end
      send_ns(x, 16'd26);
      send_ns(y, 16'd52);
      send_ns(y, 16'd53);
      wait_quiet(60);
      for (int n = 22; n < 26; n++) begin
        send_ns(x, 16'(n));
      end
      send_ns(y, 16'd50);
      send_ns(y, 16'd51);
      wait_quiet(60);
      // With 21 still in flight when 26 arrives beyond the window, 26 is the lowest held entry that can be forced.
      if (x.trace.size() > 2 && x.trace[2] == "26RF") begin
        raced++;
        expect_trace(x, "20 21R 26RF 22:D2 23:D2 24:D2 25:D2", $sformatf("forced replay racing a query, gap %0d", gap));
      end else begin
        expect_trace(x, "20 21R? 22 23 24 25 26R", $sformatf("forced replay racing a query, gap %0d", gap));
      end
      expect_trace(y, "50 51 52R 53R", $sformatf("slot reuse after the race, gap %0d", gap));
      remove(x);
      remove(y);
    end

    // The other order: 26 beyond the window forces 21, then 20 is delivered
    // with a query for 21. The delay sweeps 20 across the force's probes and
    // launch, and each round starts where the last left E.
    crossed = 0;
    new_session(x, 2, -1, 3, 1, 0, 1);
    new_session(y, 3, -1, 2, 1, 0, 1);
    x.tracing = 1;
    y.tracing = 1;
    install_expected(x, 16'd0);
    install_expected(y, 16'd0);
    for (int delay = 0; delay <= 110; delay = delay + 2) begin
      logic [15:0] x_start;
      logic [15:0] y_start;
      x_start = x.next_ns;
      y_start = y.next_ns;
      x.trace.delete();
      y.trace.delete();
      send_ns(x, x_start + 16'd1);
      wait_quiet(40);
      send_ns(x, x_start + 16'd6);
      wait_sent(200);
      wait_cycles(delay);
      send_ns(x, x_start);
      wait_quiet(60);
      send_ns(y, y_start + 16'd2);
      send_ns(y, y_start + 16'd3);
      wait_quiet(60);
      for (int n = 2; n < 6; n++) begin
        send_ns(x, x_start + 16'(n));
      end
      send_ns(y, y_start);
      send_ns(y, y_start + 16'd1);
      wait_quiet(60);
      if (x.trace.size() > 1 && x.trace[1] == $sformatf("%0dRF", x_start + 16'd1)) begin
        crossed++;
        expect_trace(x, $sformatf("%0d %0dRF%s %0dR", x_start, x_start + 16'd1, ns_list(x_start + 2, x_start + 5, ""),
                                  x_start + 16'd6),
                     $sformatf("query for E + 1 while its forced replay is out, delay %0d", delay));
      end else if (x.trace.size() > 0 && x.trace[0] == $sformatf("%0dRF", x_start + 16'd1)) begin
        expect_trace(x, $sformatf("%0dRF %0d:D2%s %0dR", x_start + 16'd1, x_start, ns_list(x_start + 2, x_start + 5, ""),
                                  x_start + 16'd6),
                     $sformatf("forced E + 1 ahead of E, delay %0d", delay));
      end else if (x.trace.size() > 2 && x.trace[2] == $sformatf("%0dRF", x_start + 16'd6)) begin
        expect_trace(x, $sformatf("%0d %0dR %0dRF%s", x_start, x_start + 16'd1, x_start + 16'd6,
                                  ns_list(x_start + 2, x_start + 5, ":D2")),
                     $sformatf("query for E + 1 ahead of the force walk, delay %0d", delay));
      end else begin
        expect_trace(x, $sformatf("%0d %0dR%s %0dR", x_start, x_start + 16'd1, ns_list(x_start + 2, x_start + 5, ""),
                                  x_start + 16'd6),
                     $sformatf("query for E + 1 ahead of its force, delay %0d", delay));
      end
      expect_trace(y, $sformatf("%0d %0d %0dR %0dR", y_start, y_start + 16'd1, y_start + 16'd2, y_start + 16'd3),
                   $sformatf("slot reuse after the force, delay %0d", delay));
      x.next_ns = x_start + 16'd7;
      y.next_ns = y_start + 16'd4;
    end
    remove(x);
    remove(y);
    flush_pool("forced replay racing a query");
    check_pool_free("forced replay racing a query");
    $display("CASE R1 checked: %0d of 4 forces found 21 in flight after a query, %0d of 56 queries found E + 1 in flight after a force, one result each and every slot back",
             raced, crossed);
    if (crossed == 0) begin
      fail("forced replay racing a query: no query found the forced replay in flight");
    end
    set_window(1, 8'd32);

    // low slots: the pool forces while fewer than 8 slots are free
    configure(4'd15, 7'd8, 16'hFFFF);
    set_window(0, 8'd255);
    new_session(a, 0, -1, 1, 1, 0, 3);
    new_session(b, 1, -1, 2, 1, 0, 3);
    install_expected(a, 16'd1000);
    install_expected(b, 16'd2000);
    forced_before = sb.forced_total;
    for (int n = 1; n <= 30; n++) begin
      send_ns(a, 16'(1000 + 2 * n));
      send_ns(b, 16'(2000 + 2 * n));
    end
    wait_quiet(300);
    reg_rd(A_POOL_FREE, data);
    $display("pool: low-slot forcing released %0d, %0d slots free", sb.forced_total - forced_before, data);
    if (sb.forced_total == forced_before || data < 32'd8 || data > 32'd12) begin
      fail($sformatf("low slots 8: %0d forced, %0d slots free after 60 holds", sb.forced_total - forced_before, data));
    end
    configure(4'd15, 7'd0, 16'hFFFF);
    set_window(0, 8'd32);
    flush_pool("low slots");

    // Every slot of every bank: 32 holds from each lane fill all 64 slots, the
    // scanner passes them for a while with a hold limit of 1 but no tick, and
    // then the missing Ns of each session drains its run by queries alone. A
    // lane keeps one credit ahead of need, so the other lane of its slice may
    // lose its last hold for no room while that one slot stays free.
    configure(4'd1, 7'd0, 16'hFFFF);
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      new_session(lanes[g], g, -1, $urandom_range(3), 1, 0, g / 2);
      lanes[g].tracing = 1;
    end
    for (int n = 1; n <= 32; n++) begin
      for (int g = 0; g < GLOBAL_LANES; g++) begin
        send_ns(lanes[g], lanes[g].next_ns + 16'(n));
      end
    end
    wait_quiet(100);
    wait_cycles(200);
    for (int slice = 0; slice < SLICES; slice++) begin
      int lost;
      lost = 0;
      for (int g = 2 * slice; g < 2 * slice + 2; g++) begin
        lost = lost + (lanes[g].trace.size() == 1 && lanes[g].trace[0] == $sformatf("%0d:D3", lanes[g].next_ns + 16'd32));
      end
      reg_expect(A_POOL_FREE + 24'(slice), 32'(lost), $sformatf("every slot of bank %0d held", slice));
      if (lanes[2 * slice].trace.size() + lanes[2 * slice + 1].trace.size() != lost || lost > 1) begin
        fail($sformatf("bank %0d: %0d results while 64 packets should be held", slice,
                       lanes[2 * slice].trace.size() + lanes[2 * slice + 1].trace.size()));
      end
    end
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      send_ns(lanes[g], lanes[g].next_ns);
    end
    wait_quiet(200);
    configure(4'd15, 7'd0, 16'hFFFF);
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      string run;
      run = {$sformatf("%0d", lanes[g].next_ns), ns_list(int'(lanes[g].next_ns) + 1, int'(lanes[g].next_ns) + 31, "R")};
      if (lanes[g].trace.size() > 0 && lanes[g].trace[0] == $sformatf("%0d:D3", lanes[g].next_ns + 16'd32)) begin
        expect_trace(lanes[g], {$sformatf("%0d:D3 ", lanes[g].next_ns + 16'd32), run},
                     $sformatf("31 held in lane %0d and drained by queries", g));
      end else begin
        expect_trace(lanes[g], {run, $sformatf(" %0dR", lanes[g].next_ns + 16'd32)},
                     $sformatf("32 held in lane %0d and drained by queries", g));
      end
    end
    check_pool_free("every slot of every bank");

    // A stopped ingress channel holds back aging in every bank. Each bank
    // holds a packet while channel c waits behind the stalled egress of
    // slice s, and no tick may pass with the hold limit well within reach.
    for (int slice = 0; slice < SLICES; slice++) begin
      new_session(aged[slice], 2 * slice + 1, -1, $urandom_range(3), 1, 0, (slice + 2) % 4);
      new_session(blocked[slice], 2 * slice, -1, $urandom_range(3), 0, 0, 0);
      aged[slice].tracing = 1;
      send_ns(aged[slice], aged[slice].next_ns + 16'd1);
    end
    wait_quiet(60);
    forced_before = sb.forced_total;
    for (int round = 0; round < 8; round++) begin
      int channel;
      int stalled;
      channel = round % 4;
      stalled = (channel + 1 + round / 4) % 4;
      egress_stall[stalled] = 1;
      for (int n = 0; n < 60; n++) begin
        send(channel, new_packet(build_header(data_fields(blocked[stalled].key, 16'(n), 0)), random_length(),
                                 blocked[stalled].peer, channel));
      end
      wait_cycles(150);
      if (!ing_valid[channel] || ing_ready[channel] !== 1'b0) begin
        fail($sformatf("setup: channel %0d does not wait behind the stalled slice %0d", channel, stalled));
      end
      configure(4'd15, 7'd0, 16'd16);
      wait_cycles(400);
      configure(4'd15, 7'd0, 16'hFFFF);
      if (sb.forced_total != forced_before) begin
        fail($sformatf("a packet was forced while channel %0d waited behind slice %0d", channel, stalled));
        forced_before = sb.forced_total;
      end
      egress_stall[stalled] = 0;
      wait_quiet(60);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      send_ns(aged[slice], aged[slice].next_ns);
    end
    wait_quiet(100);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_trace(aged[slice], $sformatf("%0d %0dR", aged[slice].next_ns, aged[slice].next_ns + 16'd1),
                   $sformatf("held in bank %0d while channels waited", slice));
    end
    $display("CASE S2 checked: each channel stopped behind two slices in turn, no bank aged");

    pool_runs();

    settle_and_check("pool");
  endtask

  task automatic test_registers();
    session_c a;
    session_c b;
    session_c k;
    session_c s;
    logic [31:0] data;
    logic [31:0] word [4];
    logic [63:0] context_value;
    logic [23:0] unmapped [$];
    logic [47:0] bytes;
    int packets_before;
    int prefix;
    start(4'd8, 7'd4, 16'd64);

    // top registers
    reg_expect(A_STATUS, 32'd1, "STATUS");
    for (int i = 0; i < 4; i++) begin
      reg_expect(A_POOL_FREE + 24'(i), 32'd64, "POOL_FREE");
      reg_expect(slice_address(i, S_STATUS), 32'd3, "slice STATUS");
      reg_expect(slice_address(i, S_HOLD_WINDOW), 32'd32, "HOLD_WINDOW reset");
    end
    reg_wr(A_HOLD_LIMIT, 32'hFFFF_FFF5);
    reg_expect(A_HOLD_LIMIT, 32'h5, "POOL_HOLD_LIMIT");
    reg_wr(A_LOW_SLOTS, 32'hFFFF_FF93);
    reg_expect(A_LOW_SLOTS, 32'h13, "POOL_LOW_SLOTS");
    reg_wr(A_TICK_CYCLES, 32'hFFFF_A5C3);
    reg_expect(A_TICK_CYCLES, 32'hA5C3, "POOL_TICK_CYCLES");
    reg_wr(slice_address(2, S_HOLD_WINDOW), 32'hFFFF_FF9A);
    reg_expect(slice_address(2, S_HOLD_WINDOW), 32'h9A, "HOLD_WINDOW");
    reg_wr(A_ID, 32'h1234_5678);
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_wr(A_CONFIG, 32'hFFFF_FFFF);
    reg_expect(A_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    reg_wr(A_STATUS, 32'h0);
    reg_expect(A_STATUS, 32'd1, "STATUS after a write");
    reg_wr(A_POOL_FREE, 32'h0);
    reg_expect(A_POOL_FREE, 32'd64, "POOL_FREE after a write");
    reg_wr(slice_address(1, S_STATUS), 32'h0);
    reg_expect(slice_address(1, S_STATUS), 32'd3, "slice STATUS after a write");
    configure(4'd8, 7'd4, 16'd64);
    set_window(2, 8'd32);

    // unmapped addresses read zero and ignore writes
    new_session(a, 4, -1, 1, 0, 0, 0);
    unmapped = '{24'h000006, 24'h000007, 24'h00000C, 24'h00000F, 24'h000010, 24'h0000FF, 24'h080000, 24'h0FFFFF,
                 24'h140000, 24'h1F0000, 24'hFFFFFF, slice_address(0, 16'h8002), slice_address(3, 16'h8010),
                 slice_address(1, 16'hFFFF), slice_address(2, 16'hC000),
                 table_address(2, 0, 3, a.bucket, a.way, 0), table_address(2, 0, 3, 17, 2, 3),
                 table_address(2, 0, TBL_KEY, a.bucket, a.way, 1), table_address(2, 0, TBL_KEY, a.bucket, a.way, 3),
                 table_address(2, 0, TBL_CONTEXT, a.bucket, a.way, 2), table_address(2, 0, TBL_CONTEXT, a.bucket, a.way, 3)};
    foreach (unmapped[i]) begin
      reg_wr(unmapped[i], $urandom | 32'h1);
      reg_expect(unmapped[i], 32'd0, "unmapped address");
    end
    reg_expect(key_address(a), a.key, "key beside unmapped words");
    reg_expect(context_address(a, 0), a.context_now()[31:0], "context beside unmapped words");
    reg_expect(context_address(a, 1), a.context_now()[63:32], "context beside unmapped words");
    reg_expect(A_HOLD_LIMIT, 32'd8, "POOL_HOLD_LIMIT after unmapped writes");
    reg_expect(slice_address(0, S_HOLD_WINDOW), 32'd32, "HOLD_WINDOW after unmapped writes");

    // table words round trip
    for (int i = 0; i < 6; i++) begin
      int g;
      int bucket;
      int way;
      logic [31:0] value [7];
      g = $urandom_range(7);
      bucket = $urandom_range(255);
      way = $urandom_range(3);
      if (bucket == a.bucket) begin
        continue;
      end
      foreach (value[j]) begin
        value[j] = $urandom;
      end
      reg_wr(table_address(g / 2, g % 2, TBL_COUNTER, bucket, way, 0), value[0]);
      reg_wr(table_address(g / 2, g % 2, TBL_COUNTER, bucket, way, 1), value[1]);
      reg_wr(table_address(g / 2, g % 2, TBL_COUNTER, bucket, way, 2), value[2]);
      reg_wr(table_address(g / 2, g % 2, TBL_COUNTER, bucket, way, 3), value[3]);
      reg_wr(table_address(g / 2, g % 2, TBL_CONTEXT, bucket, way, 0), value[4] & 32'h7FFF_FFFF);
      reg_wr(table_address(g / 2, g % 2, TBL_CONTEXT, bucket, way, 1), value[5]);
      reg_expect(table_address(g / 2, g % 2, TBL_COUNTER, bucket, way, 0), value[0], "counter word 0");
      reg_expect(table_address(g / 2, g % 2, TBL_COUNTER, bucket, way, 1), value[1], "counter word 1");
      reg_expect(table_address(g / 2, g % 2, TBL_COUNTER, bucket, way, 2), value[2], "counter word 2");
      reg_expect(table_address(g / 2, g % 2, TBL_COUNTER, bucket, way, 3), value[3], "counter word 3");
      reg_expect(table_address(g / 2, g % 2, TBL_CONTEXT, bucket, way, 0), value[4] & 32'h7FFF_FFFF, "context word 0");
      reg_expect(table_address(g / 2, g % 2, TBL_CONTEXT, bucket, way, 1), value[5], "context word 1");
      for (int j = 0; j < 4; j++) begin
        reg_wr(table_address(g / 2, g % 2, TBL_COUNTER, bucket, way, j), 32'd0);
      end
      reg_wr(table_address(g / 2, g % 2, TBL_CONTEXT, bucket, way, 0), 32'd0);
      reg_wr(table_address(g / 2, g % 2, TBL_CONTEXT, bucket, way, 1), 32'd0);
    end

    // counter snapshot and context rewrites while packets update the entry
    new_session(b, 1, -1, 2, 0, 1, 2);
    for (int n = 0; n < 500; n++) begin
      send(2, new_packet(build_header(data_fields(b.key, 16'(n), 0)), random_length(), b.peer, 2));
    end
    wait_cycles(30);
    for (int round = 0; round < 6; round++) begin
      packets_before = b.counted.size();
      for (int j = 0; j < 4; j++) begin
        reg_rd(counter_address(b, j), word[j]);
      end
      bytes = {word[1][15:0], word[0]};
      prefix = int'({word[2][15:0], word[1][31:16]});
      if (prefix < packets_before || prefix > sb.accepted) begin
        fail($sformatf("counter snapshot: %0d packets while %0d had left before the read", prefix, packets_before));
      end else begin
        logic [47:0] sum;
        sum = 0;
        for (int i = 0; i < prefix && i < b.counted.size(); i++) begin
          sum = sum + 48'(b.counted[i]);
        end
        if (prefix <= b.counted.size() && sum != bytes) begin
          fail($sformatf("counter snapshot: %0d packets with %0d bytes, the first %0d packets carried %0d", prefix, bytes,
                         prefix, sum));
        end
      end
      if (word[3] != 32'd0 || word[2][31:16] != 16'd0) begin
        fail($sformatf("counter snapshot: drops and held words %08h %08h on a session without sequencing", word[2], word[3]));
      end
      // new subscriber and peer in one word: each packet sees all or none of it
      context_value = b.context_now();
      context_value[47:32] = 16'($urandom);
      if (round % 2 == 1) begin
        context_value[63:48] = 16'($urandom);
      end else begin
        context_value[63:48] = b.peer;
      end
      sb.set_context(b, context_value);
      reg_wr(context_address(b, 1), context_value[63:32]);
      sb.commit(b);
    end
    wait_quiet(60);

    // install and removal during traffic
    k = sb.add_session(find_key(6, -1), 2);
    k.generation = 6'd33;
    k.subscriber = 16'h1234;
    k.peer = 16'h4321;
    k.channel = 3;
    for (int n = 0; n < 400; n++) begin
      send(3, new_packet(build_header(data_fields(k.key, 16'(n), 1)), random_length(), k.peer, 3));
    end
    wait_cycles(60);
    context_value = make_context(16'd0, 0, 6'd33, 1, 16'h1234, 16'h4321);
    sb.set_context(k, context_value);
    reg_wr(context_address(k, 0), context_value[31:0]);
    reg_wr(context_address(k, 1), context_value[63:32]);
    sb.commit(k);
    sb.set_installed(k, 1);
    reg_wr(key_address(k), k.key);
    sb.commit(k);
    wait_cycles(150);
    sb.set_installed(k, 0);
    reg_wr(key_address(k), 32'd0);
    sb.commit(k);
    wait_quiet(60);
    if (k.results != 400) begin
      fail($sformatf("install and removal during traffic: %0d of 400 results", k.results));
    end

    // reinstall with a new generation while packets are held: they leave with reason 6
    configure(4'd15, 7'd4, 16'hFFFF);
    new_session(s, 3, -1, 0, 1, 0, 1);
    install_expected(s, 16'd100);
    s.tracing = 1;
    send_ns(s, 16'd102);
    send_ns(s, 16'd103);
    wait_quiet(60);
    install(b, s.key, s.way, 1, 16'd500, 0, 1);
    b.tracing = 1;
    send_ns(b, 16'd500);
    send_ns(b, 16'd501);
    wait_quiet(60);
    configure(4'd2, 7'd4, 16'd16);
    wait_cycles(300);
    expect_trace(s, "102RF:D6 103RF:D6", "held packets of a reinstalled session");
    expect_trace(b, "500 501", "new generation after reinstall");

    // removal with packets held
    configure(4'd15, 7'd4, 16'hFFFF);
    new_session(s, 5, -1, 1, 1, 0, 2);
    install_expected(s, 16'd10);
    s.tracing = 1;
    send_ns(s, 16'd12);
    send_ns(s, 16'd14);
    wait_quiet(60);
    remove(s);
    send(2, new_packet(build_header(data_fields(s.key, 16'd10, 1)), random_length(), s.peer, 2));
    configure(4'd2, 7'd4, 16'd16);
    wait_cycles(300);
    expect_trace(s, "12RF:D6 14RF:D6", "held packets of a removed session");
    configure(4'd8, 7'd4, 16'd64);

    settle_and_check("registers");
  endtask

  // install in a chosen way and generation: counters cleared, then the context, then the key
  task automatic install_in_way(output session_c s, input logic [31:0] key, input int way, input logic [5:0] generation,
                                input logic [15:0] subscriber, input logic [15:0] expected, input int channel);
    logic [63:0] context_value;
    s = sb.add_session(key, way);
    s.generation = generation;
    s.subscriber = subscriber;
    s.peer = $urandom;
    s.channel = channel;
    s.next_ns = expected;
    for (int k = 0; k < 4; k++) begin
      reg_wr(counter_address(s, k), 32'd0);
    end
    sb.clear_counters(s.lane, s.bucket, way);
    context_value = make_context(expected, 1, generation, 0, subscriber, s.peer);
    sb.set_context(s, context_value);
    reg_wr(context_address(s, 0), context_value[31:0]);
    reg_wr(context_address(s, 1), context_value[63:32]);
    sb.set_installed(s, 1);
    reg_wr(key_address(s), key);
    sb.commit(s);
  endtask

  // A packet is held for session A while no bank can age, A is removed, and
  // its way takes 64 new sessions until the generation comes round to A's
  // own. The held packet must still leave as stale.
  task automatic test_reinstall();
    session_c a;
    session_c s;
    session_c blocked;
    packet_c held;
    bit subscriber_used [logic [15:0]];
    logic [15:0] subscriber;
    logic [31:0] data;
    int lane;
    int way;
    int stalled;
    int waited;
    start_at_reset();
    // a key write may wait for a replay of its way, so accesses get a long time-out
    reg_timeout_cycles = 25000;
    lane = $urandom_range(GLOBAL_LANES - 1);
    way = $urandom_range(WAYS - 1);
    stalled = (lane / 2 + 1 + $urandom_range(2)) % SLICES;
    subscriber = 16'($urandom);
    subscriber_used[subscriber] = 1;
    install_in_way(a, find_key(lane, -1), way, 6'd10, subscriber, 16'd100, 1);
    new_session(blocked, 2 * stalled + $urandom_range(1), -1, $urandom_range(3), 0, 0, 0);

    // channel 0 waits behind the stalled egress of another slice, so no bank ages
    egress_stall[stalled] = 1;
    for (int n = 0; n < 40; n++) begin
      send(0, new_packet(build_header(data_fields(blocked.key, 16'(n), 0)), random_length(), blocked.peer, 0));
    end
    wait_cycles(150);
    if (!ing_valid[0] || ing_ready[0] !== 1'b0) begin
      fail($sformatf("setup: channel 0 does not wait behind the stalled slice %0d", stalled));
    end
    held = session_packet(a, 16'd106, 1);
    send(1, held);
    waited = 0;
    while (txq[1].size() > 0 && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(60);
    reg_expect(context_address(a, 0), {a.context_now()[31:23], 7'd1, 16'd100}, "setup: Ns 106 held with E at 100");
    reg_expect(A_POOL_FREE + 24'(lane / 2), 32'd63, "setup: one slot of the bank taken");
    $display("reinstall: session %08h (subscriber %04h) in lane %0d bucket %0d way %0d holds Ns 106, egress %0d stalled",
             a.key, a.subscriber, lane, a.bucket, way, stalled);

    // removal, then 64 installs in the way, generations 11 to 63 and 0 to 10
    remove(a);
    for (int i = 0; i < 64; i++) begin
      do begin
        subscriber = 16'($urandom);
      end while (subscriber_used.exists(subscriber));
      subscriber_used[subscriber] = 1;
      install_in_way(s, find_key(lane, a.bucket), way, 6'd11 + 6'(i), subscriber, 16'd100, 1);
      if (i < 63) begin
        remove(s);
      end
    end
    $display("reinstall: 64 installs done at cycle %0d, the last with key %08h, generation %0d and subscriber %04h", cycle,
             s.key, s.generation, s.subscriber);
    if (held.state == PKT_DONE) begin
      $display("reinstall: the held packet left during the installs");
    end

    // traffic resumes, and the pool ages again
    egress_stall[stalled] = 0;
    wait_outstanding(20000, "reinstall");
    if (held.state != PKT_DONE) begin
      fail("the held packet of the removed session got no result");
    end else begin
      $display("reinstall: the held packet of the removed session left as %s", verdict_text(held.verdict));
      if (held.verdict[1:0] != 2'(ACT_DROP) || held.verdict[5:2] != 4'(RSN_STALE)) begin
        fail($sformatf("the held packet of the removed session left with action %0d reason %0d (replayed %0d, forced %0d, subscriber %04h), expected a drop with reason 6",
                       held.verdict[1:0], held.verdict[5:2], held.verdict[6], held.verdict[7], held.verdict[53:38]));
      end
    end
    reg_rd(context_address(s, 0), data);
    $display("reinstall: context word 0 of the last session reads E %0d, held count %0d", data[15:0], data[22:16]);
    if (data !== {s.context_now()[31:23], 7'd0, 16'd100}) begin
      fail($sformatf("context word 0 of the last session reads %08h (E %0d, held count %0d), expected E 100 and nothing held",
                     data, data[15:0], data[22:16]));
    end
    settle_and_check("reinstall");
    $display("CASE reinstall %s: a held packet outlived 64 installs in its way, the last with its own generation",
             outcome(0));
    reinstall_during_run(lane, way);
  endtask

  // Session A has E lost and 24 packets held behind it. The lost packet
  // arrives, the pool starts to replay the run, and some cycles later
  // software removes A and installs B in the same way with A's generation
  // and E, half the time under A's own key. Each of A's packets must leave
  // once, delivered if the lane took it before the key write and dropped as
  // stale otherwise, and B's packets must follow B's own order.
  task automatic reinstall_during_run(input int lane, input int way);
    session_c a;
    session_c b;
    packet_c lost;
    packet_c old_packets [$];
    packet_c new_packets [$];
    int offsets [$];
    bit subscriber_used [logic [15:0]];
    logic [15:0] subscriber;
    logic [63:0] context_value;
    logic [127:0] counter;
    logic [47:0] bytes;
    logic [31:0] data;
    logic [31:0] key;
    longint started;
    int errors_before;
    int bucket;
    int channel;
    int delivered;
    int dropped;
    int replayed;
    int removal_cycles;
    int idle_cycles;
    bit first_drop_seen;
    localparam int HELD = 24;
    localparam int FRESH = 8;
    localparam logic [15:0] FIRST = 16'd500;
    localparam logic [5:0] GENERATION = 6'd20;
    errors_before = bench_errors + sb.errors;
    offsets = '{0, 4, 8, 12, 16, 20, 25, 30, 35, 40};
    channel = 2;
    configure(4'd15, 7'd4, 16'hFFFF);
    watch_start = cycle;
    watch_order = 1;
    foreach (offsets[i]) begin
      do begin
        key = find_key(lane, -1);
      end while (free_way(key, way) != way);
      bucket = key_bucket(key);
      do begin
        subscriber = 16'($urandom);
      end while (subscriber_used.exists(subscriber));
      subscriber_used[subscriber] = 1;
      install_in_way(a, key, way, GENERATION, subscriber, FIRST, channel);
      old_packets.delete();
      new_packets.delete();

      // E lost, the run behind it held
      for (int n = 1; n <= HELD; n++) begin
        old_packets.push_back(session_packet(a, FIRST + 16'(n), channel));
        send(channel, old_packets[$]);
      end
      wait_sent(2000);
      wait_cycles(60);
      reg_expect(context_address(a, 0), {a.context_now()[31:23], 7'(HELD), FIRST},
                 $sformatf("reinstall during a run, offset %0d: E lost and the run held", offsets[i]));

      // the lost packet, and the key writes some cycles after it is taken
      lost = session_packet(a, FIRST, channel);
      old_packets.push_front(lost);
      send(channel, lost);
      wait_sent(2000);
      wait_cycles(offsets[i]);
      started = cycle;
      remove(a);
      removal_cycles = int'(cycle - started) - 30;
      do begin
        subscriber = 16'($urandom);
      end while (subscriber_used.exists(subscriber));
      subscriber_used[subscriber] = 1;
      install_in_way(b, i % 2 == 0 ? a.key : find_key(lane, bucket), way, GENERATION, subscriber, FIRST, channel);

      // B swaps its first two packets, so it holds and replays too
      new_packets.push_back(session_packet(b, FIRST + 16'd1, channel));
      new_packets.push_back(session_packet(b, FIRST, channel));
      for (int n = 2; n < FRESH; n++) begin
        new_packets.push_back(session_packet(b, FIRST + 16'(n), channel));
      end
      foreach (new_packets[k]) begin
        send(channel, new_packets[k]);
      end
      wait_outstanding(4000, $sformatf("reinstall during a run, offset %0d", offsets[i]));

      // A: delivered in Ns order up to the key write, dropped as stale after it
      delivered = 0;
      dropped = 0;
      first_drop_seen = 0;
      foreach (old_packets[n]) begin
        packet_c p;
        p = old_packets[n];
        if (p.state != PKT_DONE) begin
          fail($sformatf("reinstall during a run, offset %0d: Ns %0d of the removed session got no result", offsets[i],
                         p.dec.ns));
          continue;
        end
        if (p.verdict[53:38] == b.subscriber) begin
          fail($sformatf("reinstall during a run, offset %0d: Ns %0d of the removed session left under the new session's subscriber %04h: %s",
                         offsets[i], p.dec.ns, b.subscriber, verdict_text(p.verdict)));
        end
        if (p.verdict[1:0] == 2'(ACT_DELIVER) && p.verdict[5:2] == 4'(RSN_NONE) && !first_drop_seen &&
            p.verdict[6] == (n > 0) && !p.verdict[7] && p.verdict[53:38] == a.subscriber) begin
          delivered++;
        end else if (p.verdict[1:0] == 2'(ACT_DROP) && p.verdict[5:2] == 4'(RSN_STALE) && p.verdict[7:6] == 2'b11 &&
                     n > 0) begin
          dropped++;
          first_drop_seen = 1;
        end else begin
          fail($sformatf("reinstall during a run, offset %0d: Ns %0d of the removed session left as %s, after %0d delivered and %0d dropped",
                         offsets[i], p.dec.ns, verdict_text(p.verdict), delivered, dropped));
        end
      end
      if (a.egress_order.size() != delivered) begin
        fail($sformatf("reinstall during a run, offset %0d: %0d deliveries of the removed session at egress, %0d counted",
                       offsets[i], a.egress_order.size(), delivered));
      end
      foreach (a.egress_order[k]) begin
        if (a.egress_order[k] != FIRST + 16'(k)) begin
          fail($sformatf("reinstall during a run, offset %0d: delivery %0d of the removed session was Ns %0d", offsets[i], k,
                         a.egress_order[k]));
        end
      end

      // B: every packet delivered in Ns order from E
      replayed = 0;
      bytes = '0;
      foreach (new_packets[k]) begin
        packet_c p;
        p = new_packets[k];
        if (p.state != PKT_DONE || p.verdict[1:0] != 2'(ACT_DELIVER) || p.verdict[5:2] != 4'(RSN_NONE) ||
            p.verdict[53:38] != b.subscriber) begin
          fail($sformatf("reinstall during a run, offset %0d: Ns %0d of the new session left as %s", offsets[i], p.dec.ns,
                         p.state == PKT_DONE ? verdict_text(p.verdict) : "nothing"));
        end
        replayed = replayed + p.verdict[6];
        bytes = bytes + 48'(p.meta[15:0]);
      end
      if (b.egress_order.size() != FRESH) begin
        fail($sformatf("reinstall during a run, offset %0d: %0d of %0d packets of the new session delivered", offsets[i],
                       b.egress_order.size(), FRESH));
      end
      foreach (b.egress_order[k]) begin
        if (b.egress_order[k] != FIRST + 16'(k)) begin
          fail($sformatf("reinstall during a run, offset %0d: delivery %0d of the new session was Ns %0d", offsets[i], k,
                         b.egress_order[k]));
        end
      end

      // B's context and counters hold its own packets alone
      context_value = b.context_now();
      reg_expect(context_address(b, 0), {context_value[31:23], 7'd0, FIRST + 16'(FRESH)},
                 $sformatf("reinstall during a run, offset %0d: context word 0 of the new session", offsets[i]));
      reg_expect(context_address(b, 1), context_value[63:32],
                 $sformatf("reinstall during a run, offset %0d: context word 1 of the new session", offsets[i]));
      counter = '0;
      counter[47:0] = bytes;
      counter[79:48] = 32'(FRESH);
      counter[127:104] = 24'(replayed);
      for (int k = 0; k < 4; k++) begin
        reg_rd(counter_address(b, k), data);
        if (data !== counter[32*k +: 32]) begin
          fail($sformatf("reinstall during a run, offset %0d: counter word %0d of the new session reads %08h, expected %08h (bytes %0d packets %0d held %0d)",
                         offsets[i], k, data, counter[32*k +: 32], bytes, FRESH, replayed));
        end
      end
      reg_expect(A_POOL_FREE + 24'(lane / 2), 32'd64,
                 $sformatf("reinstall during a run, offset %0d: free slots of bank %0d", offsets[i], lane / 2));
      started = cycle;
      remove(b);
      idle_cycles = int'(cycle - started) - 30;
      $display("reinstall during a run: removal %0d cycles after the lost packet was taken, its key write took %0d cycles (%0d with nothing in flight), old session %0d delivered and %0d dropped with reason 6, new session %0d delivered with %0d held",
               offsets[i], removal_cycles, idle_cycles, delivered, dropped, b.egress_order.size(), replayed);
    end
    watch_order = 0;
    settle_and_check("reinstall during a run");
    $display("CASE reinstall during a run %s: removal and reinstall with the same generation and E 0 to 40 cycles after a lost packet released a run of 24, each old packet delivered or dropped with reason 6 once, the new session delivered in order and counted alone",
             outcome(errors_before));
  endtask

  task automatic test_malformed();
    session_c a;
    session_c b;
    session_c c;
    header_fields_t f;
    logic [15:0] offsets [$];
    logic [15:0] protocols [$];
    int count;
    bit fit_l [10];
    bit fit_s [10];
    logic [15:0] fit_offset [10];
    bit fit_address_control [10];
    int fit_reason [10];
    packet_c fit_packets [10];
    start(4'd8, 7'd4, 16'd64);
    new_session(a, 0, -1, 0, 0, 1, 0);
    new_session(b, 3, -1, 3, 0, 0, 1);
    new_session(c, 6, -1, 2, 1, 0, 2);
    install_expected(c, 16'd77);

    // versions other than 2, with and without T
    for (int v = 0; v < 16; v++) begin
      if (v == 2) begin
        continue;
      end
      f = data_fields(a.key, 16'd0, $urandom_range(1));
      f.version = 4'(v);
      f.t = v % 2;
      send(0, new_packet(build_header(f), random_length(), a.peer, 0));
    end

    // control messages, with every L, S and O
    for (int i = 0; i < 8; i++) begin
      f = data_fields(b.key, 16'($urandom), i[1]);
      f.t = 1;
      f.l = i[0];
      f.o = i[2];
      f.offset_size = 16'($urandom_range(20));
      send(1, new_packet(build_header(f), random_length(), b.peer, 1));
    end

    // PPP protocols with and without address-control and protocol compression
    protocols = '{16'h0021, 16'h0057, 16'hC021, 16'h8021, 16'h0031, 16'h002B, 16'h8057, 16'h0281, 16'h00FD, 16'h0000};
    foreach (protocols[i]) begin
      for (int combo = 0; combo < 4; combo++) begin
        f = data_fields(b.key, 16'd0, 0);
        f.l = 0;
        f.address_control = combo[0];
        f.protocol_compressed = combo[1];
        f.protocol = protocols[i];
        send(1, new_packet(build_header(f), random_length(), b.peer, 1));
      end
    end

    // every L, S and O with small offsets, across the fit limit of 16
    for (int flags = 0; flags < 8; flags++) begin
      for (int offset = 0; offset < 9; offset++) begin
        for (int combo = 0; combo < 4; combo++) begin
          if (offset > 0 && !flags[2]) begin
            continue;
          end
          f = data_fields(b.key, 16'($urandom), flags[1]);
          f.l = flags[0];
          f.o = flags[2];
          f.offset_size = 16'(offset);
          f.address_control = combo[0];
          f.protocol_compressed = combo[1];
          f.protocol = $urandom_range(1) ? 16'h0057 : 16'h0021;
          send(1, new_packet(build_header(f), random_length(), b.peer, 1));
        end
      end
    end

    // large offset sizes, all of them far beyond the header vector
    offsets = '{16'd30, 16'd49, 16'd50, 16'd60, 16'h0100, 16'h7FFF, 16'h8000, 16'hFFEE, 16'hFFEF, 16'hFFF0,
                16'hFFF2, 16'hFFF8, 16'hFFFC, 16'hFFFF};
    foreach (offsets[i]) begin
      for (int l = 0; l < 2; l++) begin
        f = data_fields(b.key, 16'd0, 1);
        f.l = l;
        f.o = 1;
        f.offset_size = offsets[i];
        send(1, new_packet(build_header(f), random_length(), b.peer, 1));
      end
    end

    // Reason 9 from the full 16-bit offset size, each header worked out by hand:
    // fixed fields, offset padding, address and control, protocol.
    fit_l = '{1, 0, 0, 0, 0, 1, 0, 0, 0, 0};
    fit_s = '{1, 0, 0, 0, 1, 1, 0, 0, 0, 0};
    fit_offset = '{16'd0, 16'd0, 16'd7, 16'd8, 16'd8, 16'hFFFF, 16'hFFF8, 16'h0100, 16'h0107, 16'h8000};
    fit_address_control = '{1, 0, 0, 0, 1, 1, 0, 0, 0, 0};
    fit_reason = '{9, 0, 0, 9, 9, 9, 9, 9, 9, 9};
    foreach (fit_offset[i]) begin
      f = data_fields(b.key, 16'($urandom), fit_s[i]);
      f.l = fit_l[i];
      f.o = 1;
      f.offset_size = fit_offset[i];
      f.address_control = fit_address_control[i];
      f.protocol_compressed = !fit_address_control[i];
      f.protocol = 16'h0021;
      fit_packets[i] = new_packet(build_header(f), random_length(), b.peer, 1);
      send(1, fit_packets[i]);
    end

    // lookup misses, also in the buckets of live sessions
    for (int i = 0; i < 24; i++) begin
      f = data_fields(find_key(i % 8, i < 8 ? (i == 0 ? a.bucket : (i == 3 ? b.bucket : -1)) : -1), 16'd0, 1);
      send(i % 4, new_packet(build_header(f), random_length(), 16'($urandom), i % 4));
    end

    // peer check: A checks, B does not
    for (int i = 0; i < 12; i++) begin
      f = data_fields(a.key, 16'd0, 0);
      send(0, new_packet(build_header(f), random_length(), i % 2 ? a.peer : a.peer ^ 16'(1 << (i % 16)), 0));
      f = data_fields(b.key, 16'd0, 0);
      send(1, new_packet(build_header(f), random_length(), i % 2 ? b.peer : ~b.peer, 1));
    end

    // a sequenced session: packets without S pass unchecked, control protocols are still sequenced
    c.tracing = 1;
    send(2, new_packet(build_header(data_fields(c.key, 16'd5, 0)), random_length(), c.peer, 2));
    f = data_fields(c.key, 16'd77, 1);
    f.protocol = 16'hC021;
    send(2, new_packet(build_header(f), random_length(), c.peer, 2));
    f = data_fields(c.key, 16'd79, 1);
    f.o = 1;
    f.offset_size = 16'd40;
    send(2, new_packet(build_header(f), random_length(), c.peer, 2));
    wait_quiet(60);
    send(2, new_packet(build_header(data_fields(c.key, 16'd78, 1)), random_length(), c.peer, 2));
    wait_quiet(60);
    expect_trace(c, "0 77 78 79R", "sequenced session with odd packets");
    foreach (fit_packets[i]) begin
      if (fit_packets[i].state != PKT_DONE || fit_packets[i].verdict[1:0] != (fit_reason[i] == 9 ? 2'd2 : 2'd0) ||
          fit_packets[i].verdict[5:2] != 4'(fit_reason[i])) begin
        fail($sformatf("no fit: L %0d S %0d offset size %04h gave action %0d reason %0d, expected reason %0d", fit_l[i],
                       fit_s[i], fit_offset[i], fit_packets[i].verdict[1:0], fit_packets[i].verdict[5:2], fit_reason[i]));
      end
    end
    $display("CASE 5 checked: offset sizes 0, 7, 8, 0x0100, 0x0107, 0x8000, 0xFFF8 and 0xFFFF, reason 9 above 16 bytes of header");

    wait_outstanding(4000, "malformed");
    settle_and_check("malformed");
  endtask

  // resets

  task automatic test_reset_core();
    session_c list [$];
    session_c s;
    logic [31:0] data;
    bit done;
    bit read_finished;
    longint released_at;
    start(4'd6, 7'd4, 16'd64);
    random_sessions(list, 8, 4);
    random_traffic(list, 600, 10);
    wait_cycles(700);

    // core reset alone in mid-traffic, with a table read waiting through the sweep
    core_reset(40, 0.2);
    released_at = cycle;
    read_finished = 0;
    fork
      begin
        reg_access(0, key_address(list[0]), 32'd0, data, done);
        if (!done || data !== 32'd0) begin
          fail($sformatf("table read in the first cycle after the core reset: done %0d data %08h", done, data));
        end
        if (core_sweeping) begin
          fail("a table access completed during the sweep");
        end
        read_finished = 1;
      end
    join_none
    wait_ready(600);
    $display("reset_core: ingress ready %0d cycles after the reset was released", cycle - released_at);
    if (cycle - released_at < 256) begin
      fail("ingress ready before the sweep could have ended");
    end
    wait (read_finished);
    wait_quiet(100);
    foreach (list[i]) begin
      reg_expect(key_address(list[i]), 32'd0, "key after core reset");
      reg_expect(context_address(list[i], 0), 32'd0, "context after core reset");
      reg_expect(context_address(list[i], 1), 32'd0, "context after core reset");
      reg_expect(counter_address(list[i], 0), 32'd0, "counter after core reset");
      reg_expect(counter_address(list[i], 3), 32'd0, "counter after core reset");
    end
    check_pool_free("core reset");
    reg_expect(slice_address(1, S_HOLD_WINDOW), 32'd32, "HOLD_WINDOW after core reset");
    reg_expect(A_STATUS, 32'd1, "STATUS after the sweep");
    sb.check_idle("core reset");

    // traffic again, then a second reset with a descriptor offered at the first ready cycle
    configure(4'd6, 7'd4, 16'd64);
    list.delete();
    random_sessions(list, 6, 3);
    random_traffic(list, 300, 10);
    wait_cycles(250);
    core_reset(16, 0.5);
    new_session(s, 2, -1, 0, 0, 0, 0);
    for (int n = 0; n < 8; n++) begin
      send(0, new_packet(build_header(data_fields(s.key, 16'(n), 0)), random_length(), s.peer, 0));
    end
    wait_quiet(100);
    if (s.results != 8) begin
      fail($sformatf("packets after a core reset: %0d of 8 results", s.results));
    end
    $display("CASE R4 checked: core reset alone in mid-traffic, tables and pool cleared, a table read waiting through the sweep, descriptors at the first ready cycle");
    settle_and_check("reset_core");
  endtask

  // A table access waits in a lane that egress back-pressure stalls. A
  // register reset drops the requester's side of it, and the next request
  // must wait until the core has drained the old access.
  task automatic held_across_reset(input session_c s, input session_c t, input bit new_write);
    logic [31:0] data;
    logic [31:0] old_data;
    bit done;
    bit old_done;
    bit old_finished;
    bit new_finished;
    longint released_at;
    longint finished_at;
    string what;
    what = new_write ? "write" : "read";
    wait_sent(20000);
    egress_stall[s.lane / 2] = 1;
    for (int n = 0; n < 60; n++) begin
      send(0, new_packet(build_header(data_fields(s.key, 16'(n), 0)), random_length(), s.peer, 0));
    end
    wait_cycles(200);
    if (ing_ready[0] !== 1'b0) begin
      fail("setup: channel 0 is not held up by the stalled slice");
    end
    old_done = 0;
    old_finished = 0;
    fork
      begin
        reg_access(0, new_write ? counter_address(s, 0) : key_address(s), 32'd0, old_data, old_done);
        old_finished = 1;
      end
    join_none
    wait_cycles(100);
    if (old_finished) begin
      fail($sformatf("a table access of a lane stalled by egress back-pressure completed (done %0d data %08h)", old_done,
                     old_data));
    end
    reg_reset(new_write ? 4 : 5, new_write ? 0.1 : 0.7);
    wait (old_finished);
    if (old_done) begin
      fail("the held access was acknowledged across the register reset");
    end
    done = 0;
    new_finished = 0;
    released_at = 0;
    finished_at = 0;
    fork
      begin
        if (new_write) begin
          reg_access(1, slice_address(t.lane / 2, S_HOLD_WINDOW), 32'd77, data, done);
        end else begin
          reg_access(0, key_address(t), 32'd0, data, done);
        end
        finished_at = cycle;
        new_finished = 1;
      end
      begin
        wait_cycles(400);
        if (new_finished) begin
          fail($sformatf("a new %s completed while the old access was still held by back-pressure (done %0d data %08h)",
                         what, done, data));
        end
        released_at = cycle;
        egress_stall[s.lane / 2] = 0;
      end
    join
    $display("reset_reg: new %s completed %0d cycles after the held access was released", what, finished_at - released_at);
    if (!done || (!new_write && data !== t.key)) begin
      fail($sformatf("%s after a register reset over a held access: done %0d data %08h, expected %08h", what, done, data,
                     t.key));
    end
    if (finished_at - released_at > 1000) begin
      fail($sformatf("%s after a register reset over a held access took %0d cycles after the release", what,
                     finished_at - released_at));
    end
    if (new_write) begin
      reg_expect(slice_address(t.lane / 2, S_HOLD_WINDOW), 32'd77, "write after a register reset over a held access");
    end
  endtask

  task automatic test_reset_reg();
    session_c list [$];
    session_c s;
    session_c t;
    logic [31:0] data;
    logic [31:0] old_data;
    bit done;
    bit old_done;
    start(4'd6, 7'd4, 16'd64);
    random_sessions(list, 8, 3);
    random_traffic(list, 500, 10);

    // register reset in mid-traffic and mid-access
    for (int k = 0; k < 6; k++) begin
      fork
        reg_access(0, key_address(list[k]), 32'd0, old_data, old_done);
        begin
          repeat (1 + 2 * k) @(posedge clk_reg);
          reg_reset(4 + k, 0.3 * k);
        end
      join
      reg_access(0, key_address(list[k + 1]), 32'd0, data, done);
      if (!done || data !== list[k + 1].key) begin
        fail($sformatf("first access after register reset %0d: done %0d data %08h, expected %08h", k, done, data,
                       list[k + 1].key));
      end
    end

    // an access held by egress back-pressure across a register reset, then a read and a write as the new access
    new_session(s, 2, -1, 1, 0, 0, 0);
    new_session(t, 4, -1, 2, 0, 0, 0);
    held_across_reset(s, t, 0);
    held_across_reset(s, t, 1);
    $display("CASE 4 checked: a new read and a new write waited for the held access to drain and returned their own data");
    set_window(2, 8'd32);
    settle_and_check("reset_reg");
  endtask

  // a short random phase of traffic and register accesses
  task automatic scramble(input session_c list [$], input int cycles);
    logic [31:0] data;
    random_traffic(list, cycles / 3, 20);
    for (int i = 0; i < cycles / 60; i++) begin
      case ($urandom_range(3))
        0: reg_rd(A_ID, data);
        1: reg_rd(counter_address(list[$urandom_range(list.size() - 1)], $urandom_range(3)), data);
        2: reg_wr(slice_address($urandom_range(3), S_HOLD_WINDOW), 32'd32);
        default: reg_rd(A_POOL_FREE + 24'($urandom_range(3)), data);
      endcase
    end
  endtask

  // register transfer with a reset in a chosen clk_reg cycle of it
  task automatic reset_in_transfer(input int which, input int offset, input bit write);
    logic [31:0] data;
    bit done;
    fork
      reg_access(write, write ? slice_address(3, S_HOLD_WINDOW) : A_ID, 32'd45, data, done);
      begin
        repeat (offset) @(posedge clk_reg);
        #(1.1);
        fork
          if (which == 0 || which == 2) begin
            assert_core_reset();
            repeat (16) @(posedge clk_core);
            #(0.05);
            release_core_reset();
          end
          if (which == 1 || which == 2) begin
            assert_reg_reset();
            repeat (4) @(posedge clk_reg);
            #(0.05);
            release_reg_reset();
          end
        join
      end
    join
    if (done && !write && data !== ID_VALUE) begin
      fail($sformatf("read of ID across reset %0d at cycle %0d returned %08h", which, offset, data));
    end
    reg_access(0, A_ID, 32'd0, data, done);
    if (!done || data !== ID_VALUE) begin
      fail($sformatf("first read after reset %0d at cycle %0d: done %0d data %08h", which, offset, done, data));
    end
    reg_access(0, slice_address(3, S_HOLD_WINDOW), 32'd0, data, done);
    if (write && data !== 32'd45 && data !== 32'd32) begin
      fail($sformatf("HOLD_WINDOW written across reset %0d at cycle %0d reads %0d", which, offset, data));
    end
    if (which != 1) begin
      wait_ready(1000, $sformatf("reset %0d in transfer cycle %0d", which, offset));
    end
    reg_wr(slice_address(3, S_HOLD_WINDOW), 32'd32);
    sb.window[3] = 8'd32;
  endtask

  task automatic test_reset_min();
    session_c list [$];
    logic [31:0] data;
    start(4'd6, 7'd4, 16'd64);
    random_sessions(list, 6, 2);
    scramble(list, 900);

    // each reset alone and both together, at minimum length, from a random state
    core_reset(16, 0.13);
    wait_ready(1000, "minimum core reset");
    reg_expect(key_address(list[0]), 32'd0, "key after minimum core reset");
    list.delete();
    random_sessions(list, 6, 2);
    scramble(list, 600);
    reg_reset(4, 0.9);
    reg_expect(key_address(list[1]), list[1].key, "key after minimum register reset");
    scramble(list, 600);
    fork
      core_reset(16, 0.31);
      reg_reset(4, 1.7);
    join
    wait_ready(1000, "both resets");
    reg_expect(A_ID, ID_VALUE, "ID after both resets");
    reg_expect(key_address(list[1]), 32'd0, "key after both resets");
    check_pool_free("minimum resets");

    // a reset in every clk_reg cycle of a register transfer
    for (int offset = 0; offset < 12; offset++) begin
      for (int which = 0; which < 3; which++) begin
        if (which < 2 || offset % 2 == 0) begin
          reset_in_transfer(which, offset, (offset + which) % 2);
        end
      end
    end
    list.delete();
    configure(4'd6, 7'd4, 16'd64);
    random_sessions(list, 6, 2);
    random_traffic(list, 300, 10);
    settle_and_check("reset_min");
  endtask

  task automatic test_reset_phase();
    session_c list [$];
    session_c s;
    logic [31:0] data;
    bit done;
    start(4'd6, 7'd4, 16'd64);

    // ingress handshake phases: 0 idle, 1 valid and ready, 2 valid without ready, 3 valid falling
    for (int which = 0; which < 2; which++) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int early = 0; early < 2 - which; early++) begin
          list.delete();
          configure(4'd6, 7'd4, 16'd64);
          new_session(s, 2 * (phase % 4), -1, phase % 4, 0, 0, 0);
          list.push_back(s);
          if (phase == 2) begin
            egress_stall[s.lane / 2] = 1;
          end
          if (phase != 0) begin
            for (int n = 0; n < 80; n++) begin
              send(0, new_packet(build_header(data_fields(s.key, 16'(n), 0)), random_length(), s.peer, 0));
            end
          end
          if (phase == 3) begin
            gap_percent[0] = 50;
          end
          // wait for the phase, then assert just after or just before the next edge
          for (int w = 0; w < 2000; w++) begin
            @(negedge clk_core);
            #(0.01);
            if ((phase == 0 && !ing_valid[0] && ing_ready[0] === 1'b1) ||
                (phase == 1 && ing_valid[0] && ing_ready[0] === 1'b1) ||
                (phase == 2 && ing_valid[0] && ing_ready[0] === 1'b0 && w > 100) ||
                (phase == 3 && !ing_valid[0] && presented[0] == null && txq[0].size() > 0)) begin
              break;
            end
          end
          #(early ? 0.0 : 0.3);
          if (which == 0) begin
            assert_core_reset();
            repeat (16) @(posedge clk_core);
            #(0.05);
            release_core_reset();
          end else begin
            assert_reg_reset();
            repeat (4) @(posedge clk_reg);
            #(0.05);
            release_reg_reset();
          end
          egress_stall[s.lane / 2] = 0;
          gap_percent[0] = 0;
          wait_ready(1000);
          wait_quiet(80);
          reg_access(0, A_ID, 32'd0, data, done);
          if (!done || data !== ID_VALUE) begin
            fail($sformatf("ID read after reset %0d in ingress phase %0d", which, phase));
          end
          if (which == 1 && s.results != (phase == 0 ? 0 : 80)) begin
            fail($sformatf("register reset in ingress phase %0d: %0d of 80 results", phase, s.results));
          end
          txq[0].delete();
        end
      end
    end

    // register handshake phases: request raised, request seen, acknowledge high, request fallen, idle
    for (int which = 0; which < 2; which++) begin
      for (int phase = 0; phase < 5; phase++) begin
        logic [31:0] value;
        value = 32'(10 + phase + 5 * which);
        fork
          reg_access(1, slice_address(0, S_HOLD_WINDOW), value, data, done);
          begin
            case (phase)
              0: @(posedge reg_req);
              1: begin
                @(posedge reg_req);
                repeat (3) @(posedge clk_reg);
              end
              2: @(posedge reg_ack);
              3: @(negedge reg_req);
              default: begin
                @(negedge reg_ack);
                @(posedge clk_reg);
              end
            endcase
            #(0.4);
            if (which == 0) begin
              assert_core_reset();
              repeat (16) @(posedge clk_core);
              #(0.05);
              release_core_reset();
            end else begin
              assert_reg_reset();
              repeat (4) @(posedge clk_reg);
              #(0.05);
              release_reg_reset();
            end
          end
        join
        if (which == 0) begin
          wait_ready(1000);
        end
        reg_access(0, slice_address(0, S_HOLD_WINDOW), 32'd0, data, done);
        if (!done || (data !== value && data !== 32'd32)) begin
          fail($sformatf("HOLD_WINDOW after reset %0d in register phase %0d: %0d", which, phase, data));
        end
        if (which == 1 && phase >= 2 && data !== value) begin
          fail($sformatf("a completed write was lost by a register reset in phase %0d", phase));
        end
        reg_access(1, slice_address(0, S_HOLD_WINDOW), 32'd32, data, done);
        reg_access(0, A_ID, 32'd0, data, done);
        if (!done || data !== ID_VALUE) begin
          fail($sformatf("ID read after reset %0d in register phase %0d", which, phase));
        end
      end
    end
    sb.window[0] = 8'd32;
    $display("CASE R5 checked: each reset in four ingress phases and five register phases");
    if (ready_falls == 0 || ack_falls == 0) begin
      fail($sformatf("no fall of ready (%0d) or acknowledge (%0d) was seen during a reset", ready_falls, ack_falls));
    end else begin
      $display("CASE 3 checked: %0d falls of ready, the latest at edge %0d, and %0d of acknowledge, the latest at edge %0d, all at clock edges",
               ready_falls, ready_fall_edge, ack_falls, ack_fall_edge);
    end
    configure(4'd6, 7'd4, 16'd64);
    list.delete();
    random_sessions(list, 4, 2);
    random_traffic(list, 200, 10);
    settle_and_check("reset_phase");
  endtask

  // Queries of four sessions of a slice wait together. In every slice, run
  // holds E + 1 to E + 30 in lane 0 and three sessions of lane 1 hold E + 1
  // each. The three deliveries of E follow the first replay of the run, so
  // the query queue holds the run's own query and theirs while the chain is
  // still launching the run, and each must then find its E + 1.
  task automatic queued_behind_run();
    session_c run [SLICES];
    session_c queued [SLICES][3];
    logic [15:0] first [SLICES];
    int errors_before;
    int waited;
    int most;
    bit seen;
    errors_before = bench_errors + sb.errors;
    check_pool_free("before the queued sessions");
    for (int slice = 0; slice < SLICES; slice++) begin
      new_session(run[slice], 2 * slice, -1, $urandom_range(3), 1, 0, slice);
      run[slice].tracing = 1;
      first[slice] = run[slice].next_ns;
      for (int n = 1; n <= 30; n++) begin
        send_ns(run[slice], first[slice] + 16'(n));
      end
      for (int k = 0; k < 3; k++) begin
        new_session(queued[slice][k], 2 * slice + 1, -1, $urandom_range(3), 1, 0, slice);
        queued[slice][k].tracing = 1;
        send_ns(queued[slice][k], queued[slice][k].next_ns + 16'd1);
      end
    end
    wait_quiet(60);
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_expect(A_POOL_FREE + 24'(slice), 32'd31, $sformatf("33 held in bank %0d", slice));
    end

    // E of every run at once
    for (int slice = 0; slice < SLICES; slice++) begin
      send_ns(run[slice], first[slice]);
    end

    // the run's query is queued with its first replay
    waited = 0;
    seen = 0;
    while (!seen && waited < 400) begin
      @(posedge clk_core);
      waited++;
      seen = 1;
      for (int slice = 0; slice < SLICES; slice++) begin
        seen = seen && run[slice].trace.size() >= 2;
      end
    end
    if (!seen) begin
      fail("setup: a run did not start");
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 3; k++) begin
        send_ns(queued[slice][k], queued[slice][k].next_ns);
      end
    end

    // The three deliveries must leave while the chain still launches the
    // run. A replay reaches egress about 20 cycles after its launch, so the
    // run must have at most 20 of its 31 results out.
    waited = 0;
    seen = 0;
    while (!seen && waited < 400) begin
      @(posedge clk_core);
      waited++;
      seen = 1;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int k = 0; k < 3; k++) begin
          seen = seen && queued[slice][k].trace.size() >= 1;
        end
      end
    end
    most = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (run[slice].trace.size() > most) begin
        most = run[slice].trace.size();
      end
    end
    $display("busy_bank: the three deliveries of E left with at most %0d of 31 run results out", most);
    if (!seen || most > 20) begin
      fail($sformatf("setup: the deliveries of E left with %0d of 31 run results out", most));
    end

    wait_quiet(100);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_trace(run[slice], {$sformatf("%0d", first[slice]), ns_list(int'(first[slice]) + 1, int'(first[slice]) + 30, "R")},
                   $sformatf("run of bank %0d", slice));
      for (int k = 0; k < 3; k++) begin
        expect_trace(queued[slice][k], $sformatf("%0d %0dR", queued[slice][k].next_ns, queued[slice][k].next_ns + 16'd1),
                     $sformatf("session %0d queued behind the run of bank %0d", k, slice));
      end
    end
    check_pool_free("after the queued sessions");
    $display("CASE Q %s: in every bank three sessions queued their queries behind a run of 30, each E + 1 left at once",
             outcome(errors_before));
  endtask

  // A slot chosen by a force walk is freed and held again before the launch.
  // In every slice, x has E lost and E + 1 to E + 30 held in slots 0 to 29,
  // then E + 64 arrives beyond the window and forces. At 64 beyond E the
  // force carries no distance and walks. E follows at once, so
  // the chain launches the run while the walk reads it, and 32 holds of y in
  // the other lane take the slots as the run frees them. A walk that chose a
  // slot of the run must end without a launch, and one that chose E + 64
  // forces it. The delay before each round moves the slot where the walk
  // begins.
  task automatic refilled_walk();
    session_c x [SLICES];
    session_c y [SLICES];
    logic [15:0] x_start [SLICES];
    logic [15:0] y_start [SLICES];
    int errors_before;
    int without_launch [SLICES];
    int errors_now;
    int total;
    errors_before = bench_errors + sb.errors;
    for (int slice = 0; slice < SLICES; slice++) begin
      new_session(x[slice], 2 * slice, -1, $urandom_range(3), 1, 0, slice);
      new_session(y[slice], 2 * slice + 1, -1, $urandom_range(3), 1, 0, slice);
      x[slice].tracing = 1;
      y[slice].tracing = 1;
      without_launch[slice] = 0;
    end
    for (int round = 0; round < 8; round++) begin
      check_pool_free($sformatf("before round %0d of the refilled walks", round));
      for (int slice = 0; slice < SLICES; slice++) begin
        x_start[slice] = x[slice].next_ns;
        y_start[slice] = y[slice].next_ns;
        x[slice].trace.delete();
        y[slice].trace.delete();
        for (int n = 1; n <= 30; n++) begin
          send_ns(x[slice], x_start[slice] + 16'(n));
        end
      end
      wait_quiet(60);
      wait_cycles(round * 9);

      // the force, then E at once
      for (int slice = 0; slice < SLICES; slice++) begin
        send_ns(x[slice], x_start[slice] + 16'd64);
        send_ns(x[slice], x_start[slice]);
      end
      // The holds of y start as the run begins to free its slots. Sent
      // earlier, most of them would take the free slots above 30 instead.
      wait_cycles(30);
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int n = 1; n <= 32; n++) begin
          send_ns(y[slice], y_start[slice] + 16'(n));
        end
      end
      wait_quiet(100);

      // the gap of x and E of y
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int n = 31; n < 64; n++) begin
          send_ns(x[slice], x_start[slice] + 16'(n));
        end
        send_ns(y[slice], y_start[slice]);
      end
      wait_quiet(100);

      for (int slice = 0; slice < SLICES; slice++) begin
        string run;
        run = {$sformatf("%0d", x_start[slice]), ns_list(int'(x_start[slice]) + 1, int'(x_start[slice]) + 30, "R")};
        if (x[slice].trace.size() > 31 && x[slice].trace[31] == $sformatf("%0dRF", x_start[slice] + 16'd64)) begin
          expect_trace(x[slice], {run, $sformatf(" %0dRF", x_start[slice] + 16'd64),
                                  ns_list(int'(x_start[slice]) + 31, int'(x_start[slice]) + 63, ":D2")},
                       $sformatf("walk of bank %0d forced E + 64, round %0d", slice, round));
        end else begin
          errors_now = bench_errors;
          expect_trace(x[slice], {run, ns_list(int'(x_start[slice]) + 31, int'(x_start[slice]) + 63, ""),
                                  $sformatf(" %0dR", x_start[slice] + 16'd64)},
                       $sformatf("walk of bank %0d ended without a launch, round %0d", slice, round));
          if (bench_errors == errors_now) begin
            without_launch[slice]++;
          end
        end
        expect_trace(y[slice], {$sformatf("%0d", y_start[slice]), ns_list(int'(y_start[slice]) + 1, int'(y_start[slice]) + 32, "R")},
                     $sformatf("y held into the slots of bank %0d, round %0d", slice, round));
        x[slice].next_ns = x_start[slice] + 16'd65;
        y[slice].next_ns = y_start[slice] + 16'd33;
      end
    end
    $display("busy_bank: walks that ended without a launch, by bank: %0d %0d %0d %0d of 8",
             without_launch[0], without_launch[1], without_launch[2], without_launch[3]);
    total = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      total = total + without_launch[slice];
      if (without_launch[slice] == 0) begin
        fail($sformatf("setup: no walk of bank %0d ended without a launch after the run took its chosen slot", slice));
      end
    end
    check_pool_free("after the refilled walks");
    $display("CASE W %s: in every bank eight force walks beside a run whose freed slots another session held, %0d of 32 ended without a launch, none replayed that session's packets",
             outcome(errors_before), total);
  endtask

  task automatic test_busy_bank();
    start(4'd15, 7'd0, 16'hFFFF);
    queued_behind_run();
    refilled_walk();
    settle_and_check("busy_bank");
  endtask

  // main
  initial begin
    sb = new();
    sb.verbose = $test$plusargs("trace");
    bench_errors = 0;
    cycle = 0;
    reg_cycle = 0;
    next_generation = 6'd0;
    reg_timeout_cycles = 3000;
    measuring = 0;
    watch_order = 0;
    first_no_room_at = -1;
    last_result_cycle = 0;
    out_of_reset = 0;
    core_reset_on = 0;
    reg_reset_on = 0;
    core_sweeping = 0;
    reg_last_ack = 0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int c = 0; c < 4; c++) begin
      ing_valid[c] = 1'b0;
      ing_hdr[c] = '0;
      ing_meta[c] = '0;
      egr_ready[c] = 1'b1;
      presented[c] = null;
      taken[c] = 0;
      gap_percent[c] = 0;
      change_percent[c] = 0;
      offer_rate[c] = 0;
      offer_period[c] = 0;
      ready_percent[c] = 100;
      egress_stall[c] = 0;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("lns_engine_tb: test %s seed %0d clk_core %0.6f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "sequence": test_sequence();
      "reorder": test_reorder();
      "pool": test_pool();
      "busy_bank": test_busy_bank();
      "registers": test_registers();
      "reinstall": test_reinstall();
      "pool_faults": begin
        test_reinstall();
        channel_defaults();
        test_busy_bank();
        channel_defaults();
        test_reorder();
        channel_defaults();
        test_pool_load();
      end
      "pool_load": test_pool_load();
      "pool_pair": test_pool_pair();
      "malformed": test_malformed();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      "reset_phase": test_reset_phase();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench_errors = bench_errors + sb.errors;
    $display("%s: %0d accepted, %0d results, %0d discarded, %0d replayed, %0d forced, %0d no room, %0d cycles",
             test_name, sb.accepted, sb.resulted, sb.discarded, sb.replayed_total, sb.forced_total, sb.no_room_total, cycle);
    if (bench_errors > 0) begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, bench_errors);
      $error("%0d checks failed", bench_errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

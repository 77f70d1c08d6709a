// Four-state run: no control output of lns_engine is unknown from the fifth edge after reset
`timescale 1ns/1ps
module lns_xcheck_tb;

  localparam real CORE_PERIOD = 0.711111;
  localparam real REG_PERIOD = 4.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int FIRST_CHECKED_EDGE = 5;

  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  int          errors;
  int          core_cycle;
  bit          traffic;
  int          results;
  int          accepted;
  int          acks;
  int          timeouts;
  int          last_wait;
  logic [31:0] keys [8];

  // edges of each clock since its reset was last asserted
  int          core_edges;
  int          reg_edges;
  bit          core_watch;
  bit          reg_watch;
  real         core_asserted_at;
  real         reg_asserted_at;
  int          core_release_edges;
  bit          core_ready_seen;

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(1.37);
    forever begin
      #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
    end
  end

  // session hash, to place sessions in chosen lanes
  function automatic logic [15:0] crc16(logic [31:0] key);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 3; i >= 0; i--) begin
      crc = crc ^ {key[8*i +: 8], 8'h00};
      for (int b = 0; b < 8; b++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic logic [511:0] header(logic [31:0] key, logic [15:0] ns);
    logic [511:0] hdr;
    for (int i = 0; i < 16; i++) begin
      hdr[32*i +: 32] = $urandom;
    end
    hdr[511:496] = $urandom_range(15) == 0 ? 16'h4802 : 16'h0802;
    if (hdr[510]) begin
      hdr[479:448] = key;
      hdr[447:432] = ns;
    end else begin
      hdr[495:464] = key;
      hdr[463:448] = ns;
      hdr[431:416] = 16'hFF03;
      hdr[415:408] = 8'h21;
    end
    return hdr;
  endfunction

  function automatic void unknown(input string name, input logic value, input string clock, input int edges,
                                  input string reset, input real asserted_at);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK: %s is %b at %s edge %0d after %s was asserted at %0.3f ns (edge at %0.3f ns)",
               name, value, clock, edges, reset, asserted_at, $realtime);
    end
  endfunction

  // Checks start at the fifth edge after the power-on reset and then run at
  // every edge, later resets included.
  always @(posedge clk_core) begin
    core_cycle++;
    core_edges++;
    if (core_edges == FIRST_CHECKED_EDGE) begin
      core_watch = 1;
    end
    if (core_watch) begin
      for (int c = 0; c < 4; c++) begin
        if ($isunknown(ing_ready[c])) begin
          unknown($sformatf("ing%0d_ready", c), ing_ready[c], "clk_core", core_edges, "rst_core_n", core_asserted_at);
        end
        if ($isunknown(egr_valid[c])) begin
          unknown($sformatf("egr%0d_valid", c), egr_valid[c], "clk_core", core_edges, "rst_core_n", core_asserted_at);
        end
        if (ing_valid[c] && ing_ready[c] === 1'b1) begin
          accepted++;
        end
        if (egr_valid[c] === 1'b1 && egr_ready[c]) begin
          results++;
          if ($isunknown(egr_verdict[c][1:0])) begin
            errors++;
            $display("XCHECK: egr%0d_verdict action unknown at %0.3f ns", c, $realtime);
          end
        end
      end
    end

    // length of the sweep window, for the log
    if (rst_core_n === 1'b1 && !core_ready_seen) begin
      core_release_edges++;
      if (ing_ready[0] === 1'b1 || ing_ready[1] === 1'b1 || ing_ready[2] === 1'b1 || ing_ready[3] === 1'b1) begin
        core_ready_seen = 1;
        $display("xcheck: ingress ready %0d clk_core edges after the release of the rst_core_n asserted at %0.3f ns",
                 core_release_edges, core_asserted_at);
      end
    end
  end

  always @(posedge clk_reg) begin
    reg_edges++;
    if (reg_edges == FIRST_CHECKED_EDGE) begin
      reg_watch = 1;
    end
    if (reg_watch && $isunknown(reg_ack)) begin
      unknown("reg_ack", reg_ack, "clk_reg", reg_edges, "rst_reg_n", reg_asserted_at);
    end
  end

  // traffic
  always @(negedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (traffic && $urandom_range(3) != 0) begin
        ing_valid[c] = 1'b1;
        ing_hdr[c] = header($urandom_range(3) == 0 ? $urandom : keys[$urandom_range(7)], 16'($urandom_range(40)));
        ing_meta[c] = {$urandom, $urandom};
      end else begin
        ing_valid[c] = 1'b0;
      end
      egr_ready[c] = $urandom_range(4) != 0;
    end
  end

  // resets
  function automatic void assert_core_reset();
    rst_core_n = 1'b0;
    core_edges = 0;
    core_asserted_at = $realtime;
    core_release_edges = 0;
    core_ready_seen = 0;
  endfunction

  function automatic void assert_reg_reset();
    rst_reg_n = 1'b0;
    reg_edges = 0;
    reg_asserted_at = $realtime;
  endfunction

  // A reset is asserted offset ns after an edge and released the same offset
  // after its minimum number of periods, so that this many edges see it low.
  task automatic core_reset(input real offset);
    @(posedge clk_core);
    #(offset);
    assert_core_reset();
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(offset);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset(input real offset);
    @(posedge clk_reg);
    #(offset);
    assert_reg_reset();
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    #(offset);
    rst_reg_n = 1'b1;
  endtask

  // register access
  // An access that a register reset cuts short stays requested, so the port
  // takes it again once the core has drained the old one.
  task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data);
    int waited;
    bit answered;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 2000) begin
      @(negedge clk_reg);
      waited++;
    end
    answered = reg_ack === 1'b1;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 4000) begin
      @(negedge clk_reg);
      waited++;
    end
    last_wait = waited;
    if (!answered || reg_ack !== 1'b0) begin
      timeouts++;
      $display("XCHECK: access to %06h not completed in %0d clk_reg cycles at %0.3f ns", address, waited, $realtime);
    end
    acks++;
  endtask

  // one sequenced session per lane, so that the pool holds and replays too
  task automatic install_sessions();
    logic [31:0] key;
    logic [15:0] crc;
    int lane;
    for (int g = 0; g < 8; g++) begin
      lane = -1;
      while (lane != g) begin
        key = $urandom;
        crc = crc16(key);
        lane = int'(crc[10:8]);
      end
      keys[g] = key;
      access(1, 24'h100000 + 24'(g / 2) * 24'h010000 + {9'd0, g[0], 2'd1, crc[7:0], 2'd0, 2'd0}, 32'h0080_0000);
      access(1, 24'h100000 + 24'(g / 2) * 24'h010000 + {9'd0, g[0], 2'd0, crc[7:0], 2'd0, 2'd0}, key);
    end
  endtask

  task automatic read_counters();
    for (int i = 0; i < 8; i++) begin
      access(0, 24'h000008 + 24'(i % 4), 32'd0);
    end
  endtask

  // watchdog, so that a hang fails the run
  initial begin
    #(100000.0);
    $display("XCHECK FAIL: time-out at %0.3f ns", $realtime);
    $finish;
  end

  initial begin
    errors = 0;
    timeouts = 0;
    core_cycle = 0;
    traffic = 0;
    results = 0;
    accepted = 0;
    acks = 0;
    core_watch = 0;
    reg_watch = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int c = 0; c < 4; c++) begin
      ing_valid[c] = 1'b0;
      ing_hdr[c] = '0;
      ing_meta[c] = '0;
      egr_ready[c] = 1'b1;
      keys[c] = '0;
      keys[c + 4] = '0;
    end
    void'($urandom(7));

    // power-on from unknown flops and memories, both resets at their minimum
    assert_core_reset();
    assert_reg_reset();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        #(REG_RESET_CYCLES * REG_PERIOD);
        rst_reg_n = 1'b1;
      end
    join
    traffic = 1;

    install_sessions();
    access(1, 24'h000002, 32'd2);
    access(1, 24'h000004, 32'd16);
    repeat (3000) @(posedge clk_core);
    read_counters();

    // Core reset alone under traffic. The slice read is in the core when the
    // reset comes and completes after the sweep, and a status read follows
    // while the sweep runs.
    fork
      begin
        access(0, 24'h101000, 32'd0);
        $display("xcheck: slice read across the core reset answered after %0d clk_reg cycles", last_wait);
        access(0, 24'h000005, 32'd0);
      end
      begin
        @(posedge reg_req);
        repeat (12) @(posedge clk_core);
        core_reset(0.3 * CORE_PERIOD);
      end
    join
    install_sessions();
    repeat (2000) @(posedge clk_core);

    // Register-domain reset alone. Each trial raises the request one clk_reg
    // cycle later, from an access that ends as the reset arrives to one that
    // starts after the release.
    for (int delay = 0; delay < 11; delay++) begin
      fork
        begin
          repeat (delay) @(posedge clk_reg);
          access(delay % 2, 24'h000004, 32'd16);
        end
        begin
          repeat (5) @(posedge clk_reg);
          reg_reset(0.3 * REG_PERIOD);
        end
      join
      repeat (10) @(posedge clk_reg);
    end
    repeat (2000) @(posedge clk_core);
    read_counters();

    $display("xcheck: %0d accepted, %0d results, %0d register accesses, %0d core cycles", accepted, results, acks, core_cycle);
    if (errors > 0 || timeouts > 0 || results == 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs, %0d register accesses not completed", errors, timeouts);
      $error("unknown control outputs");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

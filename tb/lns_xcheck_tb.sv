// Four-state run: no control output of lns_engine is unknown after reset
`timescale 1ns/1ps
module lns_xcheck_tb;

  localparam real CORE_PERIOD = 0.711111;
  localparam real REG_PERIOD = 4.0;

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

  int     errors;
  int     core_cycle;
  bit     core_checking;
  bit     reg_checking;
  int     results;
  int     accepted;
  int     acks;
  logic [31:0] keys [8];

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

  // checks at every edge once reset and sweep are over
  always @(posedge clk_core) begin
    core_cycle++;
    if (core_checking) begin
      for (int c = 0; c < 4; c++) begin
        if ($isunknown(ing_ready[c]) || $isunknown(egr_valid[c])) begin
          errors++;
          if (errors < 10) begin
            $display("XCHECK: channel %0d ready %b valid %b at %0t", c, ing_ready[c], egr_valid[c], $realtime);
          end
        end
        if (ing_valid[c] && ing_ready[c] === 1'b1) begin
          accepted++;
        end
        if (egr_valid[c] === 1'b1 && egr_ready[c]) begin
          results++;
          if ($isunknown(egr_verdict[c][1:0])) begin
            errors++;
            $display("XCHECK: egress %0d verdict action unknown at %0t", c, $realtime);
          end
        end
      end
    end
  end

  always @(posedge clk_reg) begin
    if (reg_checking && $isunknown(reg_ack)) begin
      errors++;
      if (errors < 10) begin
        $display("XCHECK: reg_ack unknown at %0t", $realtime);
      end
    end
  end

  // traffic
  always @(negedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (core_checking && $urandom_range(3) != 0) begin
        ing_valid[c] = 1'b1;
        ing_hdr[c] = header($urandom_range(3) == 0 ? $urandom : keys[$urandom_range(7)], 16'($urandom_range(40)));
        ing_meta[c] = {$urandom, $urandom};
      end else begin
        ing_valid[c] = 1'b0;
      end
      egr_ready[c] = $urandom_range(4) != 0;
    end
  end

  task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int i = 0; i < 2000 && reg_ack !== 1'b1; i++) begin
      @(negedge clk_reg);
    end
    reg_req = 1'b0;
    for (int i = 0; i < 2000 && reg_ack !== 1'b0; i++) begin
      @(negedge clk_reg);
    end
    acks++;
  endtask

  initial begin
    logic [31:0] key;
    logic [15:0] crc;
    int lane;
    errors = 0;
    core_cycle = 0;
    core_checking = 0;
    reg_checking = 0;
    results = 0;
    accepted = 0;
    acks = 0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int c = 0; c < 4; c++) begin
      ing_valid[c] = 1'b0;
      ing_hdr[c] = '0;
      ing_meta[c] = '0;
      egr_ready[c] = 1'b1;
    end
    void'($urandom(7));
    repeat (30) @(posedge clk_core);
    #(0.1);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    fork
      begin
        repeat (4) @(posedge clk_reg);
        reg_checking = 1;
      end
    join_none
    repeat (300) @(posedge clk_core);
    core_checking = 1;

    // one sequenced session per lane, so that the pool holds and replays too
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
    access(1, 24'h000002, 32'd2);
    access(1, 24'h000004, 32'd16);
    repeat (3000) @(posedge clk_core);
    for (int i = 0; i < 8; i++) begin
      access(0, 24'h000008 + 24'(i % 4), 32'd0);
    end
    $display("xcheck: %0d accepted, %0d results, %0d register accesses, %0d core cycles", accepted, results, acks, core_cycle);
    if (errors > 0 || results == 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
      $error("unknown control outputs");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

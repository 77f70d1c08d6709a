// Register port in clk_reg. It samples the requester's four-phase handshake,
// holds one access in flops and raises a request level towards the core. The
// core's acknowledge and busy levels come back through synchronizers, and a
// new request is raised only while both are low, so an access that the core
// still drains after a register-domain reset never answers a later request.
module lns_regport (
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [23:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_request,
  output logic        access_write,
  output logic [23:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_acknowledge,
  input  logic        access_busy,
  input  logic [31:0] access_rdata
);

  logic request_sampled;
  logic acknowledge_sync;
  logic busy_sync;
  logic start;
  logic finish;

  lns_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk_reg),
    .async_in({access_acknowledge, access_busy}),
    .sync_out({acknowledge_sync, busy_sync})
  );

  // input registers
  // Address, data and direction follow the inputs while no access is open
  // and are frozen from the request on, because the core reads them.
  always_ff @(posedge clk_reg) begin
    request_sampled <= reg_req;
  end

  always_ff @(posedge clk_reg) begin
    if (!access_request) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // handshake
  assign start = request_sampled & !access_request & !reg_ack & !acknowledge_sync & !busy_sync;
  assign finish = access_request & acknowledge_sync;

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      access_request <= 1'b0;
    end else if (start) begin
      access_request <= 1'b1;
    end else if (finish) begin
      access_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (finish) begin
      reg_ack <= 1'b1;
    end else if (!request_sampled) begin
      reg_ack <= 1'b0;
    end
  end

  // read data, stable in the core while its acknowledge is high
  always_ff @(posedge clk_reg) begin
    if (finish) begin
      reg_rdata <= access_rdata;
    end
  end

endmodule

// Age tick of one pool bank. Each ingress channel and the bank's egress
// channel set a flag when they show progress, and the tick needs all five
// flags and at least the programmed number of cycles since the last tick.
module lns_pool_age
  import lns_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [CHANNELS-1:0]  ingress_progress,
  input  logic                 egress_ready,
  input  logic [TICK_BITS-1:0] tick_cycles,
  output logic                 tick
);

  logic [CHANNELS-1:0]  ingress_seen;
  logic                 egress_seen;
  logic [TICK_BITS-1:0] cycles;
  logic                 due;

  assign due = (&ingress_seen) & egress_seen & (cycles >= tick_cycles);

  // progress flags, cleared by the tick that used them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_seen <= '0;
      egress_seen <= 1'b0;
    end else begin
      ingress_seen <= (ingress_seen & ~{CHANNELS{due}}) | ingress_progress;
      egress_seen <= (egress_seen & !due) | egress_ready;
    end
  end

  // cycles since the last tick, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (due) begin
      cycles <= TICK_BITS'(1);
    end else if (cycles != '1) begin
      cycles <= cycles + TICK_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= due;
    end
  end

endmodule

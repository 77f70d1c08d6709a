// Two-entry skid buffer: registered ready towards the sender, registered
// valid and data towards the receiver. The spare register sits behind a clock
// gate that opens whenever the output is full and the spare empty, so only
// flops drive the gate's enable, and neither the sender's valid nor the
// receiver's ready reaches it. Where the receiver's ready arrives late from
// the far side of a boundary (LATE_READY), the output register holds by a
// multiplexer, because a gate's enable is checked against the early clock at
// the gate. Elsewhere it sits behind a gate too. A wide buffer splits its
// registers into groups of GATE_BITS, each behind its own gate, so that each
// gate drives a leaf of the clock tree and sees a late clock.
module lns_skid #(
  parameter int WIDTH = 8,
  parameter bit LATE_READY = 1'b1,
  parameter int GATE_BITS = WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             spare_next;
  logic             take;
  logic             give;
  logic             out_load;
  logic             spare_load;
  logic             spare_clk;

  localparam int GATES = (WIDTH + GATE_BITS - 1) / GATE_BITS;
  localparam int FIRST_BITS = (WIDTH < GATE_BITS) ? WIDTH : GATE_BITS;

  assign take = in_valid & in_ready;
  assign give = out_valid & out_ready;
  assign out_load = (!out_valid | give) & (spare_valid | take);
  assign spare_load = out_valid & !spare_valid;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid | give) begin
      out_valid <= spare_valid | take;
    end
  end

  if (LATE_READY) begin : g_held
    always_ff @(posedge clk) begin
      if (out_load) begin
        out_data <= spare_valid ? spare_data : in_data;
      end
    end
  end else begin : g_gated
    logic out_clk;

    lns_clock_gate u_out_gate (
      .clk(clk),
      .enable(out_load),
      .test_mode(test_mode),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data[FIRST_BITS-1:0] <= spare_valid ? spare_data[FIRST_BITS-1:0] : in_data[FIRST_BITS-1:0];
    end

    for (genvar group = 1; group < GATES; group++) begin : g_group
      localparam int LOW = group * GATE_BITS;
      localparam int BITS = (WIDTH - LOW < GATE_BITS) ? WIDTH - LOW : GATE_BITS;
      logic group_clk;

      lns_clock_gate u_out_gate (
        .clk(clk),
        .enable(out_load),
        .test_mode(test_mode),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        out_data[LOW +: BITS] <= spare_valid ? spare_data[LOW +: BITS] : in_data[LOW +: BITS];
      end
    end
  end

  // spare entry, filled when the output is held
  always_comb begin
    spare_next = spare_valid;
    if (!out_valid | give) begin
      spare_next = 1'b0;
    end else if (take) begin
      spare_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_next;
    end
  end

  lns_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_mode(test_mode),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data[FIRST_BITS-1:0] <= in_data[FIRST_BITS-1:0];
  end

  for (genvar group = 1; group < GATES; group++) begin : g_spare
    localparam int LOW = group * GATE_BITS;
    localparam int BITS = (WIDTH - LOW < GATE_BITS) ? WIDTH - LOW : GATE_BITS;
    logic group_clk;

    lns_clock_gate u_spare_gate (
      .clk(clk),
      .enable(spare_load),
      .test_mode(test_mode),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      spare_data[LOW +: BITS] <= in_data[LOW +: BITS];
    end
  end

  // ready only while the spare entry is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !spare_next;
    end
  end

endmodule

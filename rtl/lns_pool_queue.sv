// Short first-in first-out queue whose head is always entry 0, so the head
// leaves straight from flops. A push into a full queue is ignored.
module lns_pool_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] occupancy
);

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] place;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             take;
  logic             leave;

  assign leave = pop & occupied[0];
  assign take = push & !occupied[DEPTH-1];

  // occupancy after the pop, and the entry the push lands in
  always_comb begin
    shifted = occupied;
    if (leave) begin
      shifted = occupied >> 1;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        place[i] = take & !shifted[0];
      end else begin
        place[i] = take & !shifted[i] & shifted[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= shifted | place;
    end
  end

  // Entries shift towards the head behind clock gates. An entry takes the
  // push data whenever the entry above it is empty, so the data select uses
  // flops only and the pop reaches the gates alone. An entry that is left
  // empty may then hold a copy of the push data, which nobody reads.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    if (i < DEPTH - 1) begin : g_inner
      lns_clock_gate u_gate (
        .clk(clk),
        .enable(place[i] | leave),
        .test_mode(test_mode),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= occupied[i+1] ? entry[i+1] : push_data;
      end
    end else begin : g_tail
      lns_clock_gate u_gate (
        .clk(clk),
        .enable(place[i]),
        .test_mode(test_mode),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= push_data;
      end
    end

    assign entry[i] = value;
  end

  assign head_valid = occupied[0];
  assign head_data = entry[0];
  assign occupancy = occupied;

endmodule

// Query queue of one pool bank. It holds at most one query a session: a
// query whose session already waits in the queue replaces that entry's Ns,
// because E has moved past the older Ns, which can no longer be due. The head
// is always entry 0, so it leaves straight from flops. A new session's query
// that finds the queue full is dropped.
module lns_pool_query_queue #(
  parameter int KEY_WIDTH = 8,
  parameter int NS_WIDTH = 16,
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 push,
  input  logic [KEY_WIDTH-1:0] push_key,
  input  logic [NS_WIDTH-1:0]  push_ns,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [KEY_WIDTH-1:0] head_key,
  output logic [NS_WIDTH-1:0]  head_ns
);

  logic [DEPTH-1:0]    occupied;
  logic [KEY_WIDTH-1:0] key [DEPTH];
  logic [NS_WIDTH-1:0] ns [DEPTH];
  logic                leave;
  logic [DEPTH-1:0]    moved_valid;
  logic [DEPTH-1:0]    same_held;
  logic [DEPTH-1:0]    same;
  logic                merge;
  logic [DEPTH-1:0]    place;
  logic [DEPTH-1:0]    next_valid;

  assign leave = pop & occupied[0];

  // entries after the pop
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (leave) begin
        moved_valid[i] = (i < DEPTH - 1) ? occupied[(i + 1) % DEPTH] : 1'b0;
      end else begin
        moved_valid[i] = occupied[i];
      end
    end
  end

  // A waiting query of the same session takes the new Ns. The keys are
  // compared where they stand and the result moves with the pop, so the pop
  // reaches only the last multiplexers. A head that leaves now takes no new
  // Ns, and the query then goes in as a new entry.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_held[i] = push & occupied[i] & (key[i] == push_key);
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (leave) begin
        same[i] = (i < DEPTH - 1) ? same_held[(i + 1) % DEPTH] : 1'b0;
      end else begin
        same[i] = same_held[i];
      end
    end
  end

  assign merge = same != '0;

  // otherwise the query goes to the first free entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        place[i] = push & !merge & !moved_valid[0];
      end else begin
        place[i] = push & !merge & !moved_valid[i] & moved_valid[i-1];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_valid[i] = moved_valid[i] | place[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= next_valid;
    end
  end

  // Each entry's key and Ns sit behind gates of their own, so an entry
  // takes the push or the entry above it and never holds by a multiplexer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic key_clk;
    logic ns_clk;

    lns_clock_gate u_key_gate (
      .clk(clk),
      .enable(place[i] | leave),
      .test_mode(test_mode),
      .gated_clk(key_clk)
    );

    lns_clock_gate u_ns_gate (
      .clk(clk),
      .enable(place[i] | same[i] | leave),
      .test_mode(test_mode),
      .gated_clk(ns_clk)
    );

    always_ff @(posedge key_clk) begin
      key[i] <= place[i] ? push_key : key[(i + 1) % DEPTH];
    end

    always_ff @(posedge ns_clk) begin
      ns[i] <= (place[i] | same[i]) ? push_ns : ns[(i + 1) % DEPTH];
    end
  end

  assign head_valid = occupied[0];
  assign head_key = key[0];
  assign head_ns = ns[0];

endmodule

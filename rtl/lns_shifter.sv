// Byte shifter from the 64-byte header vector to the 48-byte inner header.
// It holds the vector, shifts it by whole groups of eight bytes in the next
// stage and by the remaining zero to seven bytes in the last. Bytes past the
// end of the vector read zero.
module lns_shifter (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         load_vector,
  input  logic [511:0] vector,
  input  logic         load_coarse,
  input  logic [5:0]   offset,
  input  logic         offset_beyond,
  input  logic         load_fine,
  output logic [383:0] inner
);

  logic         vector_clk;
  logic         coarse_clk;
  logic         fine_clk;

  logic [511:0] vector_q;

  logic [7:0]   padded [111];
  logic [439:0] coarse;
  logic [439:0] coarse_q;
  logic [2:0]   fine_q;
  logic [383:0] fine;

  lns_clock_gate u_vector_gate (
    .clk(clk),
    .enable(load_vector),
    .test_mode(test_mode),
    .gated_clk(vector_clk)
  );

  lns_clock_gate u_coarse_gate (
    .clk(clk),
    .enable(load_coarse),
    .test_mode(test_mode),
    .gated_clk(coarse_clk)
  );

  lns_clock_gate u_fine_gate (
    .clk(clk),
    .enable(load_fine),
    .test_mode(test_mode),
    .gated_clk(fine_clk)
  );

  // vector stage
  always_ff @(posedge vector_clk) begin
    vector_q <= vector;
  end

  // shift by groups of eight bytes
  for (genvar index = 0; index < 111; index++) begin : g_padded
    if (index < 64) begin : g_vector
      assign padded[index] = vector_q[511-8*index -: 8];
    end else begin : g_zero
      assign padded[index] = 8'd0;
    end
  end

  always_comb begin
    for (int index = 0; index < 55; index++) begin
      coarse[439-8*index -: 8] = padded[{offset[5:3], 3'd0} + 7'(index)];
    end
    if (offset_beyond) begin
      coarse = '0;
    end
  end

  always_ff @(posedge coarse_clk) begin
    coarse_q <= coarse;
    fine_q <= offset[2:0];
  end

  // shift by single bytes
  always_comb begin
    for (int index = 0; index < 48; index++) begin
      fine[383-8*index -: 8] = coarse_q[439-8*(32'(fine_q) + index) -: 8];
    end
  end

  always_ff @(posedge fine_clk) begin
    inner <= fine;
  end

endmodule

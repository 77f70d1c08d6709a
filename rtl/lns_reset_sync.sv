// Reset synchronizer. The raw reset is sampled as data and leaves as a
// synchronous reset, because the scan flops have no reset pin.
module lns_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
    sync_rst_n <= second_stage;
  end

endmodule

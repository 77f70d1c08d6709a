// One pool bank: two 64 x 256 macros side by side
module lns_pool_sram
  import lns_pkg::*;
(
  input  logic                      clk,
  input  logic                      chip_enable,
  input  logic                      write_enable,
  input  logic [SLOT_BITS-1:0]      address,
  input  logic [POOL_WORD_BITS-1:0] write_data,
  output logic [POOL_WORD_BITS-1:0] read_data
);

  localparam int HALF = POOL_WORD_BITS / 2;

  fakeram7_64x256 u_low (
    .rd_out(read_data[HALF-1:0]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[HALF-1:0]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x256 u_high (
    .rd_out(read_data[POOL_WORD_BITS-1:HALF]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[POOL_WORD_BITS-1:HALF]),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule

// Lowest set bit of a 64-bit request, as one-hot grant and index
module lns_pool_pick
  import lns_pkg::*;
(
  input  logic [POOL_SLOTS-1:0] request,
  output logic [POOL_SLOTS-1:0] grant,
  output logic [SLOT_BITS-1:0]  index,
  output logic                  found
);

  localparam int GROUP = 8;
  localparam int GROUPS = POOL_SLOTS / GROUP;

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_lower;
  logic [POOL_SLOTS-1:0] member_lower;

  // any request per group of eight
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |request[g*GROUP +: GROUP];
    end
  end

  // Each bit ORs its lower neighbours as a separate tree, to keep the depth
  // at two small reductions instead of a ripple through 64 bits.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_lower[g] = |(group_any & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < GROUP; j++) begin
        member_lower[g*GROUP + j] = |(request[g*GROUP +: GROUP] & ((GROUP'(1) << j) - GROUP'(1)));
      end
    end
  end

  // grant and its index
  always_comb begin
    for (int i = 0; i < POOL_SLOTS; i++) begin
      grant[i] = request[i] & !member_lower[i] & !group_lower[i / GROUP];
    end
  end

  always_comb begin
    index = '0;
    for (int i = 0; i < POOL_SLOTS; i++) begin
      index = index | ({SLOT_BITS{grant[i]}} & SLOT_BITS'(i));
    end
  end

  assign found = |group_any;

endmodule

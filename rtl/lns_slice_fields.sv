// L2TP fixed fields of a header vector: flags, Ns and where the PPP header
// starts, counting the full 16-bit offset size
module lns_slice_fields (
  input  logic [127:0] first_bytes,
  output logic         version_ok,
  output logic         control_message,
  output logic         sequence_present,
  output logic [15:0]  ns,
  output logic [16:0]  ppp_start
);

  logic [7:0]  first [16];
  logic        length_present;
  logic        offset_present;
  logic [15:0] offset_size;
  logic [4:0]  fixed_length;

  for (genvar index = 0; index < 16; index++) begin : g_first
    assign first[index] = first_bytes[127-8*index -: 8];
  end

  assign control_message = first[0][7];
  assign length_present = first[0][6];
  assign sequence_present = first[0][3];
  assign offset_present = first[0][1];
  assign version_ok = first[1][3:0] == 4'd2;

  always_comb begin
    ns = {first[6], first[7]};
    if (length_present) begin
      ns = {first[8], first[9]};
    end
  end

  always_comb begin
    case ({sequence_present, length_present})
      2'b00: offset_size = {first[6], first[7]};
      2'b01: offset_size = {first[8], first[9]};
      2'b10: offset_size = {first[10], first[11]};
      default: offset_size = {first[12], first[13]};
    endcase
  end

  assign fixed_length = 5'd6 + {3'b000, length_present, 1'b0} + {2'b00, sequence_present, 2'b00} + {3'b000, offset_present, 1'b0};

  always_comb begin
    ppp_start = {12'd0, fixed_length};
    if (offset_present) begin
      ppp_start = {12'd0, fixed_length} + {1'b0, offset_size};
    end
  end

endmodule

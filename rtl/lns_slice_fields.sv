// L2TP fixed fields of a header vector: flags, Ns, where the PPP header
// starts, counting the full 16-bit offset size, and the PPP header's first
// four bytes
module lns_slice_fields (
  input  logic [511:0] header,
  output logic         version_ok,
  output logic         control_message,
  output logic         sequence_present,
  output logic [15:0]  ns,
  output logic [16:0]  ppp_start,
  output logic [31:0]  ppp_window
);

  logic [7:0]  first [16];
  logic        length_present;
  logic        offset_present;
  logic [15:0] offset_size;
  logic [4:0]  fixed_length;
  logic [7:0]  padded [67];

  for (genvar index = 0; index < 16; index++) begin : g_first
    assign first[index] = header[511-8*index -: 8];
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

  // first bytes of the PPP header, bytes past the vector read zero
  for (genvar index = 0; index < 67; index++) begin : g_padded
    if (index < 64) begin : g_vector
      assign padded[index] = header[511-8*index -: 8];
    end else begin : g_zero
      assign padded[index] = 8'd0;
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      ppp_window[31-8*index -: 8] = padded[7'(ppp_start[5:0]) + 7'(index)];
    end
    if (ppp_start[16:6] != '0) begin
      ppp_window = '0;
    end
  end

endmodule

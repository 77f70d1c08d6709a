// PPP decode of one header vector beside L0 and L1. It holds the L2TP fields
// found at the port, takes the four bytes at the start of the PPP header,
// which the port band picks from the vector before the lane queue, in the
// next cycle together with the four offsets the inner header can have, and
// picks one of them by the address and control field and the protocol in the
// cycle after. Control messages and malformed packets take an inner offset of
// zero.
module lns_decode (
  input  logic         clk,
  input  logic         load_fields,
  input  logic         version_ok_in,
  input  logic         control_message_in,
  input  logic         sequence_present_in,
  input  logic [15:0]  ns_in,
  input  logic [16:0]  ppp_start_in,
  output logic         version_ok,
  output logic         control_message,
  output logic         sequence_present,
  output logic [15:0]  ns,
  input  logic         load_window,
  input  logic [31:0]  window_in,
  input  logic         load_inner,
  output logic [5:0]   inner_offset,
  output logic         offset_beyond,
  output logic         no_fit,
  output logic         ipv4,
  output logic         ipv6
);

  logic         plain;
  logic [16:0]  ppp_start;
  logic [31:0]  window;
  logic         address_control;
  logic [7:0]   protocol_first;
  logic [7:0]   protocol_second;
  logic         short_protocol;
  logic [15:0]  protocol;
  logic [16:0]  start_plus [4];
  logic [5:0]   offset_choice [4];
  logic [3:0]   beyond_choice;
  logic [3:0]   no_fit_choice;
  logic [1:0]   choice;
  logic [5:0]   offset_next;
  logic         beyond_next;
  logic         no_fit_next;

  // L2TP fields
  always_ff @(posedge clk) begin
    if (load_fields) begin
      version_ok <= version_ok_in;
      control_message <= control_message_in;
      sequence_present <= sequence_present_in;
      ns <= ns_in;
      plain <= control_message_in | !version_ok_in;
      ppp_start <= ppp_start_in;
    end
  end

  // inner offset for 1 to 4 bytes of address, control and protocol
  for (genvar index = 0; index < 4; index++) begin : g_choice
    assign start_plus[index] = ppp_start + 17'(index + 1);

    always_ff @(posedge clk) begin
      if (load_window) begin
        offset_choice[index] <= start_plus[index][5:0];
        beyond_choice[index] <= start_plus[index][16:6] != '0;
        no_fit_choice[index] <= start_plus[index] > 17'd16;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_window) begin
      window <= window_in;
    end
  end

  // address and control field, protocol
  assign address_control = (window[31:24] == 8'hff) & (window[23:16] == 8'h03);
  assign protocol_first = address_control ? window[15:8] : window[31:24];
  assign protocol_second = address_control ? window[7:0] : window[23:16];
  assign short_protocol = protocol_first[0];
  assign protocol = short_protocol ? {8'h00, protocol_first} : {protocol_first, protocol_second};

  // inner offset
  always_comb begin
    case ({address_control, short_protocol})
      2'b00: choice = 2'd1;
      2'b01: choice = 2'd0;
      2'b10: choice = 2'd3;
      default: choice = 2'd2;
    endcase
  end

  always_comb begin
    offset_next = offset_choice[choice];
    beyond_next = beyond_choice[choice];
    no_fit_next = no_fit_choice[choice];
    if (plain) begin
      offset_next = '0;
      beyond_next = 1'b0;
      no_fit_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_inner) begin
      inner_offset <= offset_next;
      offset_beyond <= beyond_next;
      no_fit <= no_fit_next;
      ipv4 <= protocol == 16'h0021;
      ipv6 <= protocol == 16'h0057;
    end
  end

endmodule

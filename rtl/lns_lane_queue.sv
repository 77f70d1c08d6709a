// Four-entry queue of a lane, each entry behind its own clock gate
module lns_lane_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       count
);

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [WIDTH-1:0] entry [4];

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // entries
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    assign load = push & (write_pointer == 2'(index));

    lns_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[index] = data;
  end

  assign head_data = entry[read_pointer];

endmodule

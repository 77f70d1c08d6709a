// Core register master. It takes one access at a time from the crossing,
// answers the top's own registers in the cycle after it decodes them and
// sends a slice address as a one-cycle register-bus access, which completes
// with the slice's done pulse. After every core reset it reads each slice's
// status word until all lanes report their sweep done, and only then opens
// the ingress channels and the register bus to slice accesses. A key write
// first fences its way in the slice's pool bank and goes out only once no
// replay of that way is in flight; the fence ends when the lane's purge
// reaches the bank.
module lns_regmaster
  import lns_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,

  // crossing from the register port
  input  logic                              access_request,
  input  logic                              access_write,
  input  logic [23:0]                       access_addr,
  input  logic [31:0]                       access_wdata,
  output logic                              access_acknowledge,
  output logic                              access_busy,
  output logic [31:0]                       access_rdata,

  // top registers
  output logic                              sweep_done,
  output logic [3:0]                        hold_limit,
  output logic [6:0]                        low_slots,
  output logic [15:0]                       tick_cycles,
  input  logic [SLICES-1:0][6:0]            free_slots,

  // register bus to the slices
  output logic [SLICES-1:0]                 rbus_valid,
  output logic                              rbus_write,
  output logic [RBUS_ADDR_BITS-1:0]         rbus_addr,
  output logic [31:0]                       rbus_wdata,
  input  logic [SLICES-1:0]                 rbus_done,
  input  logic [SLICES-1:0][31:0]           rbus_rdata,

  // fences around key writes
  output logic [SLICES-1:0]                 fence,
  output logic [SLICES-1:0][LANE_BITS-1:0]  fence_lane,
  output logic [SLICES-1:0][BUCKET_BITS-1:0] fence_bucket,
  output logic [SLICES-1:0][WAY_BITS-1:0]   fence_way,
  input  logic [SLICES-1:0]                 fence_quiet,
  input  logic [SLICES-1:0]                 purge_seen
);

  localparam logic [RBUS_ADDR_BITS-1:0] SLICE_STATUS = 16'h8000;
  localparam logic [31:0] CONFIG_VALUE = {16'h0000, 8'(POOL_SLOTS), 4'(SLICES), 4'(LANES)};
  localparam int SLICE_INDEX_BITS = $clog2(SLICES);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    FENCE,
    SLICE_WAIT,
    ANSWER
  } state_t;

  state_t                              state;
  logic                                request_sync;
  logic                                current_write;
  logic [23:0]                         current_addr;
  logic [31:0]                         current_wdata;
  logic                                top_space;
  logic                                slice_space;
  logic [SLICE_INDEX_BITS-1:0]         slice_index;
  logic                                key_write;
  logic                                fence_start;
  logic                                issue;
  logic [SLICES-1:0]                   quiet_sampled;
  logic [SLICES-1:0]                   purge_sampled;
  logic [31:0]                         top_rdata;

  logic [SLICES-1:0]                   done_sampled;
  logic [SLICES-1:0][31:0]             rdata_sampled;
  logic [SLICES-1:0]                   poll_wait;
  logic [SLICES-1:0]                   slice_swept;

  lns_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk_core),
    .async_in(access_request),
    .sync_out(request_sync)
  );

  // slice answers, registered at the boundary
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      done_sampled <= '0;
    end else begin
      done_sampled <= rbus_done;
    end
  end

  always_ff @(posedge clk_core) begin
    rdata_sampled <= rbus_rdata;
  end

  // address decode
  assign top_space = (current_addr[23:4] == 20'h00000);
  assign slice_space = (current_addr[23:20] == 4'h1) & (32'(current_addr[19:16]) < SLICES);
  assign slice_index = current_addr[16 +: SLICE_INDEX_BITS];

  // a write of a mapped key word, as the slice decodes it
  assign key_write = current_write & slice_space & !current_addr[15] & (32'(current_addr[14]) < LANES)
                     & (current_addr[13:12] == 2'd0) & (current_addr[1:0] == 2'd0);

  // A key write waits for the fence of an earlier one in the same slice to
  // end, and for that fence's quiet flag to fall, then raises its own. Every
  // other slice access goes out at once.
  assign fence_start = (state == DECODE) & slice_space & sweep_done & key_write & !fence[slice_index]
                       & !quiet_sampled[slice_index];
  assign issue = ((state == DECODE) & slice_space & sweep_done & !key_write)
                 | ((state == FENCE) & quiet_sampled[slice_index]);

  always_comb begin
    top_rdata = 32'h0000_0000;
    if (top_space) begin
      case (current_addr[3:0])
        4'h0: top_rdata = ENGINE_ID;
        4'h1: top_rdata = CONFIG_VALUE;
        4'h2: top_rdata = {28'h0000000, hold_limit};
        4'h3: top_rdata = {25'h0000000, low_slots};
        4'h4: top_rdata = {16'h0000, tick_cycles};
        4'h5: top_rdata = {31'h00000000, sweep_done};
        default: top_rdata = 32'h0000_0000;
      endcase
      for (int s = 0; s < SLICES; s++) begin
        if (current_addr[3:0] == 4'(8 + s)) begin
          top_rdata = {25'h0000000, free_slots[s]};
        end
      end
    end
  end

  // access sequence
  // The address and data are taken from the register port's flops once the
  // synchronized request is seen, because they have been stable since before
  // the request rose.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      access_acknowledge <= 1'b0;
      access_busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            access_busy <= 1'b1;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!slice_space) begin
            access_acknowledge <= 1'b1;
            state <= ANSWER;
          end else if (fence_start) begin
            state <= FENCE;
          end else if (issue) begin
            state <= SLICE_WAIT;
          end
        end
        FENCE: begin
          if (issue) begin
            state <= SLICE_WAIT;
          end
        end
        SLICE_WAIT: begin
          if (done_sampled[slice_index]) begin
            access_acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            access_acknowledge <= 1'b0;
            access_busy <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if ((state == IDLE) & request_sync) begin
      current_write <= access_write;
      current_addr <= access_addr;
      current_wdata <= access_wdata;
    end
  end

  // read data, held while the acknowledge is high
  always_ff @(posedge clk_core) begin
    if ((state == DECODE) & !slice_space) begin
      access_rdata <= top_rdata;
    end else if ((state == SLICE_WAIT) & done_sampled[slice_index]) begin
      access_rdata <= rdata_sampled[slice_index];
    end
  end

  // writable top registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hold_limit <= DEFAULT_HOLD_LIMIT;
      low_slots <= DEFAULT_LOW_SLOTS;
      tick_cycles <= DEFAULT_TICK_CYCLES;
    end else if ((state == DECODE) & top_space & current_write) begin
      case (current_addr[3:0])
        4'h2: hold_limit <= current_wdata[3:0];
        4'h3: low_slots <= current_wdata[6:0];
        4'h4: tick_cycles <= current_wdata[15:0];
        default: ;
      endcase
    end
  end

  // register bus
  // Until the sweep is done the bus carries only status reads, sent to every
  // slice that has not yet reported all its lanes swept.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rbus_valid <= '0;
      poll_wait <= '0;
      slice_swept <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      for (int s = 0; s < SLICES; s++) begin
        rbus_valid[s] <= !slice_swept[s] & !poll_wait[s];
        if (!slice_swept[s] & !poll_wait[s]) begin
          poll_wait[s] <= 1'b1;
        end else if (poll_wait[s] & done_sampled[s]) begin
          poll_wait[s] <= 1'b0;
          slice_swept[s] <= &rdata_sampled[s][LANES-1:0];
        end
      end
      sweep_done <= &slice_swept;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        rbus_valid[s] <= issue & (slice_index == SLICE_INDEX_BITS'(s));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rbus_write <= 1'b0;
      rbus_addr <= SLICE_STATUS;
      rbus_wdata <= 32'h0000_0000;
    end else if (issue) begin
      rbus_write <= current_write;
      rbus_addr <= current_addr[RBUS_ADDR_BITS-1:0];
      rbus_wdata <= current_wdata;
    end
  end

  // fences, one a slice, with the bank's answers registered at the boundary
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      quiet_sampled <= '0;
      purge_sampled <= '0;
    end else begin
      quiet_sampled <= fence_quiet;
      purge_sampled <= purge_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fence <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (fence_start & (slice_index == SLICE_INDEX_BITS'(s))) begin
          fence[s] <= 1'b1;
        end else if (purge_sampled[s]) begin
          fence[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SLICES; s++) begin
      if (fence_start & (slice_index == SLICE_INDEX_BITS'(s))) begin
        fence_lane[s] <= LANE_BITS'(current_addr[14]);
        fence_bucket[s] <= current_addr[11:4];
        fence_way[s] <= current_addr[3:2];
      end
    end
  end

endmodule

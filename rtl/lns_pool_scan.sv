// Force scanner of one pool bank. It reads one slot a cycle and looks for a
// trigger: a pending force from a hold, a slot at the hold limit, or any idle
// slot while free slots are low. It then passes over all 64 slots to find the
// trigger session's idle entry with the lowest Ns in serial order, reads that
// slot again and launches it as a forced replay if it is still idle.
module lns_pool_scan
  import lns_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // force from a hold
  input  logic                                   force_request,
  input  logic [LANE_BITS-1:0]                   force_lane,
  input  logic [BUCKET_BITS-1:0]                 force_bucket,
  input  logic [WAY_BITS-1:0]                    force_way,
  input  logic [GEN_BITS-1:0]                    force_generation,

  // thresholds
  input  logic [AGE_BITS-1:0]                    hold_limit,
  input  logic                                   low,

  // tags
  input  logic [POOL_SLOTS-1:0]                  valid,
  input  logic [POOL_SLOTS-1:0]                  in_flight,
  input  logic [POOL_SLOTS-1:0][AGE_BITS-1:0]    age,
  input  logic [POOL_SLOTS-1:0][LANE_BITS-1:0]   lane,
  input  logic [POOL_SLOTS-1:0][BUCKET_BITS-1:0] bucket,
  input  logic [POOL_SLOTS-1:0][WAY_BITS-1:0]    way,
  input  logic [POOL_SLOTS-1:0][NS_BITS-1:0]     ns,
  input  logic [POOL_SLOTS-1:0][GEN_BITS-1:0]    generation,

  // replay launch
  input  logic                                   allow,
  output logic                                   pushing,
  output logic                                   launch,
  output logic [SLOT_BITS-1:0]                   launch_slot,
  output logic [LANE_BITS-1:0]                   launch_lane,
  output logic [BUCKET_BITS-1:0]                 launch_bucket,
  output logic [WAY_BITS-1:0]                    launch_way,
  output logic [GEN_BITS-1:0]                    launch_generation,
  output logic [NS_BITS-1:0]                     launch_ns
);

  localparam int KEY_WIDTH = LANE_BITS + BUCKET_BITS + WAY_BITS + GEN_BITS;

  typedef enum logic [2:0] {
    SCAN_SEARCH,
    SCAN_PASS,
    SCAN_LOAD,
    SCAN_FETCH,
    SCAN_PUSH
  } scan_state_t;

  scan_state_t           state;
  logic [SLOT_BITS-1:0]  pointer;

  // slot read one cycle ago
  logic [SLOT_BITS-1:0]  read_slot;
  logic                  read_valid;
  logic                  read_in_flight;
  logic [AGE_BITS-1:0]   read_age;
  logic [KEY_WIDTH-1:0]  read_key;
  logic [NS_BITS-1:0]    read_ns;

  logic                  pending;
  logic [KEY_WIDTH-1:0]  pending_key;
  logic [KEY_WIDTH-1:0]  key;
  logic                  force_pass;
  logic [SLOT_BITS-1:0]  pass_count;
  logic                  best_valid;
  logic [SLOT_BITS-1:0]  best_slot;
  logic [NS_BITS-1:0]    best_ns;

  logic                  accept_force;
  logic                  take_pending;
  logic                  trigger;
  logic                  candidate;
  logic [NS_BITS-1:0]    distance;
  logic                  lower;
  logic                  still_idle;

  // slot read
  always_ff @(posedge clk) begin
    read_slot <= pointer;
    read_valid <= valid[pointer];
    read_in_flight <= in_flight[pointer];
    read_age <= age[pointer];
    read_key <= {lane[pointer], bucket[pointer], way[pointer], generation[pointer]};
    read_ns <= ns[pointer];
  end

  // One force waits at a time, and a force that finds it taken is dropped.
  // Its session forces again with its next packet beyond the window, or by
  // age.
  assign accept_force = force_request & (!pending | take_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (accept_force) begin
      pending <= 1'b1;
    end else if (take_pending) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_force) begin
      pending_key <= {force_lane, force_bucket, force_way, force_generation};
    end
  end

  // triggers, a pending force first
  assign take_pending = pending & ((state == SCAN_SEARCH) | ((state == SCAN_PASS) & !force_pass));
  assign trigger = read_valid & !read_in_flight & ((read_age >= hold_limit) | low);

  // candidate of the pass, compared in serial order
  assign candidate = read_valid & !read_in_flight & (read_key == key);
  assign distance = best_ns - read_ns;
  assign lower = !distance[NS_BITS-1] & (distance != '0);

  // The slot is read once more before launch, and its in-flight flag is
  // taken live because the query chain may have launched it meanwhile.
  assign still_idle = (read_slot == best_slot) & read_valid & !read_in_flight & !in_flight[best_slot]
                      & (read_key == key) & (read_ns == best_ns);
  assign pushing = (state == SCAN_PUSH);
  assign launch = pushing & still_idle & allow;

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SCAN_SEARCH;
    end else begin
      case (state)
        SCAN_SEARCH: begin
          if (take_pending | trigger) begin
            state <= SCAN_PASS;
          end
        end
        SCAN_PASS: begin
          if (!take_pending & (pass_count == '1)) begin
            state <= SCAN_LOAD;
          end
        end
        SCAN_LOAD: begin
          if (best_valid) begin
            state <= SCAN_FETCH;
          end else begin
            state <= SCAN_SEARCH;
          end
        end
        SCAN_FETCH: begin
          state <= SCAN_PUSH;
        end
        SCAN_PUSH: begin
          if (launch | !still_idle) begin
            state <= SCAN_SEARCH;
          end
        end
        default: begin
          state <= SCAN_SEARCH;
        end
      endcase
    end
  end

  // pass bookkeeping
  always_ff @(posedge clk) begin
    if (take_pending) begin
      key <= pending_key;
      force_pass <= 1'b1;
    end else if ((state == SCAN_SEARCH) & trigger) begin
      key <= read_key;
      force_pass <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pending | (state == SCAN_SEARCH)) begin
      pass_count <= '0;
      best_valid <= 1'b0;
    end else if (state == SCAN_PASS) begin
      pass_count <= pass_count + SLOT_BITS'(1);
      if (candidate & (!best_valid | lower)) begin
        best_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SCAN_PASS) & !take_pending & candidate & (!best_valid | lower)) begin
      best_slot <= read_slot;
      best_ns <= read_ns;
    end
  end

  // pointer runs on, and stays on the best slot from the load to the launch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (state == SCAN_LOAD) begin
      pointer <= best_slot;
    end else if ((state == SCAN_FETCH) | (state == SCAN_PUSH)) begin
      pointer <= pointer;
    end else begin
      pointer <= pointer + SLOT_BITS'(1);
    end
  end

  assign launch_slot = best_slot;
  assign {launch_lane, launch_bucket, launch_way, launch_generation} = key;
  assign launch_ns = best_ns;

endmodule

// Core side of the register slave: configuration, sticky errors and the
// event counters with their snapshots. A ring access is seen as a change of
// the synchronized request toggle. We capture the held address and data at
// once, carry out the access three cycles later if the ring has stayed out of
// reset meanwhile, and then toggle the acknowledge.
module core_registers #(
  parameter int LANES = 8
) (
  input  logic                         clk_core,
  input  logic                         rst_core_n,

  // held access from the ring domain
  input  logic                         request_toggle,
  input  logic                         held_write,
  input  logic [7:0]                   held_address,
  input  logic [15:0]                  held_data,
  input  logic                         ring_reset_n,
  input  logic                         core_up_seen,

  // back to the ring domain
  output logic                         acknowledge_toggle,
  output logic [15:0]                  read_data,
  output logic                         core_up,

  // configuration
  output logic [LANES-1:0]             lane_enable,
  output logic [2*((LANES+3)/4)-1:0]   group_mode,
  output logic [2*LANES-1:0]           lane_position,
  output logic [7:0]                   threshold,
  output logic [3:0]                   subst_limit,
  output logic [LANES/2+LANES/4-1:0]   lost_lane_enable,

  // status
  input  logic [LANES-1:0]             lock_status,
  input  logic [LANES-1:0]             pid_status,
  input  logic [LANES-1:0]             error_set,
  input  logic [8*LANES-1:0]           counter_event
);

  localparam int QUADS = LANES / 4;
  localparam int GROUP_BITS = 2 * ((LANES + 3) / 4);
  localparam int LOST_BITS = LANES / 2 + LANES / 4;
  localparam int POSITION_LOW_BITS = (2 * LANES > 16) ? 16 : 2 * LANES;
  localparam int COUNTERS = 8 * LANES;
  localparam int INDEX_BITS = (COUNTERS > 64) ? 7 : 6;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR = 8'h03;
  localparam logic [7:0] ADDRESS_LANE_ENABLE = 8'h04;
  localparam logic [7:0] ADDRESS_GROUP_MODE = 8'h05;
  localparam logic [7:0] ADDRESS_LANE_POSITION = 8'h06;
  localparam logic [7:0] ADDRESS_LANE_POSITION_HI = 8'h07;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDRESS_SUBST_LIMIT = 8'h09;
  localparam logic [7:0] ADDRESS_LOST_LANE_ENABLE = 8'h0A;
  localparam logic [7:0] ADDRESS_LOCK_STATUS = 8'h0B;
  localparam logic [7:0] ADDRESS_PID_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_COUNTER_BASE = 8'h10;
  localparam logic [7:0] ADDRESS_COUNTER_END = 8'(16 + COUNTERS);

  // crossings from the ring
  logic request_sync;
  logic ring_up;
  logic core_up_echo;

  sync_bit u_sync_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  sync_bit u_sync_ring_up (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (ring_reset_n),
    .q     (ring_up)
  );

  // Starts at one, so after a core reset we wait until the ring has really
  // seen the core down. A core reset shorter than a ring cycle would
  // otherwise pass unseen and leave a ring access waiting for ever.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sync_core_up_echo (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (core_up_seen),
    .q     (core_up_echo)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_up <= 1'b0;
    end else if (!core_up_echo) begin
      core_up <= 1'b1;
    end
  end

  // handshake
  logic        armed;
  logic        access_start;
  logic [2:0]  confirm;
  logic        perform;
  logic        request_seen;
  logic        captured_write;
  logic [7:0]  captured_address;
  logic [15:0] captured_data;

  assign armed = core_up && ring_up;
  assign access_start = armed && confirm == 3'd0 && request_sync != request_seen;
  assign perform = confirm[2] && armed;

  // While either side is down the last-seen request follows the ring's
  // toggle, so no access is made from a toggle that a reset changed.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen <= 1'b0;
    end else if (!armed || access_start) begin
      request_seen <= request_sync;
    end
  end

  // A ring reset clears the held registers at once, but its synchronized
  // copy can fall up to three cycles after a capture. The access waits that
  // long, so a capture hit by the reset is dropped.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      confirm <= 3'd0;
    end else begin
      confirm[0] <= access_start;
      confirm[1] <= confirm[0] && armed;
      confirm[2] <= confirm[1] && armed;
    end
  end

  // held access, qualified by the synchronized request
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      captured_write <= 1'b0;
      captured_address <= 8'd0;
      captured_data <= 16'd0;
    end else if (access_start) begin
      captured_write <= held_write;
      captured_address <= held_address;
      captured_data <= held_data;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (perform) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // write decode
  logic write_now;
  logic snapshot_request;
  logic clear_request;
  logic snapshot_now;
  logic clear_now;

  assign write_now = perform && captured_write;

  // The CONTROL decode is registered from the stable capture, and the
  // snapshot and clear pulses come a cycle after the acknowledge, so that
  // the fanout to every counter starts at a flop.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snapshot_request <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      snapshot_request <= captured_write && captured_address == ADDRESS_CONTROL && captured_data[0];
      clear_request <= captured_write && captured_address == ADDRESS_CONTROL && captured_data[1];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snapshot_now <= 1'b0;
      clear_now <= 1'b0;
    end else begin
      snapshot_now <= perform && snapshot_request;
      clear_now <= perform && clear_request;
    end
  end

  // configuration
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_enable <= '1;
      threshold <= 8'hC0;
      subst_limit <= 4'd8;
      lost_lane_enable <= '0;
    end else if (write_now) begin
      case (captured_address)
        ADDRESS_LANE_ENABLE: lane_enable <= captured_data[LANES-1:0];
        ADDRESS_THRESHOLD: threshold <= captured_data[7:0];
        ADDRESS_SUBST_LIMIT: subst_limit <= captured_data[3:0];
        ADDRESS_LOST_LANE_ENABLE: lost_lane_enable <= captured_data[LOST_BITS-1:0];
        default: ;
      endcase
    end
  end

  // Quads take all four values. The pair left over at 6 or 10 lanes stores
  // only its low bit.
  logic [2*QUADS-1:0] quad_mode;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      quad_mode <= '0;
    end else if (write_now && captured_address == ADDRESS_GROUP_MODE) begin
      quad_mode <= captured_data[2*QUADS-1:0];
    end
  end

  if (GROUP_BITS > 2 * QUADS) begin : g_pair_mode
    logic pair_mode;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        pair_mode <= 1'b0;
      end else if (write_now && captured_address == ADDRESS_GROUP_MODE) begin
        pair_mode <= captured_data[2*QUADS];
      end
    end

    assign group_mode = {1'b0, pair_mode, quad_mode};
  end else begin : g_quads_only
    assign group_mode = quad_mode;
  end

  logic [POSITION_LOW_BITS-1:0] position_low;
  logic [15:0]                  position_high_value;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      position_low <= '0;
    end else if (write_now && captured_address == ADDRESS_LANE_POSITION) begin
      position_low <= captured_data[POSITION_LOW_BITS-1:0];
    end
  end

  if (2 * LANES > 16) begin : g_position_high
    logic [2*LANES-17:0] position_high;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        position_high <= '0;
      end else if (write_now && captured_address == ADDRESS_LANE_POSITION_HI) begin
        position_high <= captured_data[2*LANES-17:0];
      end
    end

    assign lane_position = {position_high, position_low};
    assign position_high_value = 16'(position_high);
  end else begin : g_position_low_only
    assign lane_position = position_low;
    assign position_high_value = 16'd0;
  end

  // Sticky errors. A set in the cycle of a write-one-to-clear wins.
  logic [LANES-1:0] error_bits;
  logic [LANES-1:0] error_clear;

  assign error_clear = (write_now && captured_address == ADDRESS_ERROR) ? captured_data[LANES-1:0] : '0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // Event counters. A clear restarts each counter from its event of the
  // same cycle, so nothing is lost or counted twice.
  logic [COUNTERS-1:0][15:0] count;
  logic [COUNTERS-1:0][15:0] snapshot;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        count[index] <= 16'd0;
      end else if (clear_now) begin
        count[index] <= {15'd0, counter_event[index]};
      end else if (counter_event[index] && count[index] != 16'hFFFF) begin
        count[index] <= count[index] + 16'd1;
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        snapshot[index] <= 16'd0;
      end else if (snapshot_now) begin
        snapshot[index] <= count[index];
      end
    end
  end

  // read
  logic        counter_selected;
  logic [INDEX_BITS-1:0] counter_index;
  logic [15:0] read_value;

  assign counter_selected = captured_address >= ADDRESS_COUNTER_BASE && captured_address < ADDRESS_COUNTER_END;
  assign counter_index = INDEX_BITS'(captured_address - ADDRESS_COUNTER_BASE);

  always_comb begin
    read_value = 16'd0;
    if (counter_selected) begin
      read_value = snapshot[counter_index];
    end else begin
      case (captured_address)
        ADDRESS_ERROR: read_value[LANES-1:0] = error_bits;
        ADDRESS_LANE_ENABLE: read_value[LANES-1:0] = lane_enable;
        ADDRESS_GROUP_MODE: read_value[GROUP_BITS-1:0] = group_mode;
        ADDRESS_LANE_POSITION: read_value[POSITION_LOW_BITS-1:0] = position_low;
        ADDRESS_LANE_POSITION_HI: read_value = position_high_value;
        ADDRESS_THRESHOLD: read_value[7:0] = threshold;
        ADDRESS_SUBST_LIMIT: read_value[3:0] = subst_limit;
        ADDRESS_LOST_LANE_ENABLE: read_value[LOST_BITS-1:0] = lost_lane_enable;
        ADDRESS_LOCK_STATUS: read_value[LANES-1:0] = lock_status;
        ADDRESS_PID_STATUS: read_value[LANES-1:0] = pid_status;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_data <= 16'd0;
    end else if (perform && !captured_write) begin
      read_data <= read_value;
    end
  end

endmodule

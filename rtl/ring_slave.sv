// Register ring slave: frame handling in clk_ring, registers and counters in clk_core
module ring_slave #(
  parameter int LANES = 8
) (
  input  logic                         clk_ring,
  input  logic                         rst_ring_n,
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic [7:0]                   ring_rx_data,
  input  logic                         ring_rx_strobe,
  output logic [7:0]                   ring_tx_data,
  output logic                         ring_tx_strobe,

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

  // ring to core
  logic        request_toggle;
  logic        held_write;
  logic [7:0]  held_address;
  logic [15:0] held_data;
  logic        core_up_seen;

  // core to ring
  logic        acknowledge_toggle;
  logic [15:0] read_data;
  logic        core_up;

  ring_frame #(
    .LANES (LANES)
  ) u_frame (
    .clk_ring           (clk_ring),
    .rst_ring_n         (rst_ring_n),
    .ring_rx_data       (ring_rx_data),
    .ring_rx_strobe     (ring_rx_strobe),
    .ring_tx_data       (ring_tx_data),
    .ring_tx_strobe     (ring_tx_strobe),
    .request_toggle     (request_toggle),
    .held_write         (held_write),
    .held_address       (held_address),
    .held_data          (held_data),
    .acknowledge_toggle (acknowledge_toggle),
    .core_read_data     (read_data),
    .core_up            (core_up),
    .core_up_seen       (core_up_seen)
  );

  core_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .request_toggle     (request_toggle),
    .held_write         (held_write),
    .held_address       (held_address),
    .held_data          (held_data),
    .ring_reset_n       (rst_ring_n),
    .core_up_seen       (core_up_seen),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .core_up            (core_up),
    .lane_enable        (lane_enable),
    .group_mode         (group_mode),
    .lane_position      (lane_position),
    .threshold          (threshold),
    .subst_limit        (subst_limit),
    .lost_lane_enable   (lost_lane_enable),
    .lock_status        (lock_status),
    .pid_status         (pid_status),
    .error_set          (error_set),
    .counter_event      (counter_event)
  );

endmodule

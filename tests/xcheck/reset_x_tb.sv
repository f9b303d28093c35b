// Four-state reset check of the netlist: every flop and SRAM word starts unknown
module reset_x_tb;
  timeunit 1ns;
  timeprecision 10ps;

  import tb_heron_pkg::*;

  localparam real CORE_PERIOD = 7.272;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_CORE_CYCLES = 60;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam logic [15:0] ID_VALUE = {8'(LANES), 8'h01};
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_GROUP_MODE = 8'h05;
  localparam logic [7:0] REG_LANE_POSITION = 8'h06;
  localparam logic [7:0] REG_THRESHOLD = 8'h08;

  // Lanes 0 to 3 as one 2SI quad link, lanes 4 and 5 as a dual link
  localparam logic [3:0] GROUP_MODE = 4'b01_10;
  localparam logic [15:0] LANE_POSITION = 16'h0472;
  localparam int REPORT_LIMIT = 20;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic clocks_on = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  int cycle = 0;

  wire [40*LANES-1:0] phy_data;
  wire [LANES-1:0]    phy_valid;
  wire [LANES-1:0]    phy_lock;
  wire [40*LANES-1:0] xp_data;
  wire [LANES-1:0]    xp_valid;
  wire [LANES-1:0]    xp_sol;
  wire [5*LANES-1:0]  xp_tag;
  wire [7:0]          ring_rx_data;
  wire                ring_rx_strobe;
  wire [7:0]          ring_tx_data;
  wire                ring_tx_strobe;
  wire [16:0]         scan_out;

  heron_sdirx dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .phy_data       (phy_data),
    .phy_valid      (phy_valid),
    .phy_lock       (phy_lock),
    .xp_data        (xp_data),
    .xp_valid       (xp_valid),
    .xp_sol         (xp_sol),
    .xp_tag         (xp_tag),
    .xp_hold        (1'b0),
    .ring_rx_data   (ring_rx_data),
    .ring_rx_strobe (ring_rx_strobe),
    .ring_tx_data   (ring_tx_data),
    .ring_tx_strobe (ring_tx_strobe),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_source
    tb_sdi_lane #(.LANE(lane)) source (
      .clk       (clk_core),
      .cycle     (cycle),
      .phy_data  (phy_data[40*lane +: 40]),
      .phy_valid (phy_valid[lane]),
      .phy_lock  (phy_lock[lane])
    );
  end

  tb_ring_master ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_rx_data   (ring_rx_data),
    .ring_rx_strobe (ring_rx_strobe),
    .ring_tx_data   (ring_tx_data),
    .ring_tx_strobe (ring_tx_strobe)
  );

  // Clocks stay low until reset has been asserted and checked on its own
  always begin
    wait (clocks_on);
    #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  always begin
    wait (clocks_on);
    #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // Checks run from the assertion of reset to the end
  bit checking = 1'b0;
  int unknown_control = 0;
  int unknown_data = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int valid_beats = 0;
  bit unknown_start;

  function automatic void report_unknown(string name, string value);
    if (unknown_control + unknown_data <= REPORT_LIMIT)
      $display("%0.1f ns  %s unknown: %s", $realtime, name, value);
  endfunction

  function automatic void check_core_outputs();
    if ($isunknown(xp_valid)) begin
      unknown_control++;
      report_unknown("xp_valid", $sformatf("%b", xp_valid));
    end
    if ($isunknown(xp_sol)) begin
      unknown_control++;
      report_unknown("xp_sol", $sformatf("%b", xp_sol));
    end
    if ($isunknown(xp_tag)) begin
      unknown_control++;
      report_unknown("xp_tag", $sformatf("%b", xp_tag));
    end
    // The interface zeroes an idle lane's data, so data must be known in every cycle too
    for (int lane = 0; lane < LANES; lane++) begin
      if (xp_valid[lane] === 1'b1) valid_beats++;
      if ($isunknown(xp_data[40*lane +: 40])) begin
        unknown_data++;
        report_unknown($sformatf("xp_data lane %0d", lane), $sformatf("%h", xp_data[40*lane +: 40]));
      end
    end
    core_samples++;
  endfunction

  function automatic void check_ring_outputs();
    if ($isunknown(ring_tx_strobe)) begin
      unknown_control++;
      report_unknown("ring_tx_strobe", $sformatf("%b", ring_tx_strobe));
    end
    if ($isunknown(ring_tx_data)) begin
      unknown_data++;
      report_unknown("ring_tx_data", $sformatf("%h", ring_tx_data));
    end
    ring_samples++;
  endfunction

  always @(negedge clk_core) if (checking) check_core_outputs();
  always @(negedge clk_ring) if (checking) check_ring_outputs();

  // One register access over the ring
  int ring_answers = 0;

  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] value);
    logic [39:0] answer;
    int delay;
    bit got;
    ring.send_frame({8'h00, write, 7'h00, address, data});
    ring.wait_answer(60, answer, delay, got);
    value = answer[15:0];
    if (got && answer[24] === 1'b1) ring_answers++;
  endtask

  initial begin
    logic [15:0] id_value;
    logic [15:0] written;

    source_defaults();
    clear_history();

    // The run means nothing unless the outputs start unknown
    #5;
    unknown_start = $isunknown({xp_valid, ring_tx_strobe});

    // Both resets asserted with the clocks stopped: the outputs must settle on the
    // asynchronous reset alone
    #5;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #10;
    checking = 1'b1;
    check_core_outputs();
    check_ring_outputs();

    // Clocks run under reset, then each reset is released at its own falling edge
    #10;
    clocks_on = 1'b1;
    repeat (RESET_CORE_CYCLES) @(posedge clk_core);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // Idle, then a register read, the group setup and every lane's source
    repeat (IDLE_CYCLES) @(posedge clk_core);
    ring_access(1'b0, REG_ID, 16'h0000, id_value);
    ring_access(1'b1, REG_THRESHOLD, 16'h0070, written);
    ring_access(1'b1, REG_GROUP_MODE, 16'(GROUP_MODE), written);
    ring_access(1'b1, REG_LANE_POSITION, LANE_POSITION, written);
    for (int lane = 0; lane < LANES; lane++) begin
      source_line_beats[lane] = 102;
      source_offset_bits[lane] = 7 * lane + 3;
      source_pid_link[lane] = GROUP_MODE[2*(lane/4) +: 2] == 2'd0 ? 2'd0 : LANE_POSITION[2*lane +: 2];
      source_start_cycle[lane] = cycle + 20 + 3 * lane;
      source_running[lane] = 1'b1;
    end
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    @(negedge clk_core);

    $display("samples: %0d core cycles, %0d ring cycles; valid beats at the east pins %0d",
             core_samples, ring_samples, valid_beats);
    $display("unknown control outputs %0d, unknown data outputs %0d", unknown_control, unknown_data);
    $display("register accesses answered %0d of 4, identification %h", ring_answers, id_value);
    if (valid_beats == 0) $display("no beat reached the east pins, so the traffic did not get through");
    if (!unknown_start) $display("the outputs were known before reset, so the start was not unknown");

    if (unknown_control == 0 && unknown_data == 0 && valid_beats > 0 && unknown_start && ring_answers == 4 && id_value === ID_VALUE) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule

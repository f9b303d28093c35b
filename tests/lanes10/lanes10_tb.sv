// Ten-lane testbench: two quads and the last pair against the reference model
module lanes10_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tb_heron_pkg::*;

  localparam int QUADS = (LANES + 3) / 4;
  localparam int LOST_BITS = LANES / 2 + LANES / 4;

  // The last pair's field stores its low bit only, so bit 5 of GROUP_MODE never reads back
  localparam logic [2*QUADS-1:0] GROUP_MODE_BITS = 6'b01_1111;

  // Registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_ERROR = 8'h03;
  localparam logic [7:0] REG_LANE_ENABLE = 8'h04;
  localparam logic [7:0] REG_GROUP_MODE = 8'h05;
  localparam logic [7:0] REG_LANE_POSITION = 8'h06;
  localparam logic [7:0] REG_LANE_POSITION_HI = 8'h07;
  localparam logic [7:0] REG_THRESHOLD = 8'h08;
  localparam logic [7:0] REG_SUBST_LIMIT = 8'h09;
  localparam logic [7:0] REG_LOST_LANE_ENABLE = 8'h0A;
  localparam logic [7:0] REG_LOCK_STATUS = 8'h0B;
  localparam logic [7:0] REG_PID_STATUS = 8'h0C;
  localparam logic [7:0] REG_COUNTERS = 8'h10;

  localparam logic [7:0] CONFIG_REGISTERS[7] = '{REG_LANE_ENABLE, REG_GROUP_MODE, REG_LANE_POSITION,
                                                 REG_LANE_POSITION_HI, REG_THRESHOLD, REG_SUBST_LIMIT,
                                                 REG_LOST_LANE_ENABLE};

  localparam int CRC_ERROR = 1;
  localparam int PID_MISMATCH = 7;

  // Groupings: quad 0 as 2SI, quad 1 as square division and the last pair as two singles, then
  // quad 0 as square division, quad 1 as 2SI and the pair as a dual. Both are written with the
  // pair's upper bit set, which the design must drop. The positions suit both.
  localparam logic [15:0] MODE_FIRST = 16'h002E;
  localparam logic [15:0] MODE_SECOND = 16'h003B;
  localparam logic [15:0] POSITION_LOW = 16'h3972;
  localparam logic [15:0] POSITION_HIGH = 16'h0001;

  real period_ns = 7.272;
  real ring_period_ns = 40.0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  int cycle = 0;
  logic judge = 1'b0;

  wire [40*LANES-1:0] phy_data;
  wire [LANES-1:0] phy_valid;
  wire [LANES-1:0] phy_lock;
  logic xp_hold = 1'b0;
  wire [7:0] ring_rx_data;
  wire ring_rx_strobe;
  wire [7:0] ring_tx_data;
  wire ring_tx_strobe;
  wire [16:0] scan_out;

  wire [40*LANES-1:0] xp_data;
  wire [LANES-1:0] xp_valid;
  wire [LANES-1:0] xp_sol;
  wire [5*LANES-1:0] xp_tag;

  wire [40*LANES-1:0] model_xp_data;
  wire [LANES-1:0] model_xp_valid;
  wire [LANES-1:0] model_xp_sol;
  wire [5*LANES-1:0] model_xp_tag;
  wire [16*8*LANES-1:0] model_counters;
  wire [LANES-1:0] model_error;
  wire [LANES-1:0] model_pid_status;
  wire [LANES-1:0] model_lock_status;
  wire [LANES-1:0] lane_in_line;
  wire [LANES-1:0] lane_released;

  // Configuration as the design's core registers hold it
  logic [LANES-1:0] cfg_lane_enable;
  logic [2*QUADS-1:0] cfg_group_mode;
  logic [2*LANES-1:0] cfg_lane_position;
  logic [7:0] cfg_threshold;
  logic [3:0] cfg_subst_limit;
  logic [LOST_BITS-1:0] cfg_lost_lane_enable;
  logic cfg_clear_counters = 1'b0;
  logic [LANES-1:0] cfg_clear_error = '0;
  bit clear_counters_request = 1'b0;

  logic [15:0] counter_read[LANES][8];

  // Line starts seen at each output lane, by group kind
  int starts[LANES][4];

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(1.3);
    forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(negedge clk_core) if (!rst_core_n) judge <= 1'b1;

  // Design and reference model
  heron_sdirx #(
    .LANES (LANES)
  ) dut (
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
    .xp_hold        (xp_hold),
    .ring_rx_data   (ring_rx_data),
    .ring_rx_strobe (ring_rx_strobe),
    .ring_tx_data   (ring_tx_data),
    .ring_tx_strobe (ring_tx_strobe),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (17'h00000),
    .scan_out       (scan_out)
  );

  heron_model #(
    .LANES (LANES)
  ) model (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .phy_data             (phy_data),
    .phy_valid            (phy_valid),
    .phy_lock             (phy_lock),
    .xp_hold              (xp_hold),
    .cfg_lane_enable      (cfg_lane_enable),
    .cfg_group_mode       (cfg_group_mode),
    .cfg_lane_position    (cfg_lane_position),
    .cfg_threshold        (cfg_threshold),
    .cfg_subst_limit      (cfg_subst_limit),
    .cfg_lost_lane_enable (cfg_lost_lane_enable),
    .cfg_clear_counters   (cfg_clear_counters),
    .cfg_clear_error      (cfg_clear_error),
    .xp_data              (model_xp_data),
    .xp_valid             (model_xp_valid),
    .xp_sol               (model_xp_sol),
    .xp_tag               (model_xp_tag),
    .counters             (model_counters),
    .error_sticky         (model_error),
    .pid_status           (model_pid_status),
    .lock_status          (model_lock_status),
    .lane_in_line         (lane_in_line),
    .lane_released        (lane_released)
  );

  // Sources, ring master and output checker
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_source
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

  tb_xp_checker east (
    .clk      (clk_core),
    .cycle    (cycle),
    .judge    (judge),
    .xp_data  (xp_data),
    .xp_valid (xp_valid),
    .xp_sol   (xp_sol),
    .xp_tag   (xp_tag),
    .xp_hold  (xp_hold)
  );

  // Design against model, every output bit in every cycle
  always @(negedge clk_core) begin
    if (judge) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (xp_valid[lane] !== model_xp_valid[lane] || xp_sol[lane] !== model_xp_sol[lane]
            || xp_tag[5*lane +: 5] !== model_xp_tag[5*lane +: 5] || xp_data[40*lane +: 40] !== model_xp_data[40*lane +: 40])
          fail($sformatf("cycle %0d lane %0d: expected valid %0d sol %0d tag %h data %h, seen valid %0d sol %0d tag %h data %h",
                         cycle, lane, model_xp_valid[lane], model_xp_sol[lane], model_xp_tag[5*lane +: 5],
                         model_xp_data[40*lane +: 40], xp_valid[lane], xp_sol[lane], xp_tag[5*lane +: 5],
                         xp_data[40*lane +: 40]));
        if (xp_valid[lane] === 1'b1 && xp_sol[lane] === 1'b1) starts[lane][xp_tag[5*lane + 2 +: 2]]++;
      end
    end
  end

  always @(negedge clk_core) begin
    cfg_clear_counters = clear_counters_request;
    clear_counters_request = 1'b0;
  end

  function automatic void config_reset_values();
    cfg_lane_enable = '1;
    cfg_group_mode = '0;
    cfg_lane_position = '0;
    cfg_threshold = 8'hC0;
    cfg_subst_limit = 4'd8;
    cfg_lost_lane_enable = '0;
    east.set_config(cfg_group_mode, cfg_lane_position);
  endfunction

  function automatic logic [2*LANES-1:0] position_after(logic [7:0] address, logic [15:0] data);
    logic [2*LANES-1:0] position;
    position = cfg_lane_position;
    if (address == REG_LANE_POSITION) position[15:0] = data;
    if (address == REG_LANE_POSITION_HI) position[2*LANES-1:16] = data[2*LANES-17:0];
    return position;
  endfunction

  function automatic logic [15:0] register_value(logic [7:0] address);
    case (address)
      REG_ID:               return {8'(LANES), 8'h01};
      REG_LANE_ENABLE:      return 16'(cfg_lane_enable);
      REG_GROUP_MODE:       return 16'(cfg_group_mode);
      REG_LANE_POSITION:    return cfg_lane_position[15:0];
      REG_LANE_POSITION_HI: return 16'(cfg_lane_position[2*LANES-1:16]);
      REG_THRESHOLD:        return 16'(cfg_threshold);
      REG_SUBST_LIMIT:      return 16'(cfg_subst_limit);
      REG_LOST_LANE_ENABLE: return 16'(cfg_lost_lane_enable);
      default:              return 16'h0000;
    endcase
  endfunction

  // A write whose answer came back has landed in the core
  function automatic void apply_write(logic [7:0] address, logic [15:0] data);
    case (address)
      REG_CONTROL:          if (data[1]) clear_counters_request = 1'b1;
      REG_LANE_ENABLE:      cfg_lane_enable = data[LANES-1:0];
      REG_GROUP_MODE:       cfg_group_mode = data[2*QUADS-1:0] & GROUP_MODE_BITS;
      REG_LANE_POSITION,
      REG_LANE_POSITION_HI: cfg_lane_position = position_after(address, data);
      REG_THRESHOLD:        cfg_threshold = data[7:0];
      REG_SUBST_LIMIT:      cfg_subst_limit = data[3:0];
      REG_LOST_LANE_ENABLE: cfg_lost_lane_enable = data[LOST_BITS-1:0];
      default:              ;
    endcase
    east.set_config(cfg_group_mode, cfg_lane_position);
  endfunction

  // A grouping can take effect before the write's answer comes back, so the checker takes it
  // when the write leaves
  function automatic void expect_grouping(logic [7:0] address, logic [15:0] data);
    if (address == REG_GROUP_MODE) east.set_config(data[2*QUADS-1:0] & GROUP_MODE_BITS, cfg_lane_position);
    if (address == REG_LANE_POSITION || address == REG_LANE_POSITION_HI)
      east.set_config(cfg_group_mode, position_after(address, data));
  endfunction

  task automatic register_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] value);
    logic [39:0] frame;
    logic [39:0] answer;
    int delay;
    bit got;
    frame = {8'h00, write, 7'h00, address, data};
    if (write) expect_grouping(address, data);
    ring.send_frame(frame);
    ring.wait_answer(60, answer, delay, got);
    value = answer[15:0];
    if (!got) begin
      fail($sformatf("ring frame %h: no answer", frame));
      return;
    end
    if (answer[39:32] != 8'hFF || answer[31:26] != frame[31:26] || answer[25] || !answer[24]
        || answer[23:16] != address || (write && answer[15:0] != data))
      fail($sformatf("ring frame %h: answer %h", frame, answer));
    if (write) apply_write(address, data);
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [15:0] value;
    register_access(1'b1, address, data, value);
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] value);
    register_access(1'b0, address, 16'h0000, value);
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected);
    logic [15:0] value;
    read_register(address, value);
    if (value != expected) fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic expect_configuration();
    foreach (CONFIG_REGISTERS[index])
      expect_register(CONFIG_REGISTERS[index], register_value(CONFIG_REGISTERS[index]));
  endtask

  // Counters and status through the ring against the model, once traffic is quiet
  task automatic compare_status();
    logic [15:0] value;
    logic [15:0] expected;
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < LANES; lane++)
      for (int counter = 0; counter < 8; counter++) begin
        read_register(REG_COUNTERS + 8'(8 * lane + counter), value);
        expected = model_counters[16*(8*lane + counter) +: 16];
        counter_read[lane][counter] = value;
        if (value != expected)
          fail($sformatf("lane %0d counter %0d reads %0d, model %0d", lane, counter, value, expected));
      end
    expect_register(REG_COUNTERS + 8'(8 * LANES), 16'h0000);
    expect_register(REG_ERROR, 16'(model_error));
    expect_register(REG_PID_STATUS, 16'(model_pid_status));
    expect_register(REG_LOCK_STATUS, 16'(model_lock_status));
  endtask

  task automatic wait_line(int lane, int seq);
    while (seq_at_pins(lane) < seq) @(posedge clk_core);
  endtask

  // Grouping, with each lane's payload ID link number set to its position in its group
  task automatic configure(logic [15:0] mode);
    logic [1:0] kind;
    write_register(REG_GROUP_MODE, mode);
    for (int lane = 0; lane < LANES; lane++) begin
      kind = cfg_group_mode[2*(lane/4) +: 2];
      source_pid_link[lane] = kind == 2'd0 ? 2'd0
                              : kind == 2'd1 ? {1'b0, cfg_lane_position[2*lane]} : cfg_lane_position[2*lane +: 2];
    end
  endtask

  task automatic start_traffic();
    int skew[LANES] = '{0, 9, 4, 17, 2, 13, 25, 6, 11, 21};
    int offset[LANES] = '{3, 17, 29, 0, 11, 38, 22, 7, 31, 14};
    for (int lane = 0; lane < LANES; lane++) begin
      source_offset_bits[lane] = offset[lane];
      source_start_cycle[lane] += cycle + 20 + skew[lane];
      source_running[lane] = 1'b1;
    end
  endtask

  // Sources end after the next line's EAV; then the outputs must fall quiet
  task automatic stop_traffic();
    bit busy;
    int quiet;
    int last;
    last = 0;
    for (int lane = 0; lane < LANES; lane++) if (source_next_seq[lane] > last) last = source_next_seq[lane];
    for (int lane = 0; lane < LANES; lane++) source_stop_seq[lane] = last + 1;
    do begin
      @(posedge clk_core);
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (!source_stopped[lane] || source_queued[lane] != 0) busy = 1'b1;
    end while (busy);
    quiet = 0;
    for (int count = 0; count < 4000 && quiet < 200; count++) begin
      @(posedge clk_core);
      quiet = (xp_valid == '0 && model_xp_valid == '0) ? quiet + 1 : 0;
    end
    if (quiet < 200) fail("outputs did not fall quiet after traffic stopped");
  endtask

  task automatic expect_counter_at_least(int lane, int counter, int minimum);
    if (counter_read[lane][counter] < minimum)
      fail($sformatf("lane %0d counter %0d is %0d, expected at least %0d", lane, counter,
                     counter_read[lane][counter], minimum));
  endtask

  task automatic expect_starts(int lane, int kind, int minimum);
    if (starts[lane][kind] < minimum)
      fail($sformatf("output lane %0d: %0d line starts of kind %0d, expected at least %0d", lane,
                     starts[lane][kind], kind, minimum));
  endtask

  // Register map at ten lanes: widths, the pair's one-bit field and the counters of lanes 8 and 9
  task automatic run_registers();
    expect_register(REG_ID, 16'h0A01);
    expect_configuration();
    expect_register(REG_ERROR, 16'h0000);
    expect_register(REG_LOCK_STATUS, 16'h0000);
    expect_register(REG_PID_STATUS, 16'h0000);

    write_register(REG_LANE_ENABLE, 16'hFF5A);
    expect_register(REG_LANE_ENABLE, 16'h035A);
    write_register(REG_LANE_ENABLE, 16'hFCA5);
    expect_register(REG_LANE_ENABLE, 16'h00A5);
    write_register(REG_LANE_ENABLE, 16'hFFFF);
    expect_register(REG_LANE_ENABLE, 16'h03FF);
    write_register(REG_GROUP_MODE, 16'hFFFF);
    expect_register(REG_GROUP_MODE, 16'h001F);
    write_register(REG_GROUP_MODE, MODE_FIRST);
    expect_register(REG_GROUP_MODE, 16'h000E);
    write_register(REG_GROUP_MODE, MODE_SECOND);
    expect_register(REG_GROUP_MODE, 16'h001B);
    write_register(REG_GROUP_MODE, 16'h0020);
    expect_register(REG_GROUP_MODE, 16'h0000);
    write_register(REG_LANE_POSITION, 16'h5AC3);
    expect_register(REG_LANE_POSITION, 16'h5AC3);
    write_register(REG_LANE_POSITION_HI, 16'hFFF6);
    expect_register(REG_LANE_POSITION_HI, 16'h0006);
    write_register(REG_LANE_POSITION_HI, 16'h0009);
    expect_register(REG_LANE_POSITION_HI, 16'h0009);
    expect_register(REG_LANE_POSITION, 16'h5AC3);
    write_register(REG_LOST_LANE_ENABLE, 16'hFFEA);
    expect_register(REG_LOST_LANE_ENABLE, 16'h006A);
    write_register(REG_LOST_LANE_ENABLE, 16'h0095);
    expect_register(REG_LOST_LANE_ENABLE, 16'h0015);
    write_register(REG_LOST_LANE_ENABLE, 16'h0000);
    write_register(REG_ERROR, 16'hFFFF);
    expect_register(REG_ERROR, 16'h0000);
    for (int address = 8'h50; address <= 8'h61; address++) expect_register(8'(address), 16'h0000);
    expect_configuration();
  endtask

  // Traffic on all ten lanes under both groupings. Lane 9 sends one wrong link number and lanes
  // 8 and 9 one bad CRC each, so that their status bits and counters are read back.
  task automatic run_traffic();
    write_register(REG_THRESHOLD, 16'h0070);
    write_register(REG_LANE_POSITION, POSITION_LOW);
    write_register(REG_LANE_POSITION_HI, POSITION_HIGH);
    configure(MODE_FIRST);
    expect_configuration();
    source_wrong_link[9] = 1'b1;
    start_traffic();

    wait_line(9, 4);
    expect_register(REG_PID_STATUS, 16'(model_pid_status));
    if (model_pid_status != 10'h200) fail($sformatf("PID_STATUS %b, expected lane 9 only", model_pid_status));
    source_bad_crc[8] = 1'b1;
    source_bad_crc[9] = 1'b1;
    wait_line(0, 14);
    expect_register(REG_LOCK_STATUS, 16'(model_lock_status));
    if (model_lock_status != 10'h3FF) fail($sformatf("LOCK_STATUS %b, expected every lane", model_lock_status));

    configure(MODE_SECOND);
    expect_register(REG_GROUP_MODE, 16'h001B);
    wait_line(0, 30);
    stop_traffic();
    compare_status();

    expect_counter_at_least(8, CRC_ERROR, 1);
    expect_counter_at_least(9, CRC_ERROR, 1);
    expect_counter_at_least(9, PID_MISMATCH, 1);
    expect_starts(0, 2, 8);
    expect_starts(0, 3, 8);
    expect_starts(4, 3, 8);
    expect_starts(4, 2, 8);
    expect_starts(8, 0, 8);
    expect_starts(9, 0, 8);
    expect_starts(8, 1, 8);
    for (int lane = 8; lane < LANES; lane++)
      if (starts[lane][2] != 0 || starts[lane][3] != 0)
        fail($sformatf("output lane %0d left lines as a quad", lane));

    // Snapshot and clear reach every counter
    write_register(REG_CONTROL, 16'h0003);
    repeat (4) @(posedge clk_core);
    compare_status();
    for (int lane = 0; lane < LANES; lane++)
      for (int counter = 0; counter < 8; counter++)
        if (counter_read[lane][counter] != 0) fail($sformatf("lane %0d counter %0d not cleared", lane, counter));
  endtask

  // Watchdog
  initial begin
    #(2ms);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    source_defaults();
    clear_history();
    config_reset_values();
    run_name = "lanes10";
    for (int lane = 0; lane < LANES; lane++)
      for (int kind = 0; kind < 4; kind++) starts[lane][kind] = 0;
    #(100.0);
    rst_ring_n = 1'b1;
    #(47.0);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    if (LANES != 10) fail($sformatf("bench built for %0d lanes", LANES));
    run_registers();
    run_traffic();

    east.cut_all();
    if (ring.received.size() != 0) fail($sformatf("%0d ring frames came back unasked", ring.received.size()));
    $display("lines %0d (single %0d, dual %0d, 2SI %0d, square division %0d), beats %0d, largest latency %0d",
             east.lines_checked, east.kind_lines[0], east.kind_lines[1], east.kind_lines[2], east.kind_lines[3],
             east.beats_checked, east.latency_max);
    $display("line starts at lanes 8 and 9: %0d and %0d as singles, %0d as a dual", starts[8][0], starts[9][0],
             starts[8][1]);
    if (east.lines_checked < 10) fail($sformatf("only %0d lines checked", east.lines_checked));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule

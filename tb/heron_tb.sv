// Heron-SDIRX top-level testbench: design and reference model side by side, one run per +test
module heron_tb;
  import tb_heron_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUADS = (LANES + 3) / 4;
  localparam int LOST_BITS = LANES / 2 + LANES / 4;

  // The last pair's GROUP_MODE field stores its low bit only
  localparam logic [2*QUADS-1:0] GROUP_MODE_BITS = LANES % 4 == 2 ? {2'b01, {(2*QUADS-2){1'b1}}} : '1;
  localparam logic [15:0] LANE_BITS = 16'((1 << LANES) - 1);
  localparam logic [15:0] POSITION_BITS = 16'((1 << 2 * LANES) - 1);

  // Registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_RING_STATUS = 8'h01;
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

  // Counters of a lane
  localparam int LN_MISMATCH = 0;
  localparam int CRC_ERROR = 1;
  localparam int LATE_LINE = 2;
  localparam int SUBST_LINE = 3;
  localparam int SHORT_LINE = 4;
  localparam int LONG_LINE = 5;
  localparam int DROPPED_LINE = 6;
  localparam int PID_MISMATCH = 7;

  localparam logic [15:0] ID_VALUE = {8'(LANES), 8'h01};
  localparam int LAGGING_LANES[3] = '{1, 2, 4};
  localparam int LATE_LANES[3] = '{0, 3, 5};
  localparam int SHORT_LANES[4] = '{0, 2, 4, 5};
  localparam int LONG_LANES[5] = '{0, 2, 3, 4, 5};
  localparam int LOCK_LANES[3] = '{0, 3, 5};
  localparam int LONG_LOCK_LANES[3] = '{1, 2, 4};

  real period_ns = 7.272;
  real ring_period_ns = 40.0;
  string test_name = "workload";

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
  logic [LANES-1:0] clear_error_request = '0;

  logic [15:0] counter_read[LANES][8];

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

  // Outputs are judged once the core reset has acted
  always @(negedge clk_core) if (!rst_core_n) judge <= 1'b1;

  // Design and reference model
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

  heron_model model (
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

  // phy_burst_rule: on a locked lane no three valid beats come in consecutive cycles, and valid
  // beats are at most 3 cycles apart. A source that has sent its last line keeps its lock without
  // beats, so the gap rule ends with its data.
  int west_last_valid[LANES];
  int west_run[LANES];

  always @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!phy_lock[lane] || (source_stopped[lane] && source_queued[lane] == 0)) begin
        west_last_valid[lane] = -1;
        west_run[lane] = 0;
      end else if (phy_valid[lane]) begin
        west_run[lane]++;
        assert (west_run[lane] < 3)
          else fail($sformatf("cycle %0d west lane %0d: PHY rule broken, three valid beats in consecutive cycles",
                              cycle, lane));
        west_last_valid[lane] = cycle;
      end else begin
        west_run[lane] = 0;
        assert (west_last_valid[lane] < 0 || cycle - west_last_valid[lane] < 3)
          else fail($sformatf("cycle %0d west lane %0d: PHY rule broken, no valid beat since cycle %0d", cycle, lane,
                              west_last_valid[lane]));
        if (west_last_valid[lane] >= 0 && cycle - west_last_valid[lane] >= 3) west_last_valid[lane] = -1;
      end
    end
  end

  // LATE_LINE counts that the model makes in a cycle in which the lane's packer ignores beats.
  // Such a cycle writes no word, so the count can only come from an ignored EAV TRS1 beat.
  int ignored_late[LANES] = '{default: 0};
  bit model_ignoring[LANES] = '{default: 1'b0};
  logic [15:0] model_late_seen[LANES] = '{default: 16'h0000};

  always @(negedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (model_ignoring[lane] && model_counters[16*(8*lane + LATE_LINE) +: 16] > model_late_seen[lane])
        ignored_late[lane]++;
      model_ignoring[lane] = model.lane_r[lane].ignore;
      model_late_seen[lane] = model_counters[16*(8*lane + LATE_LINE) +: 16];
    end
  end

  // With +phy_rule_breach one lane sends three beats in consecutive cycles, and the rule above
  // must fail the run
  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      west_last_valid[lane] = -1;
      west_run[lane] = 0;
    end
    if ($test$plusargs("phy_rule_breach")) begin
      wait_line(2, 6);
      source_burst[2] = 2;
    end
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
      end
    end
  end

  // Clear pulses last one core cycle
  always @(negedge clk_core) begin
    cfg_clear_counters = clear_counters_request;
    cfg_clear_error = clear_error_request;
    clear_counters_request = 1'b0;
    clear_error_request = '0;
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

  function automatic logic [15:0] register_value(logic [7:0] address);
    case (address)
      REG_ID:               return ID_VALUE;
      REG_LANE_ENABLE:      return 16'(cfg_lane_enable);
      REG_GROUP_MODE:       return 16'(cfg_group_mode);
      REG_LANE_POSITION:    return 16'(cfg_lane_position);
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
      REG_ERROR:            clear_error_request = data[LANES-1:0];
      REG_LANE_ENABLE:      cfg_lane_enable = data[LANES-1:0];
      REG_GROUP_MODE:       cfg_group_mode = data[2*QUADS-1:0] & GROUP_MODE_BITS;
      REG_LANE_POSITION:    cfg_lane_position = data[2*LANES-1:0];
      REG_THRESHOLD:        cfg_threshold = data[7:0];
      REG_SUBST_LIMIT:      cfg_subst_limit = data[3:0];
      REG_LOST_LANE_ENABLE: cfg_lost_lane_enable = data[LOST_BITS-1:0];
      default:              ;
    endcase
    east.set_config(cfg_group_mode, cfg_lane_position);
  endfunction

  // A grouping can take effect before the write's answer comes back round the ring, so the
  // checker takes it when the write leaves
  function automatic void expect_grouping(logic [7:0] address, logic [15:0] data);
    if (address == REG_GROUP_MODE) east.set_config(data[2*QUADS-1:0] & GROUP_MODE_BITS, cfg_lane_position);
    if (address == REG_LANE_POSITION) east.set_config(cfg_group_mode, data[2*LANES-1:0]);
  endfunction

  // One frame out and its answer back
  task automatic ring_access(logic [7:0] hop, logic [7:0] command, logic [7:0] address, logic [15:0] data,
                             output logic [39:0] answer, output bit got);
    int delay;
    ring.send_frame({hop, command, address, data});
    ring.wait_answer(60, answer, delay, got);
    if (!got) fail($sformatf("ring frame %h: no answer", {hop, command, address, data}));
    else if (delay > 14) fail($sformatf("ring frame %h: answer %0d ring cycles after the last byte",
                                        {hop, command, address, data}, delay));
  endtask

  // Register access through the ring; refused tells that the core refused it
  task automatic register_access(bit write, logic [7:0] address, logic [15:0] data, bit refusal_expected,
                                 output logic [15:0] value, input logic [7:0] extra_bits = 8'h00);
    logic [39:0] answer;
    logic [7:0] command;
    bit got;
    bit refused;
    command = {write, 7'h00} | extra_bits;
    if (write && !refusal_expected) expect_grouping(address, data);
    ring_access(8'h00, command, address, data, answer, got);
    value = answer[15:0];
    if (!got) return;
    refused = answer[25];
    if (answer[39:32] != 8'hFF || answer[31:26] != command[7:2] || answer[23:16] != address)
      fail($sformatf("ring access %h: answer %h", {8'h00, command, address, data}, answer));
    if (refused != refusal_expected)
      fail($sformatf("ring access %h: refused %0d, expected %0d (answer %h)", {8'h00, command, address, data},
                     refused, refusal_expected, answer));
    if (refused) begin
      if (answer[15:0] != 16'h0000) fail($sformatf("refused answer %h carries data", answer));
      return;
    end
    if (!answer[24]) fail($sformatf("ring access %h: answer %h without the done bit", {8'h00, command, address, data}, answer));
    if (write) begin
      if (answer[15:0] != data) fail($sformatf("ring write %h: answer %h", {8'h00, command, address, data}, answer));
      apply_write(address, data);
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [15:0] value;
    register_access(1'b1, address, data, 1'b0, value);
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] value);
    register_access(1'b0, address, 16'h0000, 1'b0, value);
  endtask

  // A ring write is carried out in the fifth core cycle after the one in which the node takes the
  // frame's last byte, so it lands on the sixth core edge after that byte. This task hands the write
  // to the model from that edge on, where write_register hands it over when the answer returns, so
  // that decisions in the first cycles after a write compare as well. The write lands before the
  // answer can return, so the task waits for both.
  task automatic write_register_now(logic [7:0] address, logic [15:0] data);
    logic [39:0] answer;
    bit got;
    int sent;
    sent = ring.last_sent_cycle;
    expect_grouping(address, data);
    fork
      begin
        int taken;
        do @(posedge clk_ring); while (ring.last_sent_cycle == sent);
        #1ps;
        taken = cycle;

        // A clear pulse is requested a cycle ahead, for the cycle of the write itself
        if (address == REG_ERROR || address == REG_CONTROL) begin
          while (cycle < taken + 4) @(negedge clk_core);
          @(posedge clk_core);
          #1ps;
        end else begin
          while (cycle < taken + 6) @(negedge clk_core);
        end
        apply_write(address, data);
      end
      ring_access(8'h00, 8'h80, address, data, answer, got);
    join
    if (got && answer != {8'hFF, 8'h81, address, data})
      fail($sformatf("ring write %h: answer %h", {8'h00, 8'h80, address, data}, answer));
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected);
    logic [15:0] value;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // Every configuration register reads what the design should hold
  task automatic expect_configuration();
    expect_register(REG_LANE_ENABLE, register_value(REG_LANE_ENABLE));
    expect_register(REG_GROUP_MODE, register_value(REG_GROUP_MODE));
    expect_register(REG_LANE_POSITION, register_value(REG_LANE_POSITION));
    expect_register(REG_LANE_POSITION_HI, 16'h0000);
    expect_register(REG_THRESHOLD, register_value(REG_THRESHOLD));
    expect_register(REG_SUBST_LIMIT, register_value(REG_SUBST_LIMIT));
    expect_register(REG_LOST_LANE_ENABLE, register_value(REG_LOST_LANE_ENABLE));
  endtask

  // Counters and status through the ring against the model, once traffic is quiet
  task automatic compare_status(bit snapshot = 1'b1);
    logic [15:0] value;
    logic [15:0] expected;
    if (snapshot) write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < LANES; lane++)
      for (int counter = 0; counter < 8; counter++) begin
        read_register(REG_COUNTERS + 8'(8 * lane + counter), value);
        expected = model_counters[16*(8*lane + counter) +: 16];
        counter_read[lane][counter] = value;
        if (east.verbose && value != 0) $display("lane %0d counter %0d = %0d", lane, counter, value);
        if (value != expected)
          fail($sformatf("lane %0d counter %0d reads %0d, model %0d", lane, counter, value, expected));
      end
    expect_register(REG_ERROR, 16'(model_error));
    expect_register(REG_PID_STATUS, 16'(model_pid_status));
    expect_register(REG_LOCK_STATUS, 16'(model_lock_status));
  endtask

  task automatic expect_counter_at_least(int lane, int counter, int minimum);
    if (counter_read[lane][counter] < minimum)
      fail($sformatf("lane %0d counter %0d is %0d, expected at least %0d", lane, counter,
                     counter_read[lane][counter], minimum));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_line(int lane, int seq);
    while (seq_at_pins(lane) < seq) @(posedge clk_core);
  endtask

  // The runs' positions name lanes 0 to 5. At 8 lanes lanes 6 and 7 take those of lanes 4 and 5
  // with bit 1 set, which keeps them apart as quad 1's second dual and gives quad 1 four positions.
  function automatic logic [15:0] upper_pair(logic [15:0] position);
    if (LANES == 8) position[15:12] = position[11:8] ^ 4'b1010;
    return position;
  endfunction

  function automatic logic [1:0] link_number(logic [1:0] kind, logic [1:0] position);
    return kind == 2'd0 ? 2'd0 : kind == 2'd1 ? {1'b0, position[0]} : position;
  endfunction

  // Group modes and positions, with each lane's payload ID link number set to its position
  task automatic configure(logic [2*QUADS-1:0] mode, logic [15:0] position);
    position = upper_pair(position);
    write_register(REG_GROUP_MODE, 16'(mode));
    write_register(REG_LANE_POSITION, position);
    for (int lane = 0; lane < LANES; lane++)
      source_pid_link[lane] = link_number(mode[2*(lane/4) +: 2], position[2*lane +: 2]);
  endtask

  // Every lane takes a new line length from one common line on, so that a group's lines stay equal
  task automatic set_line_length(int beats, output int first_seq, input bit damage_sav = 1'b0);
    int pending;
    bit changed[LANES];
    first_seq = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (source_next_seq[lane] + 1 > first_seq) first_seq = source_next_seq[lane] + 1;
      changed[lane] = 1'b0;
    end
    pending = LANES;
    while (pending > 0) begin
      @(posedge clk_core);
      for (int lane = 0; lane < LANES; lane++)
        if (!changed[lane] && source_next_seq[lane] == first_seq) begin
          source_line_beats[lane] = beats;
          source_damaged_sav[lane] = damage_sav;
          changed[lane] = 1'b1;
          pending--;
        end
    end
    for (int lane = 0; lane < LANES; lane++) wait_line(lane, first_seq);
  endtask

  // Sources start together, each after its own delay
  task automatic start_traffic(int lanes = LANES, logic [LANES-1:0] selected = '1);
    int skew[8] = '{0, 9, 4, 17, 2, 13, 3, 14};
    int offset[8] = '{3, 17, 29, 0, 11, 38, 22, 7};
    for (int lane = 0; lane < lanes; lane++) begin
      if (!selected[lane]) continue;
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
    for (int lane = 0; lane < LANES; lane++) if (source_running[lane]) source_stop_seq[lane] = last + 1;
    do begin
      @(posedge clk_core);
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (source_running[lane] && (!source_stopped[lane] || source_queued[lane] != 0)) busy = 1'b1;
    end while (busy);
    quiet = 0;
    for (int count = 0; count < 4000 && quiet < 200; count++) begin
      @(posedge clk_core);
      quiet = (xp_valid == '0 && model_xp_valid == '0) ? quiet + 1 : 0;
    end
    if (quiet < 200) fail("outputs did not fall quiet after traffic stopped");
  endtask

  task automatic core_reset(int low_cycles);
    do @(negedge clk_core); while (xp_valid == '0);
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    #(period_ns / 8.0);
    if (xp_valid != '0 || xp_sol != '0 || xp_tag != '0 || xp_data != '0)
      fail($sformatf("east outputs not cleared by the core reset (valid %b)", xp_valid));
    config_reset_values();
    east.cut_all();
    wait_cycles(low_cycles);
    @(negedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
  endtask

  // Lines in flight around a disturbance of some lanes
  task automatic loosen_lanes(int first_lane, int last_lane, int lines_before, int lines_after);
    for (int lane = first_lane; lane <= last_lane; lane++)
      loosen(lane, seq_at_pins(lane) - lines_before, seq_at_pins(lane) + lines_after);
  endtask

  task automatic settle_lanes(int first_lane, int last_lane, int lines_after);
    for (int lane = first_lane; lane <= last_lane; lane++)
      if (seq_at_pins(lane) + lines_after > settled_seq[lane]) settled_seq[lane] = seq_at_pins(lane) + lines_after;
  endtask

  // Runs

  task automatic run_workload();
    real fill;
    real lowest;
    int window;
    for (int lane = 0; lane < LANES; lane++) source_line_beats[lane] = 102;
    write_register(REG_THRESHOLD, 16'h0070);
    configure(4'b01_10, 16'h0472);
    start_traffic();
    wait_line(4, 6);
    east.measure_from = cycle;
    wait_cycles(16000);
    east.measure_to = cycle;
    window = east.measure_to - east.measure_from;
    stop_traffic();
    compare_status();
    lowest = 100.0;
    for (int lane = 0; lane < LANES; lane++) begin
      fill = 100.0 * east.valid_count[lane] / window;
      if (fill < lowest) lowest = fill;
    end
    if (east.lines_substituted != 0) fail($sformatf("%0d substituted lines", east.lines_substituted));
    if (east.latency_words == 0) fail("no word was timed");
    $display("FIGURE lane_fill_pct %.1f", lowest);
    $display("FIGURE latency_cycles %0d", east.latency_max_window);
    $display("FIGURE cycles %0d", window);
  endtask

  // Lanes 0 and 3 of the quad start 140 cycles late, past the threshold of 64 words. Lane 5, the
  // pair's reference, starts 94 cycles after lane 4, about the threshold, so that about half of its
  // EAVs have their TRS1 beat in the cycle of the forced release that substitutes the lane.
  task automatic run_quads();
    write_register(REG_THRESHOLD, 16'h0040);
    configure(4'b01_10, 16'h01B1);
    source_start_cycle[0] = 140;
    source_start_cycle[3] = 140;
    source_start_cycle[5] = 83;
    start_traffic();
    wait_line(0, 20);

    // At 8 lanes the write changes quad 1 too, whose second dual ends its lines about 80 cycles
    // ahead of the others. It leaves at a release of quad 0, so that it lands and its answer
    // returns before that dual's next line end, and the design and the model apply it at the
    // same line start.
    if (LANES == 8) do @(posedge clk_core); while (!lane_released[0]);
    write_register(REG_GROUP_MODE, LANES == 8 ? 16'h000B : 16'h0007);
    for (int lane = 4; lane < LANES; lane++)
      source_pid_link[lane] = link_number(cfg_group_mode[3:2], cfg_lane_position[2*lane +: 2]);
    wait_line(0, 40);
    stop_traffic();
    compare_status();
    if (east.kind_lines[2] < 15 || east.kind_lines[3] < 15)
      fail($sformatf("quad lines: %0d 2SI, %0d square division", east.kind_lines[2], east.kind_lines[3]));
    foreach (LATE_LANES[index]) begin
      expect_counter_at_least(LATE_LANES[index], SUBST_LINE, 2);
      expect_counter_at_least(LATE_LANES[index], LATE_LINE, 1);
    end
  endtask

  // Lines of 125 words, so lags of 87 to 102 words on lanes 1 and 2 pass the threshold of 64 and
  // stay within a line. Lane 4 lags lane 5 by 93 cycles, about the threshold, so that some of its
  // EAVs have their TRS1 beat just before the forced release that substitutes the lane and their
  // resolve word after it (forced_release_before_resolve_word). Those lines must count as late.
  task automatic run_lagging();
    write_register(REG_THRESHOLD, 16'h0040);
    write_register(REG_SUBST_LIMIT, 16'h0003);
    configure(4'b01_01, 16'h0144);
    source_start_cycle[1] = 140;
    source_start_cycle[2] = 140;
    source_start_cycle[4] = 104;
    for (int lane = 0; lane < LANES; lane++) source_loose[lane] = 1'b1;
    start_traffic();
    wait_line(0, 16);
    stop_traffic();
    compare_status();
    foreach (LAGGING_LANES[index]) begin
      expect_counter_at_least(LAGGING_LANES[index], SUBST_LINE, 3);
      expect_counter_at_least(LAGGING_LANES[index], LATE_LINE, 1);
      if (!model_error[LAGGING_LANES[index]]) fail($sformatf("ERROR of lagging lane %0d is clear", LAGGING_LANES[index]));
    end
    write_register(REG_ERROR, 16'h0002);
    wait_cycles(4);
    expect_register(REG_ERROR, 16'(model_error));
    if (model_error[1]) fail("ERROR of the lagging lane did not clear");
    if (!model_error[2] || !model_error[4]) fail("ERROR of another lane cleared");
  endtask

  // late_lock: lanes 0 and 1 form a dual on one source, with lines of 113 beats, frames of 15 lines
  // and 60% valid beats, lane 1 up to 20 cycles behind. Lane 0 is locked from the start and lane 1
  // two frames and one line later, so at lane 1's first frame wrap its flywheel has no frame length
  // yet while lane 0's has. From lane 1's first line with a marker on, both lanes must be read in
  // every line over three frame wraps. The run does this with bit 0 of LOST_LANE_ENABLE clear, and
  // again with it set after a core reset, which clears both frame lengths.
  localparam int LATE_LOCK_BEATS = 113;
  localparam int LATE_LOCK_FRAME = 15;
  localparam int LATE_LOCK_LAG = 20;
  localparam int LATE_LOCK_LINES = 50;

  // Snapshot of lanes 0 and 1, counter k of lane i at 8i + k
  task automatic late_lock_counters(output logic [15:0] values[16]);
    write_register(REG_CONTROL, 16'h0001);
    for (int index = 0; index < 16; index++) read_register(REG_COUNTERS + 8'(index), values[index]);
  endtask

  task automatic late_lock_setup(bit lost_enable);
    write_register(REG_THRESHOLD, 16'h0040);
    write_register(REG_LOST_LANE_ENABLE, 16'(lost_enable));
    configure(4'b01_01, 16'h0444);
    expect_register(REG_LOST_LANE_ENABLE, 16'(lost_enable));
  endtask

  // Lane 0 locks at the start of line start_seq, lane 1 at the start of lane 0's line 31 lines on
  task automatic late_lock_phase(string name, bit lost_enable, int start_seq);
    int lock_seq;
    int first_seq;
    int count_seq;
    int end_seq;
    int wraps;
    int lag;
    int shortest_lag;
    int longest_lag;
    int counts[8];
    logic [15:0] first_counts[16];
    logic [15:0] last_counts[16];
    wait_line(0, start_seq);
    @(negedge clk_core) source_lock[0] = 1'b1;
    wait_line(0, start_seq + 2 * LATE_LOCK_FRAME + 1);
    @(negedge clk_core) source_lock[1] = 1'b1;

    // The lock rises after lane 1's SAV, so that the CRC check of its next line fails and that of
    // the line after loads the flywheel. The third EAV is the first with a marker.
    lock_seq = seq_at_pins(1);
    if (beat_at_pins(1) < source_hanc_beats[1] + 8)
      fail($sformatf("%s: lane 1 locked at beat %0d of line %0d, before its SAV", name, beat_at_pins(1), lock_seq));
    first_seq = lock_seq + 3;
    count_seq = first_seq + 3;
    end_seq = lock_seq + LATE_LOCK_LINES;
    settle_lanes(0, 1, 5);

    // Counters from a few lines after lane 1 is first read
    for (int lane = 0; lane < 2; lane++) wait_line(lane, count_seq);
    while (beat_at_pins(1) < 20) @(posedge clk_core);
    late_lock_counters(first_counts);
    for (int lane = 0; lane < 2; lane++) wait_line(lane, end_seq);
    while (beat_at_pins(1) < 20) @(posedge clk_core);
    late_lock_counters(last_counts);

    // In revision B with the bit set the group has already sent lane 1's first line with a marker
    // when that line comes, so the lane is read from the next one
    if (lost_enable && !east.line_left[1][first_seq] && east.line_left[0][first_seq]) begin
      $display("%s: lane 1's first line with a marker, %0d, left black", name, first_seq);
      first_seq++;
    end
    $display("%s: lane 1 locked at the end of line %0d, lines %0d to %0d checked", name, lock_seq, first_seq,
             end_seq - 1);

    // Lane 1's lag and the frame wraps that the input needs
    wraps = 0;
    shortest_lag = LATE_LOCK_LAG;
    longest_lag = 0;
    for (int seq = start_seq; seq < end_seq; seq++) begin
      if (seq > first_seq && line_number_of(0, seq) == 1) wraps++;
      for (int word = 0; word < 2 * LATE_LOCK_BEATS; word++) begin
        lag = arrival_cycle(1, seq, word) - arrival_cycle(0, seq, word);
        if (lag < shortest_lag) shortest_lag = lag;
        if (lag > longest_lag) longest_lag = lag;
      end
    end
    $display("%s: %0d frame wraps, lane 1 %0d to %0d cycles behind lane 0", name, wraps, shortest_lag, longest_lag);
    if (wraps < 3) fail($sformatf("%s: %0d frame wraps after lane 1's first line", name, wraps));
    if (shortest_lag < 0 || longest_lag > LATE_LOCK_LAG)
      fail($sformatf("%s: lane 1 %0d to %0d cycles behind lane 0", name, shortest_lag, longest_lag));

    // Both lanes read in every line
    for (int seq = first_seq; seq < end_seq; seq++)
      for (int lane = 0; lane < 2; lane++)
        if (!east.line_left[lane][seq])
          fail($sformatf("%s: lane %0d line %0d (LN %0d) %s", name, lane, seq, line_number_of(lane, seq),
                         east.line_left[1 - lane][seq] ? $sformatf("left black beside lane %0d's", 1 - lane)
                                                        : "did not leave"));

    // No line lost between the snapshots. A lane may still count LN_MISMATCH at a frame wrap.
    for (int lane = 0; lane < 2; lane++) begin
      for (int counter = 0; counter < 8; counter++)
        counts[counter] = int'(last_counts[8 * lane + counter]) - int'(first_counts[8 * lane + counter]);
      $display("%s: lane %0d from line %0d to %0d: LN_MISMATCH %0d, LATE_LINE %0d, SUBST_LINE %0d, SHORT_LINE %0d, LONG_LINE %0d, DROPPED_LINE %0d",
               name, lane, count_seq, end_seq, counts[LN_MISMATCH], counts[LATE_LINE], counts[SUBST_LINE],
               counts[SHORT_LINE], counts[LONG_LINE], counts[DROPPED_LINE]);
      if (counts[SUBST_LINE] != 0 || counts[DROPPED_LINE] != 0 || counts[LATE_LINE] != 0)
        fail($sformatf("%s: lane %0d from line %0d to %0d counted SUBST_LINE %0d, DROPPED_LINE %0d and LATE_LINE %0d (LN_MISMATCH %0d), expected none",
                       name, lane, count_seq, end_seq, counts[SUBST_LINE], counts[DROPPED_LINE], counts[LATE_LINE],
                       counts[LN_MISMATCH]));
    end
  endtask

  // The run goes on with two parts on fresh sources, for the frame length that a lane takes from
  // its group. Lines are 16 beats long and start a few lines before a frame wrap, so that the lanes
  // locked from the start learn F within a few lines. The late lane locks after that, and its first
  // wrap comes a frame later with its own F still 0. In the first part lanes 0 and 1 form a dual
  // with frames of 767 lines (bits 0 to 7 and 9 of F set), and the last two lanes are singles: one
  // with frames of 767 lines that locks late, and one with frames of 40 lines that learns F first,
  // which a single must not take. In the second part the third lane of a 2SI quad locks late.
  localparam int FRAME_LINE_BEATS = 16;
  localparam int FRAME_HANC_BEATS = 2;
  localparam int LONG_FRAME = 767;
  localparam int NEIGHBOUR_FRAME = 40;
  localparam int QUAD_FRAME = 32;
  localparam int FRAME_QUAD_BASE = LANES == 8 ? 4 : 0;

  // Lines held back while the late lane was not locked leave one every 20 cycles, against one every
  // 27 at the input, so the backlog takes up to 20 lines to clear and misses the latency limit
  localparam int FRAME_SETTLE_LINES = 24;

  task automatic frame_source(int lane, int frame, int lines_before_wrap, bit locked);
    source_line_beats[lane] = FRAME_LINE_BEATS;
    source_hanc_beats[lane] = FRAME_HANC_BEATS;
    source_frame_lines[lane] = frame;
    source_first_ln[lane] = frame - lines_before_wrap + 1;
    source_lock[lane] = locked;
    if (lane % 2 == 0) source_gaps[lane] = '{2, 1, 2, 2, 1, 2};
    else source_gaps[lane] = '{1, 2, 2, 2, 1, 2};
  endtask

  // The lock rises past the SAV of a line at the pins, so that the next line's CRC check fails and
  // the line after loads the flywheel. The third line is the first with a marker.
  task automatic lock_after_sav(int lane, output int first_seq);
    do @(negedge clk_core);
    while (beat_at_pins(lane) < source_hanc_beats[lane] + 8 || beat_at_pins(lane) > source_line_beats[lane] - 3);
    source_lock[lane] = 1'b1;
    first_seq = seq_at_pins(lane) + 3;
  endtask

  // Snapshot of LN_MISMATCH, LATE_LINE, SUBST_LINE and DROPPED_LINE of the given lanes
  task automatic frame_counters(logic [LANES-1:0] lanes, output logic [15:0] values[LANES][4]);
    int kinds[4] = '{LN_MISMATCH, LATE_LINE, SUBST_LINE, DROPPED_LINE};
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 4; index++) begin
        values[lane][index] = '0;
        if (lanes[lane]) read_register(REG_COUNTERS + 8'(8 * lane + kinds[index]), values[lane][index]);
      end
    end
  endtask

  // Counts between two snapshots, against the LN_MISMATCH expected and no lost line
  task automatic expect_frame_counts(string name, int lane, logic [15:0] first[LANES][4], logic [15:0] last[LANES][4],
                                     int mismatches);
    int counts[4];
    for (int index = 0; index < 4; index++) counts[index] = int'(last[lane][index]) - int'(first[lane][index]);
    $display("%s: lane %0d: LN_MISMATCH %0d, LATE_LINE %0d, SUBST_LINE %0d, DROPPED_LINE %0d", name, lane,
             counts[0], counts[1], counts[2], counts[3]);
    if (counts[0] != mismatches || counts[1] != 0 || counts[2] != 0 || counts[3] != 0)
      fail($sformatf("%s: lane %0d counted LN_MISMATCH %0d, LATE_LINE %0d, SUBST_LINE %0d and DROPPED_LINE %0d, expected %0d and none",
                     name, lane, counts[0], counts[1], counts[2], counts[3], mismatches));
  endtask

  // Every lane of a group leaves every line of a stretch
  task automatic expect_lines_read(string name, logic [LANES-1:0] group, int first_seq, int end_seq);
    int beside;
    for (int seq = first_seq; seq < end_seq; seq++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!group[lane] || east.line_left[lane][seq]) continue;
        beside = -1;
        for (int other = 0; other < LANES; other++) if (group[other] && east.line_left[other][seq]) beside = other;
        fail($sformatf("%s: lane %0d line %0d (LN %0d) %s", name, lane, seq, line_number_of(lane, seq),
                       beside >= 0 ? $sformatf("left black beside lane %0d's", beside) : "did not leave"));
      end
    end
  endtask

  // First line after a lane's given line that carries LN 1
  function automatic int next_wrap(int lane, int seq);
    seq++;
    while (line_number_of(lane, seq) != 1) seq++;
    return seq;
  endfunction

  // Long frames on a dual and two singles
  task automatic late_lock_long_frame();
    int single;
    int neighbour;
    int dual_first;
    int single_first;
    int wrap_seq;
    int end_seq;
    logic [LANES-1:0] counted;
    logic [15:0] first_counts[LANES][4];
    logic [15:0] last_counts[LANES][4];
    single = LANES - 2;
    neighbour = LANES - 1;
    frame_source(0, LONG_FRAME, 8, 1'b1);
    frame_source(1, LONG_FRAME, 8, 1'b0);
    frame_source(single, LONG_FRAME, 8, 1'b0);
    frame_source(neighbour, NEIGHBOUR_FRAME, 4, 1'b1);
    source_start_cycle[1] = 10;
    write_register(REG_THRESHOLD, 16'h0040);
    configure(4'b00_01, 16'h0444);
    start_traffic(LANES, LANES'(3) | LANES'(3) << single);

    // Lane 0 learns F at LN 2 of line 9, the neighbour at line 5
    wait_line(0, 11);
    wait_line(neighbour, 6);
    lock_after_sav(1, dual_first);
    lock_after_sav(single, single_first);
    wrap_seq = next_wrap(1, dual_first);
    end_seq = wrap_seq + 4;
    settle_lanes(0, 1, FRAME_SETTLE_LINES);
    settle_lanes(single, single, FRAME_SETTLE_LINES);

    // Counters from a few lines after the late lanes are first read to past their first wrap
    counted = LANES'(3) | LANES'(1) << single;
    wait_line(0, dual_first + 3);
    wait_line(1, dual_first + 3);
    wait_line(single, single_first + 1);
    frame_counters(counted, first_counts);
    for (int lane = 0; lane < LANES; lane++) if (counted[lane]) wait_line(lane, end_seq + 1);
    frame_counters(counted, last_counts);
    $display("long frame: lane 1 read from line %0d, lane %0d from line %0d, first wrap at line %0d", dual_first,
             single, single_first, wrap_seq);

    // The dual gives lane 0's markers from lane 1's first line on. The late single keeps F at 0
    // until its own wrap, where LN 1 and 2 disagree with the markers 768 and 769.
    expect_lines_read("long frame", LANES'(3), dual_first, end_seq);
    expect_lines_read("long frame", LANES'(1) << single, single_first, end_seq);
    expect_frame_counts("long frame", 0, first_counts, last_counts, 0);
    expect_frame_counts("long frame", 1, first_counts, last_counts, 0);
    expect_frame_counts("long frame", single, first_counts, last_counts, 2);
    stop_traffic();
    compare_status();
  endtask

  // Late lane of a 2SI quad
  task automatic late_lock_quad();
    int late;
    int first_seq;
    int wrap_seq;
    int end_seq;
    logic [LANES-1:0] group;
    logic [15:0] first_counts[LANES][4];
    logic [15:0] last_counts[LANES][4];
    late = FRAME_QUAD_BASE + 2;
    group = LANES'(4'b1111) << FRAME_QUAD_BASE;
    for (int lane = FRAME_QUAD_BASE; lane < FRAME_QUAD_BASE + 4; lane++)
      frame_source(lane, QUAD_FRAME, 5, lane != late);
    write_register(REG_THRESHOLD, 16'h0040);
    configure(LANES == 8 ? 4'b10_01 : 4'b01_10, 16'h04E4);
    start_traffic(LANES, group);

    // The other lanes learn F at LN 2 of line 6
    for (int lane = FRAME_QUAD_BASE; lane < FRAME_QUAD_BASE + 4; lane++) if (lane != late) wait_line(lane, 8);
    lock_after_sav(late, first_seq);
    wrap_seq = next_wrap(late, first_seq);
    end_seq = wrap_seq + 4;
    settle_lanes(FRAME_QUAD_BASE, FRAME_QUAD_BASE + 3, FRAME_SETTLE_LINES);

    // Counters of the late lane only, so that the ring reads end soon after the frame
    for (int lane = FRAME_QUAD_BASE; lane < FRAME_QUAD_BASE + 4; lane++) wait_line(lane, first_seq + 3);
    frame_counters(LANES'(1) << late, first_counts);
    for (int lane = FRAME_QUAD_BASE; lane < FRAME_QUAD_BASE + 4; lane++) wait_line(lane, end_seq + 1);
    frame_counters(LANES'(1) << late, last_counts);
    $display("quad: lane %0d read from line %0d, first wrap at line %0d", late, first_seq, wrap_seq);
    expect_lines_read("quad", group, first_seq, end_seq);
    expect_frame_counts("quad", late, first_counts, last_counts, 0);
    stop_traffic();
    compare_status();
  endtask

  task automatic run_late_lock();
    int start_seq;
    for (int lane = 0; lane < 2; lane++) begin
      source_line_beats[lane] = LATE_LOCK_BEATS;
      source_frame_lines[lane] = LATE_LOCK_FRAME;
    end
    source_gaps[0] = '{2, 1, 2, 2, 1, 2};
    source_gaps[1] = '{1, 2, 2, 2, 1, 2};
    source_start_cycle[1] = 10;
    source_lock[1] = 1'b0;
    late_lock_setup(1'b0);
    start_traffic(2);
    late_lock_phase("bit 0 clear", 1'b0, 0);

    // Both locks fall in the core reset, and lane 0 locks again at a frame's first line
    fork
      core_reset(40);
      begin
        do @(negedge clk_core); while (rst_core_n);
        source_lock[0] = 1'b0;
        source_lock[1] = 1'b0;
      end
    join
    wait_cycles(10);
    late_lock_setup(1'b1);
    start_seq = seq_at_pins(0) + 2;
    while (line_number_of(0, start_seq) != 1) start_seq++;
    late_lock_phase("bit 0 set", 1'b1, start_seq);
    stop_traffic();
    compare_status();

    // Frame length parts
    east.cut_all();
    restart_bench();
    late_lock_long_frame();
    east.cut_all();
    restart_bench();
    late_lock_quad();
  endtask

  // relock_frame: lanes 0 and 1 form a dual on one source, lane 1 up to 20 cycles behind. Lane 0's
  // lock falls on the last line of the third frame, and from the source's next frame on both links
  // carry frames of another length, which lane 1 learns. Lane 0 locks again at the start of line 2
  // of a frame, F1 + 2 F2 + 2 lines after the fall. From lane 0's first line with a marker on, both
  // lanes must be read in every line over three frame wraps, and from five lines after the relock
  // neither may count a lost, late, substituted or mismatched line.
  localparam int RELOCK_LAG = 20;

  task automatic relock_phase(string name, int beats, int old_frame, int new_frame, bit lost_enable);
    int fall_seq;
    int switch_seq;
    int lock_seq;
    int first_seq;
    int count_seq;
    int end_seq;
    int wraps;
    int lag;
    int shortest_lag;
    int longest_lag;
    int counts[8];
    logic [15:0] first_counts[16];
    logic [15:0] last_counts[16];
    fall_seq = 3 * old_frame - 1;
    switch_seq = 4 * old_frame;
    lock_seq = fall_seq + old_frame + 2 * new_frame + 2;
    end_seq = switch_seq + 5 * new_frame + 4;
    for (int lane = 0; lane < 2; lane++) begin
      source_line_beats[lane] = beats;
      source_frame_lines[lane] = old_frame;
      source_switch_seq[lane] = switch_seq;
      source_switch_frame[lane] = new_frame;
    end
    source_gaps[0] = '{2, 1, 2, 2, 1, 2};
    source_gaps[1] = '{1, 2, 2, 2, 1, 2};
    source_start_cycle[1] = 10;
    late_lock_setup(lost_enable);
    start_traffic(2);

    // Lane 0 is unlocked from its line fall_seq to the start of line lock_seq
    wait_line(0, fall_seq);
    while (beat_at_pins(0) < beats / 2) @(posedge clk_core);
    loosen_lanes(0, 1, 1, 1);
    @(negedge clk_core) source_lock[0] = 1'b0;
    wait_line(0, lock_seq);
    @(negedge clk_core) source_lock[0] = 1'b1;
    loosen_lanes(0, 1, 1, 4);
    if (line_number_of(0, lock_seq) != 2) fail($sformatf("%s: lane 0 locks again in LN %0d", name, line_number_of(0, lock_seq)));
    settle_lanes(0, 1, 5);

    // Counters from five lines after the relock to the end
    count_seq = lock_seq + 5;
    for (int lane = 0; lane < 2; lane++) wait_line(lane, count_seq);
    while (beat_at_pins(1) < 20) @(posedge clk_core);
    late_lock_counters(first_counts);
    for (int lane = 0; lane < 2; lane++) wait_line(lane, end_seq);
    while (beat_at_pins(1) < 20) @(posedge clk_core);
    late_lock_counters(last_counts);

    // Lane 0's first line with a marker is the first it sends after the relock
    first_seq = lock_seq;
    while (first_seq < lock_seq + 4 && !east.line_left[0][first_seq]) first_seq++;
    $display("%s: F %0d, then %0d from line %0d; lane 0 unlocked in lines %0d to %0d, read again from line %0d (LN %0d), lines to %0d checked",
             name, old_frame, new_frame, switch_seq, fall_seq, lock_seq - 1, first_seq, line_number_of(0, first_seq),
             end_seq - 1);
    if (!east.line_left[0][first_seq]) fail($sformatf("%s: lane 0 sent no line in the four after its relock", name));

    // Lane 1's lag and the frame wraps that the input needs
    wraps = 0;
    shortest_lag = RELOCK_LAG;
    longest_lag = 0;
    for (int seq = first_seq; seq < end_seq; seq++) begin
      if (line_number_of(0, seq) == 1) wraps++;
      for (int word = 0; word < 2 * beats; word++) begin
        lag = arrival_cycle(1, seq, word) - arrival_cycle(0, seq, word);
        if (lag < shortest_lag) shortest_lag = lag;
        if (lag > longest_lag) longest_lag = lag;
      end
    end
    $display("%s: %0d frame wraps, lane 1 %0d to %0d cycles behind lane 0", name, wraps, shortest_lag, longest_lag);
    if (wraps < 3) fail($sformatf("%s: %0d frame wraps after lane 0's relock", name, wraps));
    if (shortest_lag < 0 || longest_lag > RELOCK_LAG)
      fail($sformatf("%s: lane 1 %0d to %0d cycles behind lane 0", name, shortest_lag, longest_lag));

    // Both lanes read in every line
    for (int seq = first_seq; seq < end_seq; seq++)
      for (int lane = 0; lane < 2; lane++)
        if (!east.line_left[lane][seq])
          fail($sformatf("%s: lane %0d line %0d (LN %0d) %s", name, lane, seq, line_number_of(lane, seq),
                         east.line_left[1 - lane][seq] ? $sformatf("left black beside lane %0d's", 1 - lane)
                                                        : "did not leave"));

    for (int lane = 0; lane < 2; lane++) begin
      for (int counter = 0; counter < 8; counter++)
        counts[counter] = int'(last_counts[8 * lane + counter]) - int'(first_counts[8 * lane + counter]);
      $display("%s: lane %0d from line %0d to %0d: LN_MISMATCH %0d, LATE_LINE %0d, SUBST_LINE %0d, SHORT_LINE %0d, LONG_LINE %0d, DROPPED_LINE %0d",
               name, lane, count_seq, end_seq, counts[LN_MISMATCH], counts[LATE_LINE], counts[SUBST_LINE],
               counts[SHORT_LINE], counts[LONG_LINE], counts[DROPPED_LINE]);
      if (counts[SUBST_LINE] != 0 || counts[DROPPED_LINE] != 0 || counts[LATE_LINE] != 0 || counts[LN_MISMATCH] != 0)
        fail($sformatf("%s: lane %0d from line %0d to %0d counted SUBST_LINE %0d, DROPPED_LINE %0d, LATE_LINE %0d and LN_MISMATCH %0d, expected none",
                       name, lane, count_seq, end_seq, counts[SUBST_LINE], counts[DROPPED_LINE], counts[LATE_LINE],
                       counts[LN_MISMATCH]));
    end
    stop_traffic();
    compare_status();
  endtask

  // A shorter frame with bit 0 of LOST_LANE_ENABLE set, then a longer one with it clear
  task automatic run_relock_frame();
    relock_phase("shorter", 125, 17, 13, 1'b1);
    east.cut_all();
    restart_bench();
    relock_phase("longer", 100, 12, 18, 1'b0);
  endtask

  // frame_shorten: every pair of lanes forms a dual on a source of its own, locked throughout, with
  // 60% valid beats, lines of 100 to 200 beats, frames of F lines and the second lane 15 to 40 cycles
  // behind its base. From the source's fourth frame on both links of every dual carry frames of
  // F - 1 lines, so at the end of the first of them both flywheels still wrap at F, which may count
  // LN_MISMATCH, and learn F - 1. From line 4 to line 6 of the second short frame, every line must
  // leave with both lanes of its dual read, and no lane may count a late, substituted or dropped
  // line. The result must not depend on bit 0 of LOST_LANE_ENABLE. Every dual runs as the first
  // does, so the frame length of each second lane's flywheel is checked.
  localparam int SHORTEN_SHORTEST_LAG = 15;
  localparam int SHORTEN_LONGEST_LAG = 40;

  task automatic frame_shorten_phase(int beats, int frame, int lag, bit lost_enable);
    int skew[8] = '{0, 9, 4, 17, 2, 13, 3, 14};
    string name;
    int switch_seq;
    int first_seq;
    int end_seq;
    int ended;
    int old_wraps;
    int new_wraps;
    int delay;
    int shortest_lag;
    int longest_lag;
    int partner;
    int counts[4];
    string black;
    string missing;
    logic [15:0] first_counts[LANES][4];
    logic [15:0] last_counts[LANES][4];
    name = $sformatf("F %0d, lines of %0d, bit 0 %s", frame, beats, lost_enable ? "set" : "clear");
    switch_seq = 3 * frame;
    first_seq = 4;
    end_seq = switch_seq + frame + 5;
    for (int lane = 0; lane < LANES; lane++) begin
      source_line_beats[lane] = beats;
      source_frame_lines[lane] = frame;
      source_switch_seq[lane] = switch_seq;
      source_switch_frame[lane] = frame - 1;
      if (lane % 2 == 0) source_gaps[lane] = '{2, 1, 2, 2, 1, 2};
      else source_gaps[lane] = '{1, 2, 2, 2, 1, 2};
    end

    // start_traffic's own skews, brought to the lag within each pair
    for (int base = 0; base < LANES; base += 2) begin
      source_start_cycle[base] = 0;
      source_start_cycle[base + 1] = lag - (skew[base + 1] - skew[base]);
    end
    late_lock_setup(lost_enable);
    start_traffic();

    // Counters and lines from line 4. In revision B with the bit set a lane that has no marker yet
    // when its partner's line is released is sent black, which can happen to line 2.
    for (int lane = 0; lane < LANES; lane++) wait_line(lane, first_seq);
    for (int lane = 1; lane < LANES; lane += 2) while (beat_at_pins(lane) < 20) @(posedge clk_core);
    frame_counters('1, first_counts);
    for (int lane = 0; lane < LANES; lane++) wait_line(lane, end_seq);
    for (int lane = 1; lane < LANES; lane += 2) while (beat_at_pins(lane) < 20) @(posedge clk_core);
    frame_counters('1, last_counts);

    // Frames as the LN words were sent: three of F lines, then F - 1
    for (int base = 0; base < LANES; base += 2) begin
      old_wraps = 0;
      new_wraps = 0;
      for (int lane = base; lane < base + 2; lane++) begin
        for (int seq = 1; seq < end_seq; seq++) begin
          if (sent_line_number(lane, seq) != 1) continue;
          ended = sent_line_number(lane, seq - 1);
          if (seq <= switch_seq && ended == frame) old_wraps++;
          else if (seq > switch_seq && ended == frame - 1) new_wraps++;
          else fail($sformatf("%s: lane %0d sent a frame of %0d lines that ends at line %0d", name, lane, ended, seq - 1));
        end
      end
      if (old_wraps != 6 || new_wraps != 2)
        fail($sformatf("%s: %0d wraps of %0d-line frames and %0d of %0d-line frames on lanes %0d and %0d, expected 6 and 2",
                       name, old_wraps, frame, new_wraps, frame - 1, base, base + 1));
    end
    $display("%s: frames of %0d lines to line %0d, then of %0d, lines %0d to %0d checked", name, frame,
             switch_seq - 1, frame - 1, first_seq, end_seq - 1);

    // Each second lane's lag
    for (int base = 0; base < LANES; base += 2) begin
      shortest_lag = SHORTEN_LONGEST_LAG + 1;
      longest_lag = 0;
      for (int seq = first_seq; seq < end_seq; seq++) begin
        for (int word = 0; word < 2 * beats; word++) begin
          delay = arrival_cycle(base + 1, seq, word) - arrival_cycle(base, seq, word);
          if (delay < shortest_lag) shortest_lag = delay;
          if (delay > longest_lag) longest_lag = delay;
        end
      end
      $display("%s: lane %0d %0d to %0d cycles behind lane %0d", name, base + 1, shortest_lag, longest_lag, base);
      if (shortest_lag < SHORTEN_SHORTEST_LAG || longest_lag > SHORTEN_LONGEST_LAG)
        fail($sformatf("%s: lane %0d %0d to %0d cycles behind lane %0d, expected %0d to %0d", name, base + 1,
                       shortest_lag, longest_lag, base, SHORTEN_SHORTEST_LAG, SHORTEN_LONGEST_LAG));
    end

    // Both lanes of each dual read in every line
    for (int lane = 0; lane < LANES; lane++) begin
      partner = lane ^ 1;
      black = "";
      missing = "";
      for (int seq = first_seq; seq < end_seq; seq++) begin
        if (east.line_left[lane][seq]) continue;
        if (east.line_left[partner][seq]) black = {black, $sformatf(" %0d (LN %0d)", seq, line_number_of(lane, seq))};
        else missing = {missing, $sformatf(" %0d (LN %0d)", seq, line_number_of(lane, seq))};
      end
      if (black != "") fail($sformatf("%s: lane %0d left black beside lane %0d's in lines%s", name, lane, partner, black));
      if (missing != "") fail($sformatf("%s: lane %0d lines%s did not leave on either lane", name, lane, missing));
    end

    // No line lost. LN_MISMATCH may count at the wrap at the old length.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 4; index++) counts[index] = int'(last_counts[lane][index]) - int'(first_counts[lane][index]);
      $display("%s: lane %0d from line %0d to %0d: LN_MISMATCH %0d, LATE_LINE %0d, SUBST_LINE %0d, DROPPED_LINE %0d",
               name, lane, first_seq, end_seq, counts[0], counts[1], counts[2], counts[3]);
      if (counts[1] != 0 || counts[2] != 0 || counts[3] != 0)
        fail($sformatf("%s: lane %0d from line %0d to %0d counted LATE_LINE %0d, SUBST_LINE %0d and DROPPED_LINE %0d, expected none",
                       name, lane, first_seq, end_seq, counts[1], counts[2], counts[3]));
    end
    stop_traffic();
  endtask

  // Frames of 17 lines of 160 beats with the second lanes 19 cycles behind and bit 0 clear, then
  // frames of 12 lines of 100 beats with them 38 cycles behind, with the bit clear and then set. The
  // counters are held to the model after the last part only, to keep the run short.
  task automatic run_frame_shorten();
    frame_shorten_phase(160, 17, 19, 1'b0);
    east.cut_all();
    restart_bench();
    frame_shorten_phase(100, 12, 38, 1'b0);
    east.cut_all();
    restart_bench();
    frame_shorten_phase(100, 12, 38, 1'b1);
    compare_status();
  endtask

  // One lane of each dual loses lock mid-line: a reference, a second position, and the pair's.
  // Then the other lane of each dual loses lock for longer than a frame while its partner holds a
  // line start (stale_line_start_after_lock_loss). That start goes stale once the partner drops a
  // line, so on relock no line leaves with a line of another frame, and no good line is late.
  // Then comes stopped_group_over_threshold on a square-division quad with 1080p lines, and last
  // short_line_lost_sav and forced_order_by_position on lines of 67 beats.
  task automatic run_lock_loss();
    int relock_seq;
    int cut_seq;
    int long_seq;
    logic [15:0] dropped[3];
    write_register(REG_THRESHOLD, 16'h0070);
    configure(4'b01_01, 16'h0444);
    start_traffic();
    wait_line(0, 8);
    while (beat_at_pins(0) < 50) @(posedge clk_core);
    loosen_lanes(0, LANES - 1, 1, 1);
    foreach (LOCK_LANES[index]) source_lock[LOCK_LANES[index]] = 1'b0;
    wait_cycles(500);
    foreach (LOCK_LANES[index]) source_lock[LOCK_LANES[index]] = 1'b1;
    relock_seq = seq_at_pins(0);
    loosen_lanes(0, LANES - 1, 3, 4);
    settle_lanes(0, LANES - 1, 8);
    wait_line(0, relock_seq + 14);
    for (int lane = 0; lane < LANES; lane++)
      if (east.last_seq[lane] < relock_seq + 6)
        fail($sformatf("lane %0d did not restart after relock (line %0d)", lane, east.last_seq[lane]));

    while (beat_at_pins(1) < 30) @(posedge clk_core);
    loosen_lanes(0, LANES - 1, 1, 1);
    foreach (LONG_LOCK_LANES[index]) source_lock[LONG_LOCK_LANES[index]] = 1'b0;
    wait_cycles(1800);
    foreach (LONG_LOCK_LANES[index]) source_lock[LONG_LOCK_LANES[index]] = 1'b1;
    relock_seq = seq_at_pins(0);
    loosen_lanes(0, LANES - 1, 3, 4);
    settle_lanes(0, LANES - 1, 8);
    wait_line(0, relock_seq + 12);
    for (int lane = 0; lane < LANES; lane++)
      if (east.last_seq[lane] < relock_seq + 6)
        fail($sformatf("lane %0d did not restart after the long lock loss (line %0d)", lane, east.last_seq[lane]));

    // stopped_group_over_threshold: lines of 1,100 beats (1,375 words) against the reset THRESHOLD
    // of 192 words, and lanes 0 to 3 as one square-division quad
    set_line_length(1100, long_seq);
    write_register(REG_THRESHOLD, 16'h00C0);
    configure(4'b01_11, 16'h04B1);
    loosen_lanes(0, LANES - 1, 1, 1);
    wait_line(0, seq_at_pins(0) + 2);

    // Lane 3 is cut at beat 400 and stays down for three lines. Lanes 0 to 2 pass the threshold
    // in each of them and must drop the line rather than wait above it.
    cut_seq = seq_at_pins(3) + 1;
    wait_line(3, cut_seq);
    while (beat_at_pins(3) < 400) @(posedge clk_core);
    write_register(REG_CONTROL, 16'h0001);
    loosen_lanes(0, 3, 1, 3);
    source_lock[3] = 1'b0;
    for (int lane = 0; lane < 3; lane++) read_register(REG_COUNTERS + 8'(8 * lane + DROPPED_LINE), dropped[lane]);
    while (seq_at_pins(3) < cut_seq + 3 || beat_at_pins(3) < 400) @(posedge clk_core);
    source_lock[3] = 1'b1;
    relock_seq = seq_at_pins(3);
    settle_lanes(0, 3, 3);
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < 3; lane++) begin
      logic [15:0] value;
      read_register(REG_COUNTERS + 8'(8 * lane + DROPPED_LINE), value);
      if (value < dropped[lane] + 3)
        fail($sformatf("lane %0d dropped %0d lines while lane 3 was down for three", lane, value - dropped[lane]));
    end

    // Lanes 0 to 2 leave again from the first line after the relock, with black on lane 3 until
    // it holds a line start, at most four lines on
    wait_line(0, relock_seq + 5);
    for (int lane = 0; lane < 3; lane++)
      if (east.last_seq[lane] < relock_seq + 2)
        fail($sformatf("lane %0d still stopped two lines after lane 3 relocked (line %0d)", lane, east.last_seq[lane]));
    if (east.last_seq[3] < relock_seq + 4)
      fail($sformatf("lane 3 did not rejoin its quad within four lines of its relock (line %0d)", east.last_seq[3]));
    late_eav_while_ignoring();
    short_line_lost_sav();
    forced_order_by_position();
    forced_order_after_break_removal();
    forced_order_of_pushed_head();
    forced_order_two_lines();
    forced_order_at_frame_end();
    stop_traffic();
    compare_status();
    foreach (LOCK_LANES[index]) expect_counter_at_least(LOCK_LANES[index], SUBST_LINE, 1);
    foreach (LONG_LOCK_LANES[index]) begin
      expect_counter_at_least(LONG_LOCK_LANES[index], SUBST_LINE, 1);
      if (counter_read[LONG_LOCK_LANES[index]][LATE_LINE] != 0)
        fail($sformatf("lane %0d refused a line as late after its long lock loss", LONG_LOCK_LANES[index]));
    end
  endtask

  // short_line_lost_sav: every lane drops from lines of 1,100 beats to 67 at one common line, whose
  // SAV a wire error breaks. The EAV that ends the first short line comes 65 beats after the last
  // one with no SAV between, and 67 beats leave it three bytes past a word boundary. It must still
  // start a word on every lane, so the short line leaves with its own 67 beats, every later line
  // leaves whole, and no lane counts DROPPED_LINE.
  task automatic short_line_lost_sav();
    int short_seq;
    logic [15:0] dropped[LANES];
    logic [15:0] value;
    write_register(REG_THRESHOLD, 16'h0040);
    settle_lanes(0, LANES - 1, 1);
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < LANES; lane++) read_register(REG_COUNTERS + 8'(8 * lane + DROPPED_LINE), dropped[lane]);
    set_line_length(67, short_seq, 1'b1);
    for (int lane = 0; lane < LANES; lane++) wait_line(lane, short_seq + 7);
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(REG_COUNTERS + 8'(8 * lane + DROPPED_LINE), value);
      if (value != dropped[lane])
        fail($sformatf("lane %0d dropped %0d lines after the short line with a lost SAV, expected none", lane,
                       value - dropped[lane]));
      for (int seq = short_seq; seq < short_seq + 6; seq++)
        if (!east.line_left[lane][seq])
          fail($sformatf("lane %0d: line %0d did not leave after the fall to 67 beats", lane, seq));
    end
  endtask

  // Lane cut late in line seq (at beat 58 unless given), and relocked 8 cycles on, or after the
  // next line's SAV, which loses one line more. The hold starts at the cut.
  task automatic cut_late(int lane, int seq, bit after_sav = 1'b0, int beat = 58);
    while (seq_at_pins(lane) < seq || beat_at_pins(lane) < beat) @(posedge clk_core);
    @(negedge clk_core);
    source_lock[lane] = 1'b0;
    xp_hold = 1'b1;
    wait_cycles(8);
    if (after_sav) while (seq_at_pins(lane) < seq + 1 || beat_at_pins(lane) < 24) @(posedge clk_core);
    @(negedge clk_core) source_lock[lane] = 1'b1;
  endtask

  // The lanes in cut are cut late in the line of LN first_ln and drop the next two lines. A hold
  // until their third line after the cut is in makes each group force a line while the lanes in
  // kept, at a higher position, hold the two older lines. Those must leave first, with the cut
  // lanes substituted.
  task automatic cut_and_force(logic [LANES-1:0] cut, logic [LANES-1:0] kept, int first_ln);
    int seq;
    bit waiting;
    logic [15:0] substituted[LANES];
    logic [15:0] value;
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < LANES; lane++) read_register(REG_COUNTERS + 8'(8 * lane + SUBST_LINE), substituted[lane]);
    seq = 0;
    for (int lane = 0; lane < LANES; lane++) if (seq_at_pins(lane) + 2 > seq) seq = seq_at_pins(lane) + 2;
    while ((source_first_ln[0] - 1 + seq) % source_frame_lines[0] + 1 != first_ln) seq++;
    fork
      if (cut[0]) cut_late(0, seq);
      if (cut[1]) cut_late(1, seq);
      if (cut[2]) cut_late(2, seq);
      if (cut[3]) cut_late(3, seq);
      if (cut[4]) cut_late(4, seq);
      if (cut[5]) cut_late(5, seq);
    join
    do begin
      @(posedge clk_core);
      waiting = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (cut[lane] && (seq_at_pins(lane) < seq + 3 || beat_at_pins(lane) < 8)) waiting = 1'b1;
    end while (waiting);
    for (int lane = 0; lane < LANES; lane++) loosen(lane, seq - 1, seq + 3);
    @(negedge clk_core) xp_hold = 1'b0;
    settle_lanes(0, LANES - 1, 6);
    for (int lane = 0; lane < LANES; lane++) wait_line(lane, seq + 10);
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < LANES; lane++) begin
      if (cut[lane]) begin
        read_register(REG_COUNTERS + 8'(8 * lane + SUBST_LINE), value);
        if (value < substituted[lane] + 2)
          fail($sformatf("lane %0d substituted for %0d lines after its cut, expected 2", lane, value - substituted[lane]));
      end
      if (kept[lane])
        for (int older = seq + 1; older <= seq + 2; older++)
          if (!east.line_left[lane][older])
            fail($sformatf("lane %0d: line %0d, older than the cut lanes' head, did not leave", lane, older));
    end
  endtask

  // forced_order_by_position: in the square-division quad lane 3 (position 2) keeps markers 8 and 1
  // against 2 on the other lanes across the frame wrap, and lane 1 holds position 0. The pair
  // takes lane 5 at position 0, and lane 4 keeps 8 and 1 against lane 5's 2, then 4 and 5
  // against 6. The position write lands just after a release of the pair, so that the design and
  // the model apply it at the same line end.
  task automatic forced_order_by_position();
    write_register(REG_THRESHOLD, 16'h0048);
    do @(posedge clk_core); while (!lane_released[4]);
    write_register(REG_LANE_POSITION, upper_pair(16'h01B1));
    for (int lane = 4; lane < LANES; lane += 2) begin
      source_pid_link[lane] = 2'd1;
      source_pid_link[lane + 1] = 2'd0;
    end

    // At 8 lanes the pair's two duals share quad 1, whose position change waits for both to be idle
    if (LANES == 8) settle_lanes(4, LANES - 1, 2);
    wait_line(0, seq_at_pins(0) + 2);
    cut_and_force(6'b100111, 6'b011000, 7);
    cut_and_force(6'b100000, 6'b010000, 3);
  endtask

  // forced_order_two_lines: quad 0 runs as two duals, each with its lower lane at position 1. Lanes
  // 1 and 3 drop lines 7 and 8 and hold line 1, while lanes 0 and 2 hold 7 and 8. Line 7 is two
  // lines older across the wrap of frames of 8 lines, through F - 1, and must leave first. The mode
  // write lands just after a release of the quad, so that the design and the model apply it at the
  // same line end, and the positions stay those of forced_order_by_position.
  task automatic forced_order_two_lines();
    settle_lanes(0, 3, 6);
    do @(posedge clk_core); while (!lane_released[0]);
    configure(4'b01_01, 16'h01B1);
    wait_line(0, seq_at_pins(0) + 3);
    cut_and_force(6'b001010, 6'b000101, 6);
  endtask

  // forced_order_at_frame_end: the square-division quad is back, and lanes 0 and 1 are cut at the
  // end of the line of LN 5 and relock after the next SAV, so that line 1 is their first. Lane 3 is
  // cut with them and relocks within the line, so that its table holds a BREAK and then line 8 (F).
  // Lane 2, at position 3, stays locked and keeps the quad's frame length. When the hold ends, the
  // BREAK heads go in one cycle, and the forced release of the next cycle must take line 6 of lane 2,
  // because line 8 is older than line 1 across the wrap. Line 1 of lane 1, at position 0, must not
  // leave first. Lane 2 sends a beat every second cycle from line 5 to the end of the hold, so that
  // its buffer takes lines 6 to 8.
  task automatic forced_order_at_frame_end();
    int seq;
    int break_cycle;
    int saved_gaps[$];
    int wide_gaps[$];
    logic [15:0] substituted[LANES];
    logic [15:0] value;
    settle_lanes(0, 3, 6);
    do @(posedge clk_core); while (!lane_released[0]);
    configure(4'b01_11, 16'h01B1);
    wait_line(0, seq_at_pins(0) + 3);
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < 4; lane++) read_register(REG_COUNTERS + 8'(8 * lane + SUBST_LINE), substituted[lane]);
    seq = 0;
    for (int lane = 0; lane < 4; lane++) if (seq_at_pins(lane) + 2 > seq) seq = seq_at_pins(lane) + 2;
    while (line_number_of(0, seq) != 5) seq++;
    wait_line(2, seq);
    saved_gaps = source_gaps[2];
    foreach (saved_gaps[index]) wide_gaps.push_back(2);
    source_gaps[2] = wide_gaps;
    fork
      cut_late(0, seq, 1'b1, 64);
      cut_late(1, seq, 1'b1, 64);
      cut_late(3, seq, 1'b0, 64);
    join
    do @(posedge clk_core);
    while (seq_at_pins(0) < seq + 4 || seq_at_pins(1) < seq + 4
           || model.lane_r[0].count < 2 || model.lane_r[1].count < 2);
    if (model.lane_r[2].count < 3 || model.lane_r[3].count < 2)
      fail($sformatf("lanes 2 and 3 held %0d and %0d line starts at the end of the hold, expected 3 and 2 or more",
                     model.lane_r[2].count, model.lane_r[3].count));
    for (int lane = 0; lane < LANES; lane++) loosen(lane, seq - 1, seq + 5);
    @(negedge clk_core) xp_hold = 1'b0;
    source_gaps[2] = saved_gaps;
    settle_lanes(0, LANES - 1, 10);

    // The release must come in the cycle after lane 3's BREAK head goes
    break_cycle = -1;
    do begin
      @(negedge clk_core);
      if (model.lane_r[3].count > 1 && !model.lane_r[3].entries[model.lane_r[3].head].eav) break_cycle = cycle;
    end while (!lane_released[2]);
    if (break_cycle != cycle - 1)
      fail($sformatf("cycle %0d: the quad released a line %0d cycles after lane 3's BREAK head went", cycle,
                     cycle - break_cycle));
    do @(posedge clk_core);
    while (!east.line_left[2][seq + 1] && !east.line_left[0][seq + 4] && !east.line_left[1][seq + 4]);
    for (int lane = 0; lane < 2; lane++)
      if (east.line_left[lane][seq + 4])
        fail($sformatf("lane %0d: line %0d left ahead of line %0d of lane 2, the oldest head", lane, seq + 4, seq + 1));
    for (int lane = 0; lane < LANES; lane++) wait_line(lane, seq + 8);
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == 2) continue;
      read_register(REG_COUNTERS + 8'(8 * lane + SUBST_LINE), value);
      if (value != substituted[lane] + (lane == 3 ? 2 : 3))
        fail($sformatf("lane %0d substituted for %0d lines after its cut, expected %0d", lane, value - substituted[lane],
                       lane == 3 ? 2 : 3));
    end
    for (int older = seq + 1; older <= seq + 3; older++)
      if (!east.line_left[2][older]) fail($sformatf("lane 2: line %0d, older than the cut lanes' heads, did not leave", older));
    if (!east.line_left[3][seq + 3]) fail($sformatf("lane 3: its first line %0d did not leave", seq + 3));
    for (int lane = 0; lane < 2; lane++)
      if (!east.line_left[lane][seq + 4]) fail($sformatf("lane %0d: its first line %0d did not leave", lane, seq + 4));
  endtask

  function automatic int line_number_of(int lane, int seq);
    return source_line_number(lane, seq);
  endfunction

  // The model's write register holds an EAV resolve word that is accepted in this cycle
  function automatic bit model_eav_accepted(int lane);
    return model.lane_r[lane].lock && model.lane_r[lane].write_valid
           && (model.lane_r[lane].pending || model.lane_r[lane].write_word.trs_start)
           && model.lane_r[lane].write_word.resolve && model.lane_r[lane].write_word.eav
           && model.lane_r[lane].write_word.loaded
           && !model.lane_r[lane].write_word.late && model.lane_r[lane].wp - model.lane_r[lane].rp != 9'd256;
  endfunction

  // late_eav_while_ignoring: a wire error hides the EAV of line seq on lane 5, the pair's second
  // lane, so its flywheel stays a line behind and its next EAV carries the marker of line seq. That
  // line is forced out with lane 5 substituted, and lane 5, which nobody reads, fills its buffer
  // with the rest of its long line and drops it. Its next EAV then comes at a full buffer, whose
  // refused TRS start word empties the packer, and its TRS1 beat, ignored, must count LATE_LINE.
  // Beats two cycles apart keep that TRS1 beat out of the cycle that empties the packer, and a hold
  // keeps line seq of lane 4 open until it has passed.
  task automatic late_eav_while_ignoring();
    int seq;
    int late_before;
    int saved_gaps[$];
    int wide_gaps[$];
    seq = source_next_seq[5];
    source_damaged_eav[5] = 1'b1;
    late_before = ignored_late[5];
    loosen(4, seq - 1, seq + 3);
    loosen(5, seq - 1, seq + 3);
    saved_gaps = source_gaps[5];
    foreach (saved_gaps[index]) wide_gaps.push_back(2);
    while (seq_at_pins(5) < seq || beat_at_pins(5) < line_length[5][seq] - 12) @(posedge clk_core);
    source_gaps[5] = wide_gaps;
    wait_line(4, seq + 1);
    settle_lanes(0, LANES - 1, 2);
    @(negedge clk_core) xp_hold = 1'b1;
    while (seq_at_pins(5) < seq + 1 || beat_at_pins(5) < 6) @(posedge clk_core);
    @(negedge clk_core) xp_hold = 1'b0;
    source_gaps[5] = saved_gaps;
    loosen(4, seq - 1, seq + 3);
    loosen(5, seq - 1, seq + 3);
    for (int lane = 4; lane < LANES; lane++) wait_line(lane, seq + 5);
    if (ignored_late[5] == late_before) fail("lane 5 counted no late line at an ignored EAV TRS1 beat");
  endtask

  // forced_order_after_break_removal: the square-division quad is cut late in the line of LN 5.
  // Lane 3, at position 2, relocks within that line and takes line 8 as its first, and lanes 0 to 2
  // relock after the next SAV and take line 1. When the hold ends, the line ends at every lane's
  // BREAK, the BREAK heads go in one cycle, which brings line 8 up from the second entry of lane
  // 3, and the group forces a line in the next cycle. Line 8 is older across the frame wrap and
  // must leave first, with lanes 0 to 2 substituted.
  task automatic forced_order_after_break_removal();
    int seq;
    int break_cycle;
    bit waiting;
    logic [15:0] substituted[3];
    logic [15:0] value;
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < 3; lane++) read_register(REG_COUNTERS + 8'(8 * lane + SUBST_LINE), substituted[lane]);
    seq = 0;
    for (int lane = 0; lane < 4; lane++) if (seq_at_pins(lane) + 2 > seq) seq = seq_at_pins(lane) + 2;
    while (line_number_of(0, seq) != 5) seq++;
    fork
      cut_late(0, seq, 1'b1);
      cut_late(1, seq, 1'b1);
      cut_late(2, seq, 1'b1);
      cut_late(3, seq);
    join
    do begin
      @(posedge clk_core);
      waiting = 1'b0;
      for (int lane = 0; lane < 3; lane++)
        if (seq_at_pins(lane) < seq + 4 || beat_at_pins(lane) < 8) waiting = 1'b1;
    end while (waiting);
    for (int lane = 0; lane < LANES; lane++) loosen(lane, seq - 1, seq + 5);
    @(negedge clk_core) xp_hold = 1'b0;
    settle_lanes(0, LANES - 1, 10);

    // The release must come in the cycle after lane 3's BREAK head goes
    break_cycle = -1;
    do begin
      @(negedge clk_core);
      if (model.lane_r[3].count > 1 && !model.lane_r[3].entries[model.lane_r[3].head].eav) break_cycle = cycle;
    end while (!lane_released[3]);
    if (break_cycle != cycle - 1)
      fail($sformatf("cycle %0d: the quad released a line %0d cycles after lane 3's BREAK head went", cycle,
                     cycle - break_cycle));
    for (int lane = 0; lane < LANES; lane++) wait_line(lane, seq + 8);
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < 3; lane++) begin
      read_register(REG_COUNTERS + 8'(8 * lane + SUBST_LINE), value);
      if (value != substituted[lane] + 1)
        fail($sformatf("lane %0d substituted for %0d lines after its cut, expected 1", lane, value - substituted[lane]));
      if (!east.line_left[lane][seq + 4]) fail($sformatf("lane %0d: its first line %0d did not leave", lane, seq + 4));
    end
    if (!east.line_left[3][seq + 3]) fail($sformatf("lane 3: line %0d, the oldest head, did not leave", seq + 3));
  endtask

  // forced_order_of_pushed_head: lane 4 of the pair is cut late in the line of LN 1 and relocks
  // after the next SAV, so that line 5 is its first, while lane 5, at position 0, keeps lines 2 to
  // 4. A hold from the end of the cut line lets lane 5 gather those three line starts, and ends in
  // the cycle in which lane 4 writes the resolve word of line 5, so that the group forces a line
  // in the next cycle with that head pushed into an empty table. Lines 2 and 5 lie three lines
  // apart and neither is older, so line 2 of lane 5 leaves first, then lines 3 and 4, each with
  // lane 4 substituted.
  task automatic forced_order_of_pushed_head();
    int seq;
    logic [15:0] substituted;
    logic [15:0] value;
    write_register(REG_CONTROL, 16'h0001);
    read_register(REG_COUNTERS + 8'(8 * 4 + SUBST_LINE), substituted);
    seq = seq_at_pins(4) + 2;
    while (line_number_of(4, seq) != 1) seq++;
    while (seq_at_pins(4) < seq || beat_at_pins(4) < 58) @(posedge clk_core);
    for (int lane = 0; lane < LANES; lane++) loosen(lane, seq - 1, seq + 6);
    @(negedge clk_core) source_lock[4] = 1'b0;
    do @(negedge clk_core); while (lane_in_line[4]);
    xp_hold = 1'b1;
    while (seq_at_pins(4) < seq + 1 || beat_at_pins(4) < 24) @(posedge clk_core);
    @(negedge clk_core) source_lock[4] = 1'b1;
    do @(negedge clk_core); while (!model_eav_accepted(4));
    xp_hold = 1'b0;
    if (model.lane_r[4].count != 0) fail("lane 4's table was not empty when its first line start came");
    @(negedge clk_core);
    if (!lane_released[4]) fail($sformatf("cycle %0d: no forced release after lane 4's line start was pushed", cycle));
    for (int lane = 0; lane < LANES; lane++) loosen(lane, seq - 1, seq + 6);
    settle_lanes(0, LANES - 1, 10);
    for (int lane = 0; lane < LANES; lane++) wait_line(lane, seq + 8);
    write_register(REG_CONTROL, 16'h0001);
    read_register(REG_COUNTERS + 8'(8 * 4 + SUBST_LINE), value);
    if (value != substituted + 3)
      fail($sformatf("lane 4 substituted for %0d lines after its cut, expected 3", value - substituted));
    for (int older = seq + 1; older <= seq + 3; older++)
      if (!east.line_left[5][older]) fail($sformatf("lane 5: line %0d, older than lane 4's head, did not leave", older));
    if (!east.line_left[4][seq + 4]) fail($sformatf("lane 4: its first line %0d did not leave", seq + 4));
  endtask

  task automatic run_short_long();
    write_register(REG_THRESHOLD, 16'h0070);
    configure(4'b01_01, 16'h0141);
    start_traffic();
    while (source_next_seq[0] < 11 || source_next_seq[4] < 11) @(posedge clk_core);
    source_drop_bits[0] = 50;
    source_drop_bits[4] = 90;
    while (source_next_seq[0] < 18 || source_next_seq[4] < 18) @(posedge clk_core);
    source_add_bits[0] = 90;
    source_add_bits[4] = 50;
    wait_line(0, 22);
    write_register(REG_GROUP_MODE, 16'h0007);
    write_register(REG_LANE_POSITION, upper_pair(16'h04B1));
    for (int lane = 0; lane < LANES; lane++)
      source_pid_link[lane] = link_number(cfg_group_mode[2*(lane/4) +: 2], cfg_lane_position[2*lane +: 2]);
    while (source_next_seq[2] < 28 || source_next_seq[5] < 28) @(posedge clk_core);
    source_drop_bits[2] = 130;
    source_drop_bits[5] = 50;
    while (source_next_seq[3] < 31 || source_next_seq[4] < 31) @(posedge clk_core);
    source_drop_bits[1] = 70;
    source_drop_bits[4] = 90;
    while (source_next_seq[3] < 34) @(posedge clk_core);
    source_add_bits[3] = 70;
    source_add_bits[5] = 50;
    wait_line(0, 40);
    stop_traffic();
    compare_status();
    foreach (SHORT_LANES[index]) expect_counter_at_least(SHORT_LANES[index], SHORT_LINE, 1);
    foreach (LONG_LANES[index]) expect_counter_at_least(LONG_LANES[index], LONG_LINE, 1);
    if (east.last_seq[0] < 38 || east.last_seq[4] < 38) fail("groups stopped after the short and long lines");
    if (east.kind_lines[3] < 10) fail($sformatf("%0d lines left as a square-division quad", east.kind_lines[3]));
  endtask

  // A wire error on an LN word mid-frame, and a wrong LN with a good CRC on the last line of a frame.
  // The quad gets the sparsest beats that the PHY rule allows and the pair the densest
  // (phy_burst_rule), both held to the latency limit.
  task automatic run_line_numbers();
    write_register(REG_THRESHOLD, 16'h0070);
    configure(4'b01_10, 16'h0172);
    for (int lane = 0; lane < 4; lane++) source_gaps[lane] = '{3};
    for (int lane = 4; lane < LANES; lane++) source_gaps[lane] = '{1, 2};
    start_traffic();
    while (source_next_seq[4] < 11) @(posedge clk_core);
    source_ln_hit[4] = 1'b1;
    while (source_next_seq[1] < 15) @(posedge clk_core);
    source_bad_ln[1] = 1'b1;
    wait_line(1, 26);
    stop_traffic();
    compare_status();
    expect_counter_at_least(4, LN_MISMATCH, 3);
    expect_counter_at_least(4, CRC_ERROR, 1);
    expect_counter_at_least(1, LN_MISMATCH, 3);
    if (east.latency_words == 0) fail("no word was timed");
    $display("largest latency %0d cycles", east.latency_max);
  endtask

  // line_one: one line of a lane, in the dual of lanes 0 and 1, carries LN 1 in both LN words
  // with a right CRC. Case a puts it on lane 0's last line of a frame (LN 8) three frames in, and
  // case b, after a core reset, on lane 0's line of LN 4. Case c then puts it on lane 1's LN 8, so
  // that the flywheel of each lane meets a wrong wrap, and case d on lane 1's LN 8 once both lanes
  // are singles. Each must count one LN_MISMATCH on that lane and change no marker, so every line
  // leaves with both lanes read, and nothing of it lasts.
  logic [15:0] line_one_count[2][8];

  // Snapshot, then every counter of lanes 0 and 1
  task automatic line_one_snapshot();
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < 2; lane++)
      for (int counter = 0; counter < 8; counter++)
        read_register(REG_COUNTERS + 8'(8 * lane + counter), line_one_count[lane][counter]);
  endtask

  // Line number that a line's LN words carried as sent
  function automatic int sent_line_number(int lane, int seq);
    logic [39:0] beat;
    beat = sent_beats[lane][line_first[lane][seq] + 2];
    return int'({beat[35:32], beat[18:12]});
  endfunction

  // Forty lines from first on, with their counts from the snapshot at beat 80 of the line before
  // to the one at beat 80 of the line after
  task automatic line_one_window(string name, int wrong_lane, int first, int mismatches);
    logic [15:0] earlier[2][8];
    int count[8];
    int unread;
    string numbers;
    for (int lane = 0; lane < 2; lane++)
      for (int counter = 0; counter < 8; counter++) earlier[lane][counter] = line_one_count[lane][counter];
    while (seq_at_pins(wrong_lane) < first + 40 || beat_at_pins(wrong_lane) < 80) @(posedge clk_core);
    line_one_snapshot();
    for (int lane = 0; lane < 2; lane++) begin
      for (int counter = 0; counter < 8; counter++)
        count[counter] = int'(16'(line_one_count[lane][counter] - earlier[lane][counter]));
      unread = 0;
      numbers = "";
      for (int seq = first; seq < first + 40; seq++)
        if (!east.line_left[lane][seq]) begin
          unread++;
          numbers = {numbers, $sformatf(" %0d", line_number_of(lane, seq))};
        end
      $display("line_one %s, lines %0d to %0d: lane %0d LN_MISMATCH +%0d, SUBST_LINE +%0d, LATE_LINE +%0d, DROPPED_LINE +%0d, CRC_ERROR +%0d, %0d lines not read%s",
               name, first, first + 39, lane, count[LN_MISMATCH], count[SUBST_LINE], count[LATE_LINE],
               count[DROPPED_LINE], count[CRC_ERROR], unread, unread > 0 ? {" (LN", numbers, ")"} : "");
      if (count[LN_MISMATCH] != (lane == wrong_lane ? mismatches : 0))
        fail($sformatf("case %s: lane %0d counted %0d LN_MISMATCH in lines %0d to %0d, expected %0d", name, lane,
                       count[LN_MISMATCH], first, first + 39, lane == wrong_lane ? mismatches : 0));
      if (count[SUBST_LINE] != 0)
        fail($sformatf("case %s: lane %0d counted %0d SUBST_LINE in lines %0d to %0d, expected 0", name, lane,
                       count[SUBST_LINE], first, first + 39));
      if (count[LATE_LINE] != 0 || count[DROPPED_LINE] != 0)
        fail($sformatf("case %s: lane %0d lost lines %0d to %0d, LATE_LINE %0d and DROPPED_LINE %0d, expected 0", name,
                       lane, first, first + 39, count[LATE_LINE], count[DROPPED_LINE]));
      if (count[CRC_ERROR] != 0)
        fail($sformatf("case %s: lane %0d counted %0d CRC_ERROR in lines %0d to %0d, and every CRC was sent right",
                       name, lane, count[CRC_ERROR], first, first + 39));
      if (unread != 0)
        fail($sformatf("case %s: %0d of lane %0d's lines %0d to %0d did not leave with the lane read (LN%s)", name,
                       unread, lane, first, first + 39, numbers));
    end
  endtask

  // The wrong line is the lane's line seq, then windows of forty lines, the first of which holds
  // its LN_MISMATCH
  task automatic line_one_case(string name, int wrong_lane, int seq, int windows);
    while (source_next_seq[wrong_lane] < seq) @(posedge clk_core);
    if (source_next_seq[wrong_lane] != seq)
      fail($sformatf("case %s: line %0d of lane %0d was built before its LN could be set", name, seq, wrong_lane));
    source_forced_ln[wrong_lane] = 1;
    while (seq_at_pins(wrong_lane) < seq - 1 || beat_at_pins(wrong_lane) < 80) @(posedge clk_core);
    line_one_snapshot();
    for (int window = 0; window < windows; window++) begin
      line_one_window(name, wrong_lane, seq + 40 * window, window == 0 ? 1 : 0);
      if (window == 0 && sent_line_number(wrong_lane, seq) != 1)
        fail($sformatf("case %s: line %0d of lane %0d was sent with LN %0d, not 1", name, seq, wrong_lane,
                       sent_line_number(wrong_lane, seq)));
    end
  endtask

  // Lines of 166 beats with the SAV at beat 44, 60% of cycles valid, lane 1 about 9 cycles behind.
  // After the core reset the positions are written ahead of the mode, so that no line of the dual
  // leaves with both lanes at position 0.
  task automatic run_line_one();
    int seq;
    for (int lane = 0; lane < 2; lane++) begin
      source_line_beats[lane] = 166;
      source_hanc_beats[lane] = 40;
      source_gaps[lane] = '{1, 2, 2};
    end
    configure(4'b01_01, 16'h0444);
    start_traffic(2);
    line_one_case("a", 0, 31, 2);

    loosen_lanes(0, 1, 2, 1);
    core_reset(100);
    repeat (4) @(posedge clk_ring);
    write_register(REG_LANE_POSITION, upper_pair(16'h0444));
    configure(4'b01_01, 16'h0444);
    loosen_lanes(0, 1, 2, 6);

    // Case b three frames after the reset
    seq = seq_at_pins(0) + 24;
    while (line_number_of(0, seq) != 4) seq++;
    line_one_case("b", 0, seq, 1);

    // Case c on lane 1 at the next frame end
    seq = seq_at_pins(1) + 2;
    while (line_number_of(1, seq) != 8) seq++;
    line_one_case("c", 1, seq, 1);

    // Case d on lane 1 at a frame end once lanes 0 and 1 run as singles, where lane 1 wraps with
    // the frame length that it learnt itself
    settle_lanes(0, 1, 6);
    configure(4'b01_00, 16'h0444);
    seq = seq_at_pins(1) + 10;
    while (line_number_of(1, seq) != 8) seq++;
    line_one_case("d", 1, seq, 1);
    stop_traffic();
    compare_status();
  endtask

  // Blanking of 9 to 11 beats puts every SAV off a word boundary
  task automatic run_errors();
    int blanking[6] = '{9, 9, 10, 10, 11, 9};
    int cut_seq;
    write_register(REG_THRESHOLD, 16'h0070);
    configure(4'b00_01, 16'h0044);
    for (int lane = 0; lane < LANES; lane += 2) source_pid_shift[lane] = 1;
    for (int lane = 0; lane < LANES; lane++) source_hanc_beats[lane] = blanking[lane % 6];
    start_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      while (source_next_seq[lane] < 11) @(posedge clk_core);
      source_bad_crc[lane] = 1'b1;
      source_wrong_link[lane] = 1'b1;
    end
    while (source_next_seq[3] < 13) @(posedge clk_core);
    source_shift_bits[3] = 13;

    // damaged_sav: a wire error breaks the SAV preamble of lane 1, its dual's second lane, in line
    // 15, and of lane 2, its dual's reference, in line 17. Only that beat may differ, and the rest
    // of each line must leave right, on time and in step with the partner lane.
    while (source_next_seq[1] < 15) @(posedge clk_core);
    source_damaged_sav[1] = 1'b1;
    while (source_next_seq[2] < 17) @(posedge clk_core);
    source_damaged_sav[2] = 1'b1;
    wait_line(3, 20);
    if (model_pid_status != '1) fail($sformatf("PID_STATUS %b after a wrong link number on every lane", model_pid_status));
    expect_register(REG_PID_STATUS, 16'(model_pid_status));
    source_pid_format[1] = 8'h8A;

    // single_lock_loss: at 8 lanes lane 6, a single of quad 1, loses lock mid-line for about
    // 300 cycles. Its group goes idle at the lane's BREAK and must remove it before the lane's
    // next line can leave.
    if (LANES == 8) begin
      cut_seq = seq_at_pins(6) + 1;
      wait_line(6, cut_seq);
      while (beat_at_pins(6) < 40) @(posedge clk_core);
      loosen(6, cut_seq - 1, cut_seq + 3);
      source_lock[6] = 1'b0;
      wait_cycles(300);
      source_lock[6] = 1'b1;
    end
    wait_line(3, 28);
    stop_traffic();
    compare_status();
    if (LANES == 8 && east.last_seq[6] < cut_seq + 4)
      fail($sformatf("lane 6 did not leave as a single after its relock (line %0d)", east.last_seq[6]));
    for (int lane = 0; lane < LANES; lane++) begin
      expect_counter_at_least(lane, CRC_ERROR, 1);
      expect_counter_at_least(lane, PID_MISMATCH, 1);
    end
    if (model_pid_status != 6'b000010) fail($sformatf("PID_STATUS %b, expected only the wrong format", model_pid_status));
  endtask

  // Lines of output lane 0 as they leave, by sequence number
  localparam int WATCH_LINES = 256;
  bit trs_watch = 1'b0;
  int watch_seq = -1;
  int watch_index = 0;
  int watch_trs = -1;
  int watched_length[WATCH_LINES] = '{default: 0};
  logic [39:0] watched_last[WATCH_LINES] = '{default: 40'h0};

  // A TRS0 beat past a line's first beat must be its SAV's, with a SAV's TRS1 beat after it
  always @(negedge clk_core) begin
    logic [39:0] beat;
    int lane;
    if (trs_watch && xp_valid[0]) begin
      beat = xp_data[39:0];
      if (xp_sol[0]) begin
        if (watch_trs >= 0)
          fail($sformatf("cycle %0d lane 0 line %0d (LN %0d): TRS preamble %h as its last beat %0d", cycle, watch_seq,
                         line_number_of(0, watch_seq), TRS_BEAT, watch_trs));
        watch_index = 0;
        watch_seq = -1;
        watch_trs = -1;
      end else begin
        watch_index++;
      end
      if (watch_index == 4) begin
        watch_seq = id_decode(beat, lane);
        if (watch_seq >= 0 && lane != 0) watch_seq = -1;
      end
      if (watch_trs >= 0) begin
        if (beat[19:0] != 20'h00000 || !beat[29] || beat[26])
          fail($sformatf("cycle %0d lane 0 line %0d (LN %0d): TRS preamble %h at beat %0d, then %h", cycle, watch_seq,
                         line_number_of(0, watch_seq), TRS_BEAT, watch_trs, beat));
        watch_trs = -1;
      end
      if (watch_index > 0 && beat == TRS_BEAT) watch_trs = watch_index;
      if (watch_seq >= 0 && watch_seq < WATCH_LINES) begin
        watched_length[watch_seq] = watch_index + 1;
        watched_last[watch_seq] = beat;
      end
    end
  end

  task automatic read_watch_counters(output logic [15:0] dropped, output logic [15:0] mismatch);
    write_register(REG_CONTROL, 16'h0001);
    read_register(REG_COUNTERS + 8'(DROPPED_LINE), dropped);
    read_register(REG_COUNTERS + 8'(LN_MISMATCH), mismatch);
  endtask

  // damaged_eav: lane 0, a single, gets lines with the SAV at beat 54, frames of 16 lines and beats
  // in 60% of the cycles. In every frame the first word of the EAV of LN 13 reads 0x3FE in C and Y.
  // That EAV is lost, so LN 12 runs on into LN 13, but LN 14 must leave with its own beats and LN 15
  // whole, no line may be dropped, and no EAV preamble may leave inside a line. The four frames have
  // lines of 153 to 156 beats, which put LN 15's EAV 8, 16, 24 and 0 bits past a word boundary.
  task automatic run_damaged_eav();
    int lengths[4] = '{153, 154, 155, 156};
    int damaged;
    logic [15:0] dropped_before;
    logic [15:0] mismatch_before;
    logic [15:0] dropped;
    logic [15:0] mismatch;
    source_line_beats[0] = lengths[0];
    source_hanc_beats[0] = 50;
    source_frame_lines[0] = 16;
    source_gaps[0] = '{1, 2, 1, 2, 1, 3};
    trs_watch = 1'b1;
    start_traffic(1);
    for (int step = 0; step < 4; step++) begin
      damaged = 16 * step + 12;
      wait_line(0, damaged - 6);
      read_watch_counters(dropped_before, mismatch_before);
      while (source_next_seq[0] < damaged) @(posedge clk_core);
      if (source_next_seq[0] != damaged) fail($sformatf("line %0d was built before its EAV was damaged", damaged));
      source_eav_word_error[0] = 1'b1;

      // The next frame's length goes in before its first line is built
      while (source_next_seq[0] < damaged + 4) @(posedge clk_core);
      if (source_next_seq[0] != damaged + 4) fail($sformatf("line %0d was built before its length was set", damaged + 4));
      if (step < 3) source_line_beats[0] = lengths[step + 1];
      wait_line(0, damaged + 4);
      read_watch_counters(dropped, mismatch);

      $display("damaged_eav: lines of %0d beats, LN 15's EAV %0d bits past a word boundary", lengths[step],
               40 * lengths[step] % 32);
      for (int seq = damaged - 1; seq <= damaged + 3; seq++)
        if (watched_length[seq] == 0) $display("damaged_eav: line %0d (LN %0d) did not leave", seq, line_number_of(0, seq));
        else $display("damaged_eav: line %0d (LN %0d) left with %0d beats, the last %h", seq, line_number_of(0, seq),
                      watched_length[seq], watched_last[seq]);
      $display("damaged_eav: DROPPED_LINE +%0d, LN_MISMATCH +%0d", dropped - dropped_before, mismatch - mismatch_before);

      if (watched_length[damaged + 1] == 0)
        fail($sformatf("lane 0 line %0d (LN 14) did not leave", damaged + 1));
      else if (watched_length[damaged + 1] != line_length[0][damaged + 1])
        fail($sformatf("lane 0 line %0d (LN 14) left with %0d beats, the last %h, expected its own %0d", damaged + 1,
                       watched_length[damaged + 1], watched_last[damaged + 1], line_length[0][damaged + 1]));
      if (watched_length[damaged + 2] == 0)
        fail($sformatf("lane 0 line %0d (LN 15) did not leave", damaged + 2));
      else if (watched_length[damaged + 2] != line_length[0][damaged + 2])
        fail($sformatf("lane 0 line %0d (LN 15) left with %0d beats, expected %0d", damaged + 2,
                       watched_length[damaged + 2], line_length[0][damaged + 2]));
      if (dropped != dropped_before)
        fail($sformatf("lane 0 counted %0d DROPPED_LINE (%0d to %0d) around the damaged EAV of line %0d, expected none",
                       dropped - dropped_before, dropped_before, dropped, damaged));
    end
    stop_traffic();
    trs_watch = 1'b0;
    compare_status();
  endtask

  // damaged_eav_sav: lane 0, a single, gets frames of 8 lines with the SAV at beat 54 and beats in
  // 60% of the cycles. In each step the first word of line seq's EAV reads 0x3FE in C and Y, and a
  // wire error breaks the SAV of line seq + 1, so the EAV of line seq + 2 comes less than half of
  // the count across the lost EAV after the last one, with no SAV between. Every second step also
  // breaks the SAV of line seq, so that count holds one SAV for two lines. Lines seq - 1 and seq
  // leave merged, line seq + 1 must leave with its own beats, line seq + 2 whole, and no line may
  // be dropped. The four lengths put the EAV of line seq + 2 8, 16, 24 and 0 bits past a word
  // boundary. Before the steps, the lock rises in line 1 ahead of its SAV, so the flywheel loads at
  // the EAV of line 2. The EAV of line 3 and the SAV of line 4 are damaged, so the only count since
  // the lock runs across the lost EAV when line 4, the first accepted, is written. Line 4 must leave
  // with its own beats and line 5 whole. Lane 1, another single, locks the same way without damage.
  // Its line 3, the first accepted, must leave whole, although its SAV comes past half the beats
  // between the SAV at which lane 1 aligned and its first EAV.
  task automatic run_damaged_eav_sav();
    int lengths[4] = '{125, 398, 251, 172};
    int damaged;
    logic [15:0] dropped_before;
    logic [15:0] mismatch_before;
    logic [15:0] dropped;
    logic [15:0] mismatch;
    for (int lane = 0; lane < 2; lane++) begin
      source_line_beats[lane] = lengths[0];
      source_hanc_beats[lane] = 50;
      source_gaps[lane] = '{1, 2, 1, 2, 1, 3};
      source_lock[lane] = 1'b0;
    end
    for (int seq = 0; seq < WATCH_LINES; seq++) watched_length[seq] = 0;
    trs_watch = 1'b1;
    start_traffic(2);

    // Lock about 8 beats into line 1, after 4 blanking beats and up to one beat of offset bits
    while (!source_lock[0] || !source_lock[1]) begin
      @(negedge clk_core);
      for (int lane = 0; lane < 2; lane++)
        if (line_first[lane].size() >= 2 && raw_cycle[lane].size() >= line_first[lane][1] + 13) source_lock[lane] = 1'b1;
    end
    while (source_next_seq[0] < 3) @(posedge clk_core);
    if (source_next_seq[0] != 3) fail("line 3 was built before its EAV was damaged");
    source_eav_word_error[0] = 1'b1;
    while (source_next_seq[0] < 4) @(posedge clk_core);
    if (source_next_seq[0] != 4) fail("line 4 was built before its SAV was damaged");
    source_damaged_sav[0] = 1'b1;
    read_watch_counters(dropped_before, mismatch_before);
    wait_line(0, 7);
    read_watch_counters(dropped, mismatch);
    $display("damaged_eav_sav: after the lock, lines of %0d beats, line 5's EAV %0d bits past a word boundary",
             lengths[0], 40 * lengths[0] % 32);
    for (int seq = 3; seq <= 6; seq++)
      if (watched_length[seq] == 0) $display("damaged_eav_sav: line %0d did not leave", seq);
      else $display("damaged_eav_sav: line %0d left with %0d beats, the last %h", seq, watched_length[seq], watched_last[seq]);
    $display("damaged_eav_sav: DROPPED_LINE +%0d, LN_MISMATCH +%0d", dropped - dropped_before, mismatch - mismatch_before);
    if (watched_length[4] != line_length[0][4])
      fail($sformatf("lane 0 line 4 left with %0d beats, the last %h, expected its own %0d", watched_length[4],
                     watched_last[4], line_length[0][4]));
    if (watched_length[5] != line_length[0][5])
      fail($sformatf("lane 0 line 5 left with %0d beats, expected %0d", watched_length[5], line_length[0][5]));
    if (dropped != dropped_before)
      fail($sformatf("lane 0 counted %0d DROPPED_LINE (%0d to %0d) after the lock, expected none",
                     dropped - dropped_before, dropped_before, dropped));
    if (!east.line_left[1][3]) fail("lane 1 line 3, the first after its lock, did not leave");

    for (int step = 0; step < 8; step++) begin
      damaged = 8 * step + 12;
      wait_line(0, damaged - 6);
      read_watch_counters(dropped_before, mismatch_before);
      while (source_next_seq[0] < damaged) @(posedge clk_core);
      if (source_next_seq[0] != damaged) fail($sformatf("line %0d was built before its EAV was damaged", damaged));
      source_eav_word_error[0] = 1'b1;
      source_damaged_sav[0] = step[0];
      while (source_next_seq[0] < damaged + 1) @(posedge clk_core);
      if (source_next_seq[0] != damaged + 1) fail($sformatf("line %0d was built before its SAV was damaged", damaged + 1));
      source_damaged_sav[0] = 1'b1;

      // The next frame's length goes in before its first line is built
      while (source_next_seq[0] < damaged + 4) @(posedge clk_core);
      if (source_next_seq[0] != damaged + 4) fail($sformatf("line %0d was built before its length was set", damaged + 4));
      if (step < 7) source_line_beats[0] = lengths[(step + 1) / 2];
      wait_line(0, damaged + 4);
      read_watch_counters(dropped, mismatch);

      $display("damaged_eav_sav: lines of %0d beats, SAV of line %0d %s, line %0d's EAV %0d bits past a word boundary",
               lengths[step / 2], damaged, step[0] ? "broken" : "right", damaged + 2, 40 * lengths[step / 2] % 32);
      for (int seq = damaged - 1; seq <= damaged + 3; seq++)
        if (watched_length[seq] == 0) $display("damaged_eav_sav: line %0d did not leave", seq);
        else $display("damaged_eav_sav: line %0d left with %0d beats, the last %h", seq, watched_length[seq],
                      watched_last[seq]);
      $display("damaged_eav_sav: DROPPED_LINE +%0d, LN_MISMATCH +%0d", dropped - dropped_before, mismatch - mismatch_before);

      // The merged line also carries the padding of line seq's SAV, which can add a beat
      if (watched_length[damaged - 1] < line_length[0][damaged - 1] + line_length[0][damaged])
        fail($sformatf("lane 0 line %0d left with %0d beats, expected at least %0d with line %0d merged", damaged - 1,
                       watched_length[damaged - 1], line_length[0][damaged - 1] + line_length[0][damaged], damaged));
      if (watched_length[damaged + 1] != line_length[0][damaged + 1])
        fail($sformatf("lane 0 line %0d left with %0d beats, the last %h, expected its own %0d", damaged + 1,
                       watched_length[damaged + 1], watched_last[damaged + 1], line_length[0][damaged + 1]));
      if (watched_length[damaged + 2] != line_length[0][damaged + 2])
        fail($sformatf("lane 0 line %0d left with %0d beats, expected %0d", damaged + 2, watched_length[damaged + 2],
                       line_length[0][damaged + 2]));
      if (dropped != dropped_before)
        fail($sformatf("lane 0 counted %0d DROPPED_LINE (%0d to %0d) around the damaged EAV of line %0d, expected none",
                       dropped - dropped_before, dropped_before, dropped, damaged));
    end
    stop_traffic();
    trs_watch = 1'b0;
    compare_status();
  endtask

  // line_fall: lane 0, a single, locked from the start, with beats in 60% of the cycles. Part A has
  // four steps. Lines of 300 to 400 beats, with the SAV at beat 12 to 41, fall at line seq (12 in
  // the first step) to less than half of that, and a wire error breaks the SAV of line seq. The EAV
  // of line seq + 1 then comes with no SAV since the last EAV, less than half the old line after
  // it. Line seq must leave with its own beats and lines seq + 1 to seq + 4 whole. Four long lines
  // lead to the next step. Part B has four steps on lines of one length each, 100 to 400 beats. The
  // first word of the EAV of lines seq and seq + 2 reads 0x3FE in C and Y, and wire errors break the
  // SAV of lines seq, seq + 2 and seq + 3. Lines seq - 1 and seq leave merged, and so do lines
  // seq + 1 and seq + 2. The EAV of line seq + 4 comes with no SAV since the last EAV, less than half
  // the count across the lost EAV after it. Line seq + 3 must leave with its own beats and lines
  // seq + 4 to seq + 6 whole. No line may be dropped. In each part the lengths put the EAV after the
  // line with the broken SAV 8, 16, 24 and 0 bits past a word boundary, once each.
  localparam int FALL_SEQ = 12;

  // Wait until line seq is the next to be built
  task automatic line_fall_build(int seq);
    while (source_next_seq[0] < seq) @(posedge clk_core);
    if (source_next_seq[0] != seq) fail($sformatf("line_fall: line %0d was built before its change was set", seq));
  endtask

  // Lines from first to last as they left: the one with the broken SAV with its own beats, the
  // later ones whole, and no line dropped since the last snapshot. A step's faults go in one
  // message, so that the checker's own leave room for every step's.
  task automatic line_fall_check(string name, int first, int broken, int last, inout logic [15:0] dropped,
                                 inout logic [15:0] mismatch, input string faults);
    logic [15:0] dropped_now;
    logic [15:0] mismatch_now;
    read_watch_counters(dropped_now, mismatch_now);
    for (int seq = first; seq <= last; seq++)
      if (watched_length[seq] == 0) $display("%s: line %0d did not leave", name, seq);
      else $display("%s: line %0d of %0d beats left with %0d, the last %h", name, seq, line_length[0][seq],
                    watched_length[seq], watched_last[seq]);
    $display("%s: DROPPED_LINE +%0d, LN_MISMATCH +%0d", name, dropped_now - dropped, mismatch_now - mismatch);
    if (watched_length[broken] != line_length[0][broken])
      faults = {faults, $sformatf(", line %0d left with %0d beats, the last %h, expected its own %0d", broken,
                                  watched_length[broken], watched_last[broken], line_length[0][broken])};
    for (int seq = broken + 1; seq <= last; seq++)
      if (watched_length[seq] == 0) faults = {faults, $sformatf(", line %0d did not leave", seq)};
      else if (watched_length[seq] != line_length[0][seq])
        faults = {faults, $sformatf(", line %0d left with %0d beats, expected %0d", seq, watched_length[seq],
                                    line_length[0][seq])};
    if (dropped_now != dropped)
      faults = {faults, $sformatf(", DROPPED_LINE +%0d (%0d to %0d), expected none", dropped_now - dropped, dropped,
                                  dropped_now)};
    if (faults != "") fail({name, ":", faults.substr(1, faults.len() - 1)});
    dropped = dropped_now;
    mismatch = mismatch_now;
  endtask

  // Each step sets the length of the next as soon as its own lines are in, so that the counter
  // reads, which last a few short lines, miss no change of the source
  task automatic run_line_fall();
    int falls[4][3] = '{'{381, 173, 20}, '{306, 147, 37}, '{302, 66, 8}, '{300, 100, 24}};
    int merges[4][2] = '{'{129, 20}, '{106, 14}, '{163, 40}, '{140, 9}};
    int seq;
    string name;
    string faults;
    logic [15:0] dropped;
    logic [15:0] mismatch;
    source_line_beats[0] = falls[0][0];
    source_hanc_beats[0] = falls[0][2];
    source_gaps[0] = '{1, 2, 1, 2, 1, 3};
    for (int line = 0; line < WATCH_LINES; line++) watched_length[line] = 0;
    trs_watch = 1'b1;
    start_traffic(1);
    wait_line(0, 6);
    read_watch_counters(dropped, mismatch);

    // Part A
    seq = FALL_SEQ;
    for (int step = 0; step < 4; step++) begin
      name = $sformatf("line_fall %0d to %0d", falls[step][0], falls[step][1]);
      line_fall_build(seq);
      source_line_beats[0] = falls[step][1];
      source_damaged_sav[0] = 1'b1;
      wait_line(0, seq + 6);
      line_fall_build(seq + 7);
      source_line_beats[0] = step < 3 ? falls[step + 1][0] : merges[0][0];
      source_hanc_beats[0] = step < 3 ? falls[step + 1][2] : merges[0][1];
      $display("%s: SAV at beat %0d, line %0d's EAV %0d bits past a word boundary", name, falls[step][2] + 4, seq + 1,
               40 * falls[step][1] % 32);
      line_fall_check(name, seq - 1, seq, seq + 4, dropped, mismatch, "");
      seq += 11;
    end

    // Part B
    for (int step = 0; step < 4; step++) begin
      name = $sformatf("line_fall %0d merged", merges[step][0]);
      for (int line = seq; line <= seq + 3; line++) begin
        if (line == seq + 1) continue;
        line_fall_build(line);
        source_eav_word_error[0] = line != seq + 3;
        source_damaged_sav[0] = 1'b1;
      end
      wait_line(0, seq + 8);
      if (step < 3) begin
        line_fall_build(seq + 9);
        source_line_beats[0] = merges[step + 1][0];
        source_hanc_beats[0] = merges[step + 1][1];
      end
      $display("%s: SAV at beat %0d, line %0d's EAV %0d bits past a word boundary", name, merges[step][1] + 4, seq + 4,
               40 * merges[step][0] % 32);
      faults = "";
      for (int line = seq - 1; line <= seq + 1; line += 2)
        if (watched_length[line] < line_length[0][line] + line_length[0][line + 1])
          faults = {faults, $sformatf(", line %0d left with %0d beats, expected at least %0d with line %0d merged", line,
                                      watched_length[line], line_length[0][line] + line_length[0][line + 1], line + 1)};
      line_fall_check(name, seq - 1, seq + 3, seq + 6, dropped, mismatch, faults);
      seq += 13;
    end
    stop_traffic();
    trs_watch = 1'b0;
    compare_status();
  endtask

  // hold_drain: bursts of holds of 1 to 3 cycles, 1 to 5 cycles apart, that start at varied points
  // of the lines, then holds that start in a release cycle and in the cycle after it. Every lane
  // must drain at most 4 beats after each edge that samples the hold, and lose or repeat none.
  task automatic hold_pulses();
    int lengths[7] = '{1, 2, 3, 1, 3, 2, 1};
    int gaps[9] = '{1, 4, 2, 5, 3, 1, 2, 5, 3};
    int released[3] = '{0, 2, 4};
    int pulse;
    pulse = 0;
    for (int burst = 0; burst < 10; burst++) begin
      settle_lanes(0, LANES - 1, 3);
      @(negedge clk_core);
      for (int count = 0; count < 6 + burst % 3; count++) begin
        xp_hold = 1'b1;
        repeat (lengths[pulse % 7]) @(negedge clk_core);
        xp_hold = 1'b0;
        repeat (gaps[pulse % 9]) @(negedge clk_core);
        pulse++;
      end
      wait_cycles(70 + 29 * (burst % 5));
    end
    for (int count = 0; count < 12; count++) begin
      settle_lanes(0, LANES - 1, 3);
      do @(negedge clk_core); while (!lane_released[released[count % 3]]);
      if (count % 2 == 1) @(negedge clk_core);
      xp_hold = 1'b1;
      repeat (lengths[count % 7]) @(negedge clk_core);
      xp_hold = 1'b0;
    end
    settle_lanes(0, LANES - 1, 3);
  endtask

  // Lines of 80 words against a threshold of 72, and of 140 words on lanes 2 and 3, so that their
  // buffers hold less than two lines. A short hold comes first, then one that meets a BREAK head,
  // then forced_release_order_after_relock, the two holds of late_wait_through_long_hold, and
  // hold_drain last.
  task automatic run_hold();
    int pair_line;
    int late_line;
    logic [15:0] dropped;
    for (int lane = 0; lane < LANES; lane++) source_line_beats[lane] = 64;
    source_line_beats[2] = 112;
    source_line_beats[3] = 112;
    source_start_cycle[3] = 20;
    write_register(REG_THRESHOLD, 16'h0048);
    configure(4'b01_01, 16'h0444);
    start_traffic();
    wait_line(0, 6);
    while (beat_at_pins(0) < 40) @(posedge clk_core);
    settle_lanes(0, LANES - 1, 3);
    @(negedge clk_core) xp_hold = 1'b1;
    wait_cycles(6);
    @(negedge clk_core) xp_hold = 1'b0;

    // Lane 1 is cut just after a release, and the hold lets lane 0 pass the threshold on its next
    // line. Lane 1 ends the line short, and its BREAK head is removed in the cycle in which lane 0
    // could already force the next line, which must wait one more cycle.
    wait_line(0, 9);
    do @(posedge clk_core); while (!lane_released[0]);
    loosen_lanes(0, LANES - 1, 1, 5);
    @(negedge clk_core);
    source_lock[1] = 1'b0;
    xp_hold = 1'b1;
    wait_cycles(6);
    @(negedge clk_core) source_lock[1] = 1'b1;
    wait_cycles(194);
    @(negedge clk_core) xp_hold = 1'b0;

    // forced_release_order_after_relock: lane 4, the pair's reference, is cut late in a line and
    // relocks within it, so it drops the next two lines, which lane 5 keeps. A hold until lane 4's
    // next line passes the threshold makes the group force a line. The two older lines of lane 5
    // must leave first, with lane 4 substituted, and then lane 4's line with lane 5's.
    wait_line(4, 15);
    do @(posedge clk_core); while (!lane_released[4]);
    pair_line = seq_at_pins(4);
    while (beat_at_pins(4) < 48) @(posedge clk_core);
    loosen_lanes(0, LANES - 1, 2, 12);
    @(negedge clk_core);
    source_lock[4] = 1'b0;
    xp_hold = 1'b1;
    wait_cycles(8);
    @(negedge clk_core) source_lock[4] = 1'b1;
    while (seq_at_pins(4) < pair_line + 3 || beat_at_pins(4) < 58) @(posedge clk_core);
    @(negedge clk_core) xp_hold = 1'b0;

    // late_wait_through_long_hold: a hold from a release of the pair of lanes 2 and 3 lasts until
    // lane 2, which leads, drops its next line at a full buffer. Lane 2 then holds only the line
    // after, and lane 3 the older one, which is forced out with lane 2 substituted
    // (forced_release_order_after_full_buffer). A second hold keeps lane 2's buffer full while its
    // next EAVs come, and ends so that the first line it takes afterwards carries the awaited
    // marker one frame on. That line must be accepted.
    wait_line(2, seq_at_pins(2) + 3);
    do @(posedge clk_core); while (!lane_released[2]);
    late_line = seq_at_pins(2);
    loosen_lanes(0, LANES - 1, 1, 24);
    dropped = model_counters[16*(8*2 + DROPPED_LINE) +: 16];
    @(negedge clk_core) xp_hold = 1'b1;
    while (model_counters[16*(8*2 + DROPPED_LINE) +: 16] == dropped) @(posedge clk_core);
    @(negedge clk_core) xp_hold = 1'b0;
    do @(posedge clk_core); while (!lane_released[2]);
    @(negedge clk_core) xp_hold = 1'b1;
    while (seq_at_pins(2) < late_line + 7 || beat_at_pins(2) < 25) @(posedge clk_core);
    @(negedge clk_core) xp_hold = 1'b0;
    loosen_lanes(0, LANES - 1, 8, 8);
    wait_line(0, seq_at_pins(0) + 14);
    hold_pulses();
    wait_line(0, seq_at_pins(0) + 4);
    stop_traffic();
    compare_status();
    expect_counter_at_least(1, SHORT_LINE, 1);
    expect_counter_at_least(5, LONG_LINE, 1);
    expect_counter_at_least(4, SUBST_LINE, 2);
    expect_counter_at_least(2, DROPPED_LINE, 2);
    expect_counter_at_least(2, SUBST_LINE, 1);
    if (counter_read[2][LATE_LINE] != 0) fail("lane 2 refused a line as late after the long hold");
  endtask

  task automatic run_regroup();
    int released_seq;
    int cut_seq;
    int relock_seq;
    int singles;
    logic [15:0] pid_status;
    for (int lane = 0; lane < LANES; lane++) source_line_beats[lane] = 200;
    configure(4'b01_01, 16'h0144);
    start_traffic();
    wait_line(0, 4);
    forever begin
      @(posedge clk_core);
      if (lane_released[0] || lane_released[2]) begin
        wait_cycles(2);
        if (lane_in_line[0] && lane_in_line[2] && (seq_at_pins(0) % 8) inside {3, 4}) break;
      end
    end
    released_seq = seq_at_pins(0);
    write_register(REG_GROUP_MODE, 16'h0006);
    write_register(REG_LANE_POSITION, upper_pair(16'h01E4));
    for (int lane = 0; lane < 4; lane++) source_pid_link[lane] = 2'(lane);
    if (!lane_in_line[0] || !lane_in_line[2]) fail("regrouping write did not land mid-line");
    wait_line(0, released_seq + 8);
    if (east.kind_lines[2] < 4) fail($sformatf("%0d lines left as a 2SI quad", east.kind_lines[2]));

    // regroup_after_lost_lane: lane 3 is cut early in a line and stays down, and the quad becomes
    // four singles. The write lands while the quad still sends that line, so that the design and
    // the model apply it in the same cycle. The quad still ends its line, so lanes 0 to 2 must
    // leave as singles within three lines while lane 3 is down, and lane 3 joins as a single once
    // it relocks.
    cut_seq = seq_at_pins(3) + 1;
    wait_line(3, cut_seq);
    while (beat_at_pins(3) < 20) @(posedge clk_core);
    loosen_lanes(0, 3, 1, 3);
    source_lock[3] = 1'b0;
    singles = east.kind_lines[0];
    // The position fields keep the quad's 1 to 3, which a single link ignores, so each single's
    // payload ID with link 0 must agree (single_position_in_payload_id).
    configure(4'b01_00, 16'h01E4);
    for (int lane = 0; lane < 4; lane++) source_pid_link[lane] = 2'd0;
    if (!lane_in_line[0]) fail("the quad ended its line before the regrouping write came back");
    wait_line(0, cut_seq + 4);
    for (int lane = 0; lane < 3; lane++)
      if (east.last_seq[lane] < cut_seq + 3)
        fail($sformatf("lane %0d did not leave as a single while lane 3 was down (line %0d)", lane, east.last_seq[lane]));
    if (east.kind_lines[0] < singles + 6)
      fail($sformatf("%0d single lines while lane 3 was down", east.kind_lines[0] - singles));
    while (beat_at_pins(3) < 100) @(posedge clk_core);
    source_lock[3] = 1'b1;
    relock_seq = seq_at_pins(3);
    loosen(3, relock_seq - 1, relock_seq + 3);
    wait_line(3, relock_seq + 5);
    if (east.last_seq[3] < relock_seq + 4)
      fail($sformatf("lane 3 did not leave as a single after its relock (line %0d)", east.last_seq[3]));
    stop_traffic();
    compare_status();
    read_register(REG_PID_STATUS, pid_status);
    if (pid_status[3:0] != 4'h0) fail($sformatf("PID_STATUS %h: a single disagreed with link 0", pid_status));
  endtask

  // Lines of 200 words stay longer than THRESHOLD at its reset value, which holds after the reset
  task automatic run_core_reset();
    logic [15:0] value;
    for (int lane = 0; lane < LANES; lane++) source_line_beats[lane] = 160;
    write_register(REG_THRESHOLD, 16'h0090);
    configure(4'b01_10, 16'h0172);
    start_traffic();
    wait_line(0, 8);
    while (beat_at_pins(0) < 40) @(posedge clk_core);
    loosen_lanes(0, LANES - 1, 2, 1);
    fork
      core_reset(600);
      begin
        wait_cycles(20);
        register_access(1'b0, REG_THRESHOLD, 16'h0000, 1'b1, value);
        expect_register(REG_ID, ID_VALUE);
        expect_register(REG_RING_STATUS, 16'h0001);
        register_access(1'b1, REG_LANE_POSITION, 16'h00FF, 1'b1, value);
      end
    join
    @(posedge clk_core);
    @(posedge clk_core);
    expect_register(REG_GROUP_MODE, 16'h0000);
    loosen_lanes(0, LANES - 1, 2, 6);
    expect_configuration();
    expect_register(REG_RING_STATUS, 16'h0000);
    wait_line(0, seq_at_pins(0) + 8);
    stop_traffic();
    compare_status();
  endtask

  task automatic run_ring_reset();
    write_register(REG_THRESHOLD, 16'h0068);
    configure(4'b01_10, 16'h0172);
    start_traffic();
    wait_line(0, 8);
    @(negedge clk_ring);
    #(ring_period_ns / 4.0);
    rst_ring_n = 1'b0;
    repeat (10) @(posedge clk_ring);
    @(negedge clk_ring);
    #(ring_period_ns / 4.0);
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    expect_register(REG_GROUP_MODE, 16'h0006);
    expect_configuration();
    wait_line(0, seq_at_pins(0) + 6);
    stop_traffic();
    compare_status();
  endtask

  task automatic run_registers();
    logic [15:0] value;
    logic [39:0] answer;
    bit got;
    int delay;

    // Ring registers and reset values
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_RING_STATUS, 16'h0000);
    expect_register(REG_CONTROL, 16'h0000);
    expect_register(REG_ERROR, 16'h0000);
    expect_configuration();
    expect_register(REG_LOCK_STATUS, 16'h0000);
    expect_register(REG_PID_STATUS, 16'h0000);

    // Every configuration bit written and read back, unlisted bits ignored
    write_register(REG_LANE_ENABLE, 16'hFF5A);
    expect_register(REG_LANE_ENABLE, 16'hFF5A & LANE_BITS);
    write_register(REG_LANE_ENABLE, 16'h00A5);
    expect_register(REG_LANE_ENABLE, 16'h00A5 & LANE_BITS);
    write_register(REG_GROUP_MODE, 16'hFFF6);
    expect_register(REG_GROUP_MODE, 16'hFFF6 & 16'(GROUP_MODE_BITS));
    write_register(REG_GROUP_MODE, 16'h0009);
    expect_register(REG_GROUP_MODE, 16'h0009 & 16'(GROUP_MODE_BITS));
    write_register(REG_LANE_POSITION, 16'h5AC3);
    expect_register(REG_LANE_POSITION, 16'h5AC3 & POSITION_BITS);
    write_register(REG_LANE_POSITION, 16'hA53C);
    expect_register(REG_LANE_POSITION, 16'hA53C & POSITION_BITS);
    write_register(REG_LANE_POSITION_HI, 16'hFFFF);
    expect_register(REG_LANE_POSITION_HI, 16'h0000);
    write_register(REG_THRESHOLD, 16'hFF5A);
    expect_register(REG_THRESHOLD, 16'h005A);
    write_register(REG_THRESHOLD, 16'h00A5);
    expect_register(REG_THRESHOLD, 16'h00A5);
    write_register(REG_SUBST_LIMIT, 16'hFFF5);
    expect_register(REG_SUBST_LIMIT, 16'h0005);
    write_register(REG_SUBST_LIMIT, 16'h000A);
    expect_register(REG_SUBST_LIMIT, 16'h000A);
    write_register(REG_LOST_LANE_ENABLE, 16'hFFEA);
    expect_register(REG_LOST_LANE_ENABLE, 16'(16'hFFEA & ((1 << LOST_BITS) - 1)));
    write_register(REG_LOST_LANE_ENABLE, 16'h0015);
    expect_register(REG_LOST_LANE_ENABLE, 16'(16'h0015 & ((1 << LOST_BITS) - 1)));
    write_register(REG_LOCK_STATUS, 16'hFFFF);
    write_register(REG_PID_STATUS, 16'hFFFF);
    write_register(REG_ERROR, 16'hFFFF);
    expect_register(REG_LOCK_STATUS, 16'h0000);
    expect_register(REG_PID_STATUS, 16'h0000);
    expect_register(REG_ERROR, 16'h0000);
    expect_register(REG_CONTROL, 16'h0000);

    // Command bits other than write, done and refused come back as sent
    register_access(1'b1, REG_THRESHOLD, 16'h00C3, 1'b0, value, 8'h54);
    register_access(1'b0, REG_THRESHOLD, 16'h0000, 1'b0, value, 8'h28);
    if (value != 16'h00C3) fail($sformatf("THRESHOLD reads %h after a write with extra command bits", value));

    // A frame for a node further on is forwarded in the next cycle
    ring.send_frame(40'h05_A5_0B_12_34);
    ring.wait_answer(40, answer, delay, got);
    if (!got || answer != 40'h04_A5_0B_12_34 || delay != 1)
      fail($sformatf("forwarded frame %h after %0d cycles", answer, delay));

    // A frame that arrives while the node is sending is lost
    ring.send_frame(40'h01_80_08_00_11);
    ring.send_frame(40'h00_80_08_00_22);
    ring.wait_answer(40, answer, delay, got);
    if (!got || answer != 40'h00_80_08_00_11) fail($sformatf("forwarded frame %h", answer));
    ring.wait_answer(40, answer, delay, got);
    if (got) fail($sformatf("frame sent during forwarding was answered: %h", answer));
    expect_register(REG_THRESHOLD, 16'h00C3);

    // Traffic with one lane disabled and one without lock
    write_register(REG_THRESHOLD, 16'h0070);
    write_register(REG_SUBST_LIMIT, 16'h0008);
    write_register(REG_LOST_LANE_ENABLE, 16'h0000);
    write_register(REG_LANE_ENABLE, 16'h001F);
    configure(4'b00_01, 16'h0044);
    source_lock[4] = 1'b0;
    start_traffic();
    wait_line(0, 10);
    expect_register(REG_LOCK_STATUS, 16'(model_lock_status));
    if (model_lock_status != 6'h0F) fail($sformatf("model LOCK_STATUS %h", model_lock_status));
    wait_line(0, 16);
    stop_traffic();

    // Snapshot, then snapshot and clear, then counters from zero
    compare_status();
    write_register(REG_CONTROL, 16'h0003);
    wait_cycles(4);
    for (int lane = 0; lane < LANES; lane++)
      for (int counter = 0; counter < 8; counter++)
        expect_register(REG_COUNTERS + 8'(8 * lane + counter), counter_read[lane][counter]);
    compare_status();
    for (int lane = 0; lane < LANES; lane++)
      for (int counter = 0; counter < 8; counter++)
        if (counter_read[lane][counter] != 0) fail($sformatf("lane %0d counter %0d not cleared", lane, counter));
  endtask

  // pid_lines: lanes 0 and 1 form a dual whose links carry a payload ID on every line, lane 1 8 to
  // 28 cycles ahead of lane 0. Both links change their format at one line while both lanes are
  // locked, and again two lines after lane 0 has lost its lock for eight lines, once with
  // LOST_LANE_ENABLE bit 0 clear and once with it set. The links agree line by line, so neither
  // lane may count PID_MISMATCH or show its PID_STATUS bit at any point. The run ends with every
  // lane running, first as duals on every pair and then with quads, and wrong formats on the lanes
  // that are not a base.
  localparam int PID_LINE_BEATS = 160;

  // The checksum is the first Y word of beat 10
  localparam int PID_CHECKSUM_WORD = 20;

  bit pid_monitor = 1'b0;
  int pid_model_cycles = 0;
  int pid_model_first = -1;
  int pid_model_total = 0;
  int pid_reads = 0;
  int pid_reads_set = 0;
  int pid_status_cycle = -1;
  logic [15:0] pid_status_seen = 16'h0000;
  logic [15:0] pid_status_union = 16'h0000;
  logic [15:0] pid_counts_before[LANES];

  // Duals that a step watches, from lanes 0 and 1 on: one in pid_lines, all of them in pid_frames
  int pid_pairs = 1;

  function automatic logic [LANES-1:0] pid_lanes();
    return LANES'((1 << (2 * pid_pairs)) - 1);
  endfunction

  function automatic logic [LANES-1:0] pid_second_lanes();
    return pid_lanes() & LANES'({LANES / 2{2'b10}});
  endfunction

  // Cycles in which the model shows a PID_STATUS bit of a watched dual
  always @(negedge clk_core) begin
    if (pid_monitor && (model_pid_status & pid_lanes()) != '0) begin
      if (pid_model_cycles == 0) pid_model_first = cycle;
      pid_model_cycles++;
      pid_model_total++;
    end
  end

  // The given links take the format from the given line on
  function automatic void pid_format_from(int seq, logic [7:0] format, logic [LANES-1:0] lanes = pid_lanes());
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) continue;
      if (source_next_seq[lane] > seq)
        fail($sformatf("lane %0d: line %0d was built before its format change", lane, seq));
      source_pid_switch_seq[lane] = seq;
      source_pid_switch_format[lane] = format;
      source_pid_switch[lane] = 1'b1;
    end
  endfunction

  // First line that no watched source has built yet
  function automatic int pid_next_line();
    int seq;
    seq = 0;
    for (int lane = 0; lane < 2 * pid_pairs; lane++) if (source_next_seq[lane] > seq) seq = source_next_seq[lane];
    return seq;
  endfunction

  // PID_STATUS read over the ring in a loop until the lane is at the given line
  task automatic pid_watch(int lane, int seq);
    logic [15:0] value;
    while (seq_at_pins(lane) < seq) begin
      read_register(REG_PID_STATUS, value);
      pid_reads++;
      if (value != 16'h0000) begin
        if (pid_reads_set == 0) begin
          pid_status_seen = value;
          pid_status_cycle = cycle;
        end
        pid_status_union |= value;
        pid_reads_set++;
      end
    end
  endtask

  task automatic pid_mismatch_counts(output logic [15:0] counts[LANES]);
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < LANES; lane++) begin
      counts[lane] = '0;
      if (lane < 2 * pid_pairs) read_register(REG_COUNTERS + 8'(8 * lane + PID_MISMATCH), counts[lane]);
    end
  endtask

  task automatic pid_step_begin();
    pid_mismatch_counts(pid_counts_before);
    pid_reads = 0;
    pid_reads_set = 0;
    pid_status_union = 16'h0000;
    pid_status_cycle = -1;
    pid_model_cycles = 0;
    pid_model_first = -1;
  endtask

  // A step may plant wrong formats on the second lane of each watched dual. Their bits must then be
  // seen set during the step and be clear again at the end.
  task automatic pid_step_end(string name, int wrong = 0);
    logic [15:0] counts[LANES];
    logic [15:0] value;
    int added[LANES];
    pid_mismatch_counts(counts);
    for (int lane = 0; lane < 2 * pid_pairs; lane++) begin
      added[lane] = int'(counts[lane]) - int'(pid_counts_before[lane]);
      if (lane % 2 == 1)
        $display("%s: PID_MISMATCH +%0d on lane %0d and +%0d on lane %0d", name, added[lane - 1], lane - 1,
                 added[lane], lane);
    end
    $display("%s: PID_STATUS set in %0d of %0d reads, in the model for %0d cycles", name, pid_reads_set, pid_reads,
             pid_model_cycles);
    for (int lane = 0; lane < 2 * pid_pairs; lane++)
      if (added[lane] != (lane % 2 == 1 ? wrong : 0))
        fail($sformatf("%s: lane %0d counted PID_MISMATCH %0d, expected %0d", name, lane, added[lane],
                       lane % 2 == 1 ? wrong : 0));
    if (wrong == 0) begin
      if (pid_reads_set != 0)
        fail($sformatf("%s: PID_STATUS read %h in cycle %0d and set in %0d of %0d reads, expected clear", name,
                       pid_status_seen, pid_status_cycle, pid_reads_set, pid_reads));
      if (pid_model_cycles != 0)
        fail($sformatf("%s: the model's PID_STATUS was set for %0d cycles from cycle %0d", name, pid_model_cycles,
                       pid_model_first));
    end else begin
      if (pid_reads_set == 0 || pid_status_union != 16'(pid_second_lanes()))
        fail($sformatf("%s: PID_STATUS read %h in %0d of %0d reads, expected %h", name, pid_status_union,
                       pid_reads_set, pid_reads, 16'(pid_second_lanes())));
      if (pid_model_cycles == 0) fail($sformatf("%s: the model's PID_STATUS was never set", name));
      read_register(REG_PID_STATUS, value);
      if (value != 16'h0000) fail($sformatf("%s: PID_STATUS reads %h at the end, expected clear", name, value));
    end
  endtask

  // Both links change their format at one line while both lanes are locked. A line below 0 is the
  // first that neither source has built.
  task automatic pid_format_change(string name, int seq, logic [7:0] format);
    int lead;
    pid_step_begin();
    if (seq < 0) seq = pid_next_line();
    pid_format_from(seq, format);
    pid_watch(0, seq + 3);
    lead = arrival_cycle(0, seq, PID_CHECKSUM_WORD) - arrival_cycle(1, seq, PID_CHECKSUM_WORD);
    $display("%s: lane 1 ahead of lane 0 by %0d cycles at the checksum of line %0d", name, lead, seq);
    if (lead < 8 || lead > 28) fail($sformatf("%s: lane 1 ahead by %0d cycles at line %0d, not 8 to 28", name, lead, seq));
    pid_step_end(name);
  endtask

  // Lane 0 loses its lock at beat 50 of a line and gets it back at beat 50 eight lines later.
  // Both links take the new format two lines after the loss.
  task automatic pid_lost_lane(string name, logic [7:0] format);
    int seq;
    int reads;
    int reads_set;
    int model_cycles;
    pid_step_begin();
    seq = seq_at_pins(0) + 1;
    pid_watch(0, seq);
    while (beat_at_pins(0) < 50) @(posedge clk_core);
    loosen_lanes(0, 1, 1, 1);
    source_lock[0] = 1'b0;
    pid_format_from(seq + 2, format);
    reads = pid_reads;
    reads_set = pid_reads_set;
    model_cycles = pid_model_cycles;
    pid_watch(0, seq + 8);
    while (beat_at_pins(0) < 50) @(posedge clk_core);
    source_lock[0] = 1'b1;
    reads = pid_reads - reads;
    reads_set = pid_reads_set - reads_set;
    model_cycles = pid_model_cycles - model_cycles;
    $display("%s: lane 0 away from line %0d to %0d, PID_STATUS set in %0d of %0d reads, in the model for %0d cycles",
             name, seq, seq + 8, reads_set, reads, model_cycles);
    if (reads == 0) fail($sformatf("%s: PID_STATUS was not read while lane 0 was away", name));
    if (reads_set != 0)
      fail($sformatf("%s: PID_STATUS set in %0d of %0d reads while lane 0 was away, expected clear", name, reads_set,
                     reads));
    loosen_lanes(0, 1, 3, 4);
    settle_lanes(0, 1, 8);
    pid_watch(0, seq + 12);
    pid_step_end(name);
  endtask

  // Lanes with a base other than themselves under the given grouping
  function automatic logic [LANES-1:0] pid_non_base(logic [2*QUADS-1:0] mode);
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++)
      case (mode[2*(lane/4) +: 2])
        2'd0:    lanes[lane] = 1'b0;
        2'd1:    lanes[lane] = lane % 2 != 0;
        default: lanes[lane] = lane % 4 != 0;
      endcase
    return lanes;
  endfunction

  // PID_STATUS read in a loop until every lane is at the given line, with the bits seen set
  task automatic pid_poll(int seq, output logic [15:0] seen, output int reads);
    logic [15:0] value;
    seen = 16'h0000;
    reads = 0;
    for (int lane = 0; lane < LANES; lane++)
      while (seq_at_pins(lane) < seq) begin
        read_register(REG_PID_STATUS, value);
        seen |= value;
        reads++;
      end
  endtask

  // Wrong formats: the core restarts with every lane running under the given grouping. From line 2
  // the links of the lanes that are not a base carry format 0x8A while the bases keep 0x89, until
  // every lane has reached line 5. Each of those lanes must count PID_MISMATCH and show its
  // PID_STATUS bit, no base may, and the bits must clear once the formats agree again.
  task automatic pid_wrong_formats(string name, logic [2*QUADS-1:0] mode, logic [15:0] position);
    logic [LANES-1:0] others;
    logic [15:0] value;
    logic [15:0] expected;
    logic [15:0] seen;
    logic [15:0] seen_wrong;
    int reads;
    int reads_wrong;
    int restore_seq;
    string counts;

    restart_bench();
    others = pid_non_base(mode);
    for (int lane = 0; lane < LANES; lane++) source_pid_every_line[lane] = 1'b1;
    write_register(REG_THRESHOLD, 16'h0040);
    configure(mode, position);
    pid_format_from(2, 8'h8A, others);
    start_traffic();

    // Formats agree in lines 0 and 1
    pid_poll(1, seen, reads);
    if (seen != 16'h0000) fail($sformatf("%s: PID_STATUS %h before the wrong formats", name, seen));

    // Wrong on every lane that has a base
    pid_poll(5, seen_wrong, reads_wrong);
    if (seen_wrong != 16'(others))
      fail($sformatf("%s: PID_STATUS bits %b seen in %0d reads of the wrong formats, expected %b", name,
                     seen_wrong[LANES-1:0], reads_wrong, others));

    // Formats agree again
    restore_seq = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (source_next_seq[lane] > restore_seq) restore_seq = source_next_seq[lane];
    pid_format_from(restore_seq, 8'h89, others);
    pid_poll(restore_seq + 1, seen, reads);
    if ((seen & ~16'(others)) != 16'h0000) fail($sformatf("%s: PID_STATUS %h shows a base lane", name, seen));
    pid_poll(restore_seq + 2, seen, reads);
    if (seen != 16'h0000 || reads == 0)
      fail($sformatf("%s: PID_STATUS bits %b seen in %0d reads after the formats agreed again", name,
                     seen[LANES-1:0], reads));
    stop_traffic();

    // PID_MISMATCH and PID_STATUS against the model
    write_register(REG_CONTROL, 16'h0001);
    counts = "";
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(REG_COUNTERS + 8'(8 * lane + PID_MISMATCH), value);
      expected = model_counters[16*(8*lane + PID_MISMATCH) +: 16];
      counts = {counts, $sformatf(" %0d", value)};
      if (value != expected)
        fail($sformatf("%s: lane %0d counted PID_MISMATCH %0d, model %0d", name, lane, value, expected));
      if (others[lane] && value == 0)
        fail($sformatf("%s: lane %0d carried a wrong format and counted no PID_MISMATCH", name, lane));
      if (!others[lane] && value != 0) fail($sformatf("%s: base lane %0d counted PID_MISMATCH %0d", name, lane, value));
    end
    expect_register(REG_PID_STATUS, 16'(model_pid_status));
    if (model_pid_status != '0) fail($sformatf("%s: the model's PID_STATUS %b at the end", name, model_pid_status));
    $display("%s: PID_STATUS %b in %0d reads up to line %0d, clear in %0d reads after, PID_MISMATCH by lane%s",
             name, seen_wrong[LANES-1:0], reads_wrong, restore_seq - 1, reads, counts);

    for (int lane = 0; lane < LANES; lane++) begin
      source_pid_every_line[lane] = 1'b0;
      source_pid_switch[lane] = 1'b0;
    end
  endtask

  task automatic run_pid_lines();
    int gaps[$];
    logic [15:0] value;

    // Lane 0 takes 60% of the cycles. Lane 1 runs faster for 108 beats and slower for 54, at the
    // same mean, so that its lead drifts between 9 and 27 cycles over the run.
    for (int lane = 0; lane < 2; lane++) begin
      source_line_beats[lane] = PID_LINE_BEATS;
      source_frame_lines[lane] = 16;
      source_pid_every_line[lane] = 1'b1;
    end
    source_gaps[0] = '{1, 2, 2};
    for (int index = 0; index < 54; index++) begin
      gaps.push_back(1);
      gaps.push_back(2);
    end
    for (int index = 0; index < 54; index++) gaps.push_back(2);
    source_gaps[1] = gaps;
    source_start_cycle[0] = 18;
    configure(4'b00_01, 16'h0044);
    start_traffic(2);
    pid_monitor = 1'b1;

    // Both lanes locked
    pid_format_change("format 0x8A from line 14", 14, 8'h8A);
    pid_format_change("format 0x89 again", -1, 8'h89);

    // Lane 0 lost, with the pair's bit clear and then set
    pid_lost_lane("lane 0 lost, LOST_LANE_ENABLE clear", 8'h8A);
    pid_format_change("format 0x89 again", -1, 8'h89);
    write_register_now(REG_LOST_LANE_ENABLE, 16'h0001);
    pid_lost_lane("lane 0 lost, LOST_LANE_ENABLE set", 8'h8A);
    stop_traffic();
    compare_status();

    // Whole run, from the counters since reset
    for (int lane = 0; lane < 2; lane++)
      if (counter_read[lane][PID_MISMATCH] != 0)
        fail($sformatf("lane %0d counted PID_MISMATCH %0d over the run, expected 0", lane,
                       counter_read[lane][PID_MISMATCH]));
    read_register(REG_PID_STATUS, value);
    if (value != 16'h0000) fail($sformatf("PID_STATUS reads %h at the end, expected clear", value));
    if (pid_model_total != 0) fail($sformatf("the model's PID_STATUS was set for %0d cycles over the run", pid_model_total));

    // Sources back to one payload ID a frame for a run that follows
    pid_monitor = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      source_pid_every_line[lane] = 1'b0;
      source_pid_switch[lane] = 1'b0;
    end

    // Wrong formats on the lanes that have a base, as duals on every pair, then with the quads
    pid_wrong_formats("wrong formats, duals", 4'b01_01, 16'h0444);
    pid_wrong_formats("wrong formats, quads", LANES == 8 ? 4'b11_10 : 4'b01_10, 16'h04E4);
  endtask

  // pid_frames: every pair of lanes forms a dual whose links carry one payload ID a frame, on line 10
  // at beat 6, as ST 352 places it in a progressive frame. When the lane ahead brings the packet of a
  // new frame, the other lane's last packet has the same line number but is a frame old. First the
  // second lane of each dual runs 8 to 28 cycles ahead, on lines of 160 beats and frames of 12 lines,
  // then 8 to 28 cycles behind, on lines of 100 beats and frames of 19 lines. In each order both
  // links change their format from the fourth frame, which must count nothing, and one link alone
  // carries another format for one frame, which the second lane must count once. With the second
  // lanes behind, the bases also miss their packet in the frame of a format change, and both links
  // change again in the next frame. Every dual runs as the first does, so the check of each lane is
  // used both ways.
  localparam int PID_FRAME_LINE = 10;

  // First line of the first frame that no watched source has begun
  function automatic int pid_next_frame();
    int seq;
    seq = pid_next_line();
    while (line_number_of(0, seq) != 1) seq++;
    return seq;
  endfunction

  // Cycles by which the second lane of a dual is ahead of its base at the checksum of the payload ID
  // of the frame
  function automatic int pid_frame_lead(int base, int frame_seq);
    return arrival_cycle(base, frame_seq + PID_FRAME_LINE - 1, PID_CHECKSUM_WORD)
         - arrival_cycle(base + 1, frame_seq + PID_FRAME_LINE - 1, PID_CHECKSUM_WORD);
  endfunction

  task automatic pid_frame_lead_check(string name, int frame_seq, int later_lane);
    int lead;
    for (int base = 0; base < 2 * pid_pairs; base += 2) begin
      lead = later_lane == 0 ? pid_frame_lead(base, frame_seq) : -pid_frame_lead(base, frame_seq);
      $display("%s: lane %0d %s lane %0d by %0d cycles at the payload ID of the frame from line %0d", name,
               base + 1, later_lane == 0 ? "ahead of" : "behind", base, lead, frame_seq);
      if (lead < 8 || lead > 28)
        fail($sformatf("%s: lane %0d %s by %0d cycles, not 8 to 28", name, base + 1,
                       later_lane == 0 ? "ahead" : "behind", lead));
    end
  endtask

  // Both links change their format from the frame that starts at the given line, and the frame after
  // it is watched as well
  task automatic pid_frame_change(string name, int seq, logic [7:0] format, int later_lane);
    int frame;
    pid_step_begin();
    frame = source_frame_lines[0];
    pid_format_from(seq, format);
    pid_watch(later_lane, seq + frame + PID_FRAME_LINE + 1);
    pid_frame_lead_check(name, seq, later_lane);
    pid_step_end(name);
  endtask

  // One link alone carries the format for the next frame, and the one before it again after
  task automatic pid_frame_alone(string name, int lane, logic [7:0] format, int later_lane);
    int seq;
    int frame;
    logic [7:0] previous;
    logic [LANES-1:0] lanes;
    pid_step_begin();
    seq = pid_next_frame();
    frame = source_frame_lines[0];
    previous = source_pid_format[lane];
    lanes = lane == 1 ? pid_second_lanes() : pid_lanes() & ~pid_second_lanes();
    pid_format_from(seq, format, lanes);
    pid_watch(later_lane, seq + 1);
    pid_format_from(seq + frame, previous, lanes);
    pid_watch(later_lane, seq + frame + PID_FRAME_LINE + 1);
    pid_frame_lead_check(name, seq, later_lane);
    pid_step_end(name, 1);
  endtask

  // With the second lanes behind, the bases send no payload ID in the next frame, whose format both
  // links change. Both change again in the frame after, so that a second lane's packet of the frame
  // without one must not be compared with the base's packet of the next frame either.
  task automatic pid_frame_missing(string name, logic [7:0] format, logic [7:0] next_format);
    int seq;
    int frame;
    pid_step_begin();
    seq = pid_next_frame();
    frame = source_frame_lines[0];
    for (int base = 0; base < 2 * pid_pairs; base += 2) source_pid_ln[base] = 0;
    pid_format_from(seq, format);
    pid_watch(1, seq + PID_FRAME_LINE + 1);
    for (int base = 0; base < 2 * pid_pairs; base += 2) source_pid_ln[base] = PID_FRAME_LINE;
    pid_format_from(seq + frame, next_format);
    pid_watch(1, seq + frame + PID_FRAME_LINE + 1);
    pid_frame_lead_check(name, seq + frame, 1);
    pid_step_end(name);
  endtask

  // PID_MISMATCH and PID_STATUS of the duals at the end of a traffic phase, against the model and
  // against the one planted disagreement on each second lane
  task automatic pid_frames_totals(string name);
    logic [15:0] value;
    stop_traffic();
    compare_status();
    for (int lane = 0; lane < 2 * pid_pairs; lane++) begin
      $display("%s: PID_MISMATCH %0d on lane %0d since the reset", name, counter_read[lane][PID_MISMATCH], lane);
      if (counter_read[lane][PID_MISMATCH] != (lane % 2 == 1 ? 1 : 0))
        fail($sformatf("%s: lane %0d counted PID_MISMATCH %0d since the reset, expected %0d", name, lane,
                       counter_read[lane][PID_MISMATCH], lane % 2 == 1 ? 1 : 0));
    end
    read_register(REG_PID_STATUS, value);
    if (value != 16'h0000) fail($sformatf("%s: PID_STATUS reads %h at the end, expected clear", name, value));
  endtask

  // Every pair as a dual with a payload ID on line 10 of every frame, all lanes at 60% of the
  // cycles. The lane ahead runs faster for 108 beats and slower for 54, and the later one 1, 2, 2, so
  // that the lead drifts between about 9 and 27 cycles. Each second lane starts 9 cycles after its
  // base, and the base is held back another 18 when it is the later lane.
  task automatic pid_frames_setup(int beats, int lines, int later_lane);
    int skew[8] = '{0, 9, 4, 17, 2, 13, 3, 14};
    int gaps[$];
    pid_pairs = LANES / 2;
    for (int index = 0; index < 54; index++) begin
      gaps.push_back(1);
      gaps.push_back(2);
    end
    for (int index = 0; index < 54; index++) gaps.push_back(2);
    for (int lane = 0; lane < LANES; lane++) begin
      source_line_beats[lane] = beats;
      source_frame_lines[lane] = lines;
      source_pid_ln[lane] = PID_FRAME_LINE;
      source_gaps[lane] = lane % 2 == later_lane ? '{1, 2, 2} : gaps;
    end

    // start_traffic's own skews, brought to 9 cycles within each pair
    for (int base = 0; base < LANES; base += 2) begin
      source_start_cycle[base] = skew[base + 1] - skew[base] - 9 + (later_lane == 0 ? 18 : 0);
      source_start_cycle[base + 1] = 0;
    end
    write_register(REG_THRESHOLD, 16'h0040);
    configure(4'b01_01, 16'h0444);
    start_traffic();
    pid_monitor = 1'b1;
  endtask

  task automatic run_pid_frames();
    // Second lanes ahead
    pid_frames_setup(160, 12, 0);
    pid_frame_change("second lanes ahead, format 0x89 for three frames and 0x8A from the fourth", 3 * 12, 8'h8A, 0);
    pid_frame_alone("second lanes ahead, format 0x8B on them for one frame", 1, 8'h8B, 0);
    pid_frames_totals("second lanes ahead");
    pid_monitor = 1'b0;

    // Second lanes behind
    restart_bench();
    pid_frames_setup(100, 19, 1);
    pid_frame_change("second lanes behind, format 0x89 for three frames and 0x8A from the fourth", 3 * 19, 8'h8A, 1);
    pid_frame_missing("second lanes behind, no base packet in a change to 0x89", 8'h89, 8'h8A);
    pid_frame_alone("second lanes behind, format 0x8B on the bases for one frame", 0, 8'h8B, 1);
    pid_frames_totals("second lanes behind");
    pid_monitor = 1'b0;
    pid_pairs = 1;
  endtask

  // The next test of a run starts as the run did: the core in reset, the sources idle and their
  // histories, the checker and the configuration cleared
  task automatic restart_bench();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    xp_hold = 1'b0;
    source_defaults();
    config_reset_values();
    wait_cycles(20);
    clear_history();
    east.restart();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);
  endtask

  // Per-group configuration apply, on quad 1 at 8 lanes and quad 0 at 6. Lines of 1,100 beats (1080p)
  // take about 2,000 cycles at 55% valid, and a lane's 256 words last about 370 of them. The
  // quad's groups start their lines apart, and each write changes the group whose lines start last,
  // just after it has released one, so that the untouched groups reach their next line start while
  // it is still in line.
  localparam int APPLY_BASE = LANES == 8 ? 4 : 0;
  localparam int APPLY_LINE_CYCLES = 2000;

  int beat_gap[LANES];
  int longest_gap[LANES];

  // Longest gap between beats on each output lane
  always @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_gap[lane] = xp_valid[lane] ? 0 : beat_gap[lane] + 1;
      if (beat_gap[lane] > longest_gap[lane]) longest_gap[lane] = beat_gap[lane];
    end
  end

  // The quad under test in the given kind, and every other quad or pair as duals
  task automatic apply_configure(logic [1:0] kind);
    logic [15:0] mode;
    logic [15:0] position;
    mode = 16'h0005;
    mode[2*(APPLY_BASE/4) +: 2] = kind;
    position = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (kind != 2'd0 || lane / 4 != APPLY_BASE / 4) position[2*lane +: 2] = 2'(lane % 2);
    write_register(REG_GROUP_MODE, mode);
    write_register(REG_LANE_POSITION, position);
    for (int lane = 0; lane < LANES; lane++)
      source_pid_link[lane] = link_number(cfg_group_mode[2*(lane/4) +: 2], cfg_lane_position[2*lane +: 2]);
  endtask

  task automatic read_apply_counters(logic [LANES-1:0] lanes, output int dropped[LANES], output int short[LANES]);
    logic [15:0] value;
    write_register(REG_CONTROL, 16'h0001);
    for (int lane = 0; lane < LANES; lane++) begin
      dropped[lane] = 0;
      short[lane] = 0;
      if (!lanes[lane]) continue;
      read_register(REG_COUNTERS + 8'(8 * lane + DROPPED_LINE), value);
      dropped[lane] = int'(value);
      read_register(REG_COUNTERS + 8'(8 * lane + SHORT_LINE), value);
      short[lane] = int'(value);
    end
  endtask

  // One write for the touched lanes, after a release of the trigger lane's group (or at once), then
  // four lines of the quad. Each untouched lane must send all four lines and count no DROPPED_LINE
  // or SHORT_LINE, and the checker holds their words to the latency limit. In revisions A and B the
  // write makes the whole quad wait, and each untouched lane loses the given number of lines, each
  // counted as DROPPED_LINE. Their latency is then not checked.
  task automatic apply_step(string name, logic [LANES-1:0] touched, logic [LANES-1:0] untouched, int trigger,
                            logic [7:0] address, logic [15:0] data, int lost);
    int first[LANES];
    int dropped_before[LANES];
    int short_before[LANES];
    int dropped[LANES];
    int short[LANES];
    int missing;
    int base;
    read_apply_counters(untouched, dropped_before, short_before);
    if (trigger >= 0) do @(posedge clk_core); while (!lane_released[trigger]);
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane] = seq_at_pins(lane);
      longest_gap[lane] = 0;
      east.group_latency_max[lane] = 0;
      if (touched[lane]) loosen(lane, first[lane] - 1, first[lane] + 6);
      if (untouched[lane] && !GROUP_APPLY) loosen(lane, first[lane], first[lane] + 2);
    end
    write_register_now(address, data);
    $display("cycle %0d: %s write %h", cycle, name, data);
    for (int lane = APPLY_BASE; lane < APPLY_BASE + 4; lane++) wait_line(lane, first[lane] + 5);
    read_apply_counters(untouched, dropped, short);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!untouched[lane]) continue;
      base = lane - lane % (cfg_group_mode[2*(lane/4) +: 2] == 2'd0 ? 1 : 2);
      missing = 0;
      for (int seq = first[lane]; seq < first[lane] + 4; seq++)
        if (!east.line_left[lane][seq]) begin
          missing++;
          $display("%s: lane %0d line %0d, at the pins from cycle %0d, did not leave", name, lane, seq,
                   arrival_cycle(lane, seq, 0));
        end
      $display("%s: lane %0d had no beat for up to %0d cycles, sent %0d of lines %0d to %0d, DROPPED_LINE +%0d, SHORT_LINE +%0d, latency up to %0d cycles",
               name, lane, longest_gap[lane], 4 - missing, first[lane], first[lane] + 3,
               dropped[lane] - dropped_before[lane], short[lane] - short_before[lane], east.group_latency_max[base]);
      if (GROUP_APPLY && east.group_latency_max[base] == 0)
        fail($sformatf("%s: no word of lane %0d's group was timed", name, lane));
      if (missing != lost)
        fail($sformatf("%s: lane %0d lost %0d of lines %0d to %0d, expected %0d", name, lane, missing, first[lane],
                       first[lane] + 3, lost));
      if (dropped[lane] - dropped_before[lane] != lost)
        fail($sformatf("%s: lane %0d counted %0d DROPPED_LINE, expected %0d", name, lane,
                       dropped[lane] - dropped_before[lane], lost));
      if (short[lane] != short_before[lane])
        fail($sformatf("%s: lane %0d counted %0d SHORT_LINE", name, lane, short[lane] - short_before[lane]));
    end
  endtask

  // Two duals whose lines start half a line apart. The second dual's last lane is disabled, enabled
  // again, and then the dual's lanes swap positions.
  task automatic run_group_duals();
    logic [LANES-1:0] touched;
    logic [LANES-1:0] untouched;
    logic [15:0] position;
    int lost;
    touched = LANES'(4'b1100) << APPLY_BASE;
    untouched = LANES'(4'b0011) << APPLY_BASE;
    lost = GROUP_APPLY ? 0 : 1;
    for (int lane = 0; lane < LANES; lane++) source_line_beats[lane] = 1100;
    apply_configure(2'd1);
    source_start_cycle[APPLY_BASE + 2] = APPLY_LINE_CYCLES / 2;
    source_start_cycle[APPLY_BASE + 3] = APPLY_LINE_CYCLES / 2;
    start_traffic();
    wait_line(APPLY_BASE + 2, 4);
    apply_step("LANE_ENABLE clear", touched, untouched, APPLY_BASE + 2, REG_LANE_ENABLE,
               LANE_BITS & ~(16'h0001 << (APPLY_BASE + 3)), lost);
    apply_step("LANE_ENABLE set", touched, untouched, -1, REG_LANE_ENABLE, LANE_BITS, 0);
    position = 16'(cfg_lane_position);
    position[2*(APPLY_BASE + 2) +: 4] = 4'b0001;
    source_pid_link[APPLY_BASE + 2] = 2'd1;
    source_pid_link[APPLY_BASE + 3] = 2'd0;
    apply_step("LANE_POSITION", touched, untouched, APPLY_BASE + 2, REG_LANE_POSITION, position, lost);
    stop_traffic();
    compare_status();
  endtask

  // Four singles whose lines start a quarter of a line apart, and a position write for the last
  task automatic run_group_singles();
    logic [15:0] position;
    for (int lane = 0; lane < LANES; lane++) source_line_beats[lane] = 1100;
    apply_configure(2'd0);
    for (int lane = 1; lane < 4; lane++) source_start_cycle[APPLY_BASE + lane] = lane * APPLY_LINE_CYCLES / 4;
    start_traffic();
    wait_line(APPLY_BASE + 3, 4);
    position = 16'(cfg_lane_position);
    position[2*(APPLY_BASE + 3) +: 2] = 2'd1;
    apply_step("LANE_POSITION", LANES'(4'b1000) << APPLY_BASE, LANES'(4'b0111) << APPLY_BASE, APPLY_BASE + 3,
               REG_LANE_POSITION, position, GROUP_APPLY ? 0 : 1);
    stop_traffic();
    compare_status();
  endtask

  // mode_restore: a GROUP_MODE write for every quad is taken back while the quads wait for it, and
  // one dual of each quad, held at its line start by that wait, has a position change of its own
  // pending. In the derivative that dual applies its positions in its first cycle without the mode
  // change and releases in the next, before the quad's other dual ends its line. In revisions A and
  // B it waits for the whole quad, longer than its buffers last, and drops the line. The change sets
  // or clears bit 1 of one lane's field, which a dual ignores, so that only that lane's field waits,
  // and the lanes take turns.
  task automatic mode_restore_step(int changed);
    logic [15:0] mode;
    logic [15:0] position;
    int first[LANES];
    int dropped_before[LANES];
    int short_before[LANES];
    int dropped[LANES];
    int short[LANES];
    int missing;
    logic [LANES-1:0] held_lanes;
    int held;
    bit waiting;
    held = changed & 2;
    held_lanes = '0;
    for (int lane = held; lane < 4 * (LANES / 4); lane += 4) held_lanes[lane +: 2] = 2'b11;
    read_apply_counters(held_lanes, dropped_before, short_before);

    // Both writes land while the held duals are still in line
    do @(posedge clk_core); while (!lane_released[held ^ 2]);
    for (int lane = 0; lane < 4 * (LANES / 4); lane++) begin
      first[lane] = seq_at_pins(lane);
      loosen(lane, first[lane] - 1, first[lane] + 3);
    end
    mode = 16'(cfg_group_mode);
    write_register_now(REG_GROUP_MODE, LANES == 8 ? 16'h0000 : mode & 16'hFFFC);
    position = 16'(cfg_lane_position);
    for (int lane = changed; lane < 4 * (LANES / 4); lane += 4) position[2*lane + 1] = ~position[2*lane + 1];
    write_register_now(REG_LANE_POSITION, position);
    for (int lane = held; lane < 4 * (LANES / 4); lane += 4)
      if (!lane_in_line[lane]) fail($sformatf("the dual of lane %0d ended its line before the writes landed", lane));

    // The held duals stop at their line starts, and the mode is restored
    do begin
      @(posedge clk_core);
      waiting = 1'b0;
      for (int lane = held; lane < 4 * (LANES / 4); lane += 4) if (lane_in_line[lane]) waiting = 1'b1;
    end while (waiting);
    wait_cycles(20);
    write_register_now(REG_GROUP_MODE, mode);
    for (int lane = 0; lane < 4 * (LANES / 4); lane++) wait_line(lane, first[lane] + 5);
    read_apply_counters(held_lanes, dropped, short);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!held_lanes[lane]) continue;
      missing = 0;
      for (int seq = first[lane]; seq < first[lane] + 4; seq++) if (!east.line_left[lane][seq]) missing++;
      $display("mode_restore: lane %0d sent %0d of lines %0d to %0d, DROPPED_LINE +%0d", lane, 4 - missing,
               first[lane], first[lane] + 3, dropped[lane] - dropped_before[lane]);
      if (missing != (GROUP_APPLY ? 0 : 1) || dropped[lane] - dropped_before[lane] != (GROUP_APPLY ? 0 : 1))
        fail($sformatf("mode_restore: lane %0d lost %0d lines and counted %0d DROPPED_LINE", lane, missing,
                       dropped[lane] - dropped_before[lane]));
    end
  endtask

  // Lines of 600 beats, the second dual of each quad 550 cycles behind the first
  task automatic run_mode_restore();
    for (int lane = 0; lane < LANES; lane++) begin
      source_line_beats[lane] = 600;
      if (lane < 4 * (LANES / 4) && lane % 4 >= 2) source_start_cycle[lane] = 550;
    end
    apply_configure(2'd1);
    start_traffic();
    wait_line(2, 4);
    for (int changed = 0; changed < 4; changed++) mode_restore_step(changed);
    stop_traffic();
    compare_status();
  endtask

  // Watchdog
  initial begin
    #(1ms);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    source_defaults();
    clear_history();
    config_reset_values();
    void'($value$plusargs("test=%s", test_name));
    #(100.0);
    rst_ring_n = 1'b1;
    #(47.0);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    // A run may name several tests, separated by commas
    for (int first = 0, last = 0; first < test_name.len(); first = last + 1) begin
      last = first;
      while (last < test_name.len() && test_name[last] != ",") last++;
      if (first > 0) restart_bench();
      run_name = test_name.substr(first, last - 1);

      // Each test runs in a fork, so that it becomes a C++ function of its own in Verilator's
      // model. Every task is inlined into its process, and the functions then compile side by side.
      case (run_name)
        "workload":         fork run_workload(); join
        "quads":            fork run_quads(); join
        "lagging":          fork run_lagging(); join
        "late_lock":        fork run_late_lock(); join
        "relock_frame":     fork run_relock_frame(); join
        "frame_shorten":    fork run_frame_shorten(); join
        "lock_loss":        fork run_lock_loss(); join
        "short_long":       fork run_short_long(); join
        "line_numbers":     fork run_line_numbers(); join
        "line_one":         fork run_line_one(); join
        "errors":           fork run_errors(); join
        "damaged_eav":      fork run_damaged_eav(); join
        "damaged_eav_sav":  fork run_damaged_eav_sav(); join
        "line_fall":        fork run_line_fall(); join
        "hold":             fork run_hold(); join
        "regroup":          fork run_regroup(); join
        "pid_frames":       fork run_pid_frames(); join
        "core_reset":       fork run_core_reset(); join
        "ring_reset":       fork run_ring_reset(); join
        "registers":        fork run_registers(); join
        "pid_lines":        fork run_pid_lines(); join
        "group_duals":      fork run_group_duals(); join
        "group_singles":    fork run_group_singles(); join
        "mode_restore":     fork run_mode_restore(); join
        default:            fail({"unknown test ", run_name});
      endcase

      east.cut_all();
      if (ring.received.size() != 0) fail($sformatf("%0d ring frames came back unasked", ring.received.size()));
      $display("lines %0d, substituted %0d, beats %0d, timed words %0d, largest latency %0d",
               east.lines_checked, east.lines_substituted, east.beats_checked, east.latency_words,
               east.latency_max);
      if (east.lines_checked < 10) fail($sformatf("only %0d lines checked", east.lines_checked));
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule

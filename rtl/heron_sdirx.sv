// Heron-SDIRX top: lane front ends, skew buffers, group aligners, crossbar and ring slave
module heron_sdirx #(
  parameter int LANES = 6
) (
  input  logic                 clk_core,
  input  logic                 clk_ring,
  input  logic                 rst_core_n,
  input  logic                 rst_ring_n,

  // west, PHY lanes
  input  logic [40*LANES-1:0]  phy_data,
  input  logic [LANES-1:0]     phy_valid,
  input  logic [LANES-1:0]     phy_lock,

  // east, crosspoint
  output logic [40*LANES-1:0]  xp_data,
  output logic [LANES-1:0]     xp_valid,
  output logic [LANES-1:0]     xp_sol,
  output logic [5*LANES-1:0]   xp_tag,
  input  logic                 xp_hold,

  // south, register ring
  input  logic [7:0]           ring_rx_data,
  input  logic                 ring_rx_strobe,
  output logic [7:0]           ring_tx_data,
  output logic                 ring_tx_strobe,

  // south, test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [16:0]          scan_in,
  output logic [16:0]          scan_out
);

  localparam int QUADS = LANES / 4;
  localparam int GROUP_BITS = 2 * ((LANES + 3) / 4);
  localparam int LOST_BITS = LANES / 2 + LANES / 4;

  // resets, released in their own domains
  logic core_reset_n;
  // The ring reset also enters a synchronizer in the core domain, as the handshake requires.
  /* verilator lint_off SYNCASYNCNET */
  logic ring_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // Chains are stitched in the layout, which connects scan_in and drives scan_out.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;

  // configuration
  logic [LANES-1:0]        lane_enable;
  logic [GROUP_BITS-1:0]   group_mode;
  logic [2*LANES-1:0]      lane_position;
  logic [7:0]              threshold;
  logic [3:0]              subst_limit;
  // Revision B enables are stored and read back only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LOST_BITS-1:0]    lost_lane_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  // front ends
  logic [LANES-1:0]        beat_valid;
  logic [LANES-1:0][39:0]  beat;
  logic [LANES-1:0]        beat_trs0;
  logic [LANES-1:0]        beat_trs1;
  logic [LANES-1:0]        trs_eav;
  logic [LANES-1:0][10:0]  eav_marker;
  logic [LANES-1:0]        eav_loaded;
  logic [LANES-1:0][10:0]  frame_length;
  logic [LANES-1:0][10:0]  frame_length_minus_one;
  logic [LANES-1:0][10:0]  group_frame_length;
  logic [LANES-1:0][10:0]  group_frame_length_minus_one;
  logic [LANES-1:0][10:0]  line_number;
  logic [LANES-1:0]        locked;
  logic [LANES-1:0]        lock_lost;
  logic [LANES-1:0]        ln_mismatch;
  logic [LANES-1:0]        crc_error;

  // payload ID
  logic [LANES-1:0]        pid_valid;
  logic [8*LANES-1:0]      pid_format;
  logic [2*LANES-1:0]      pid_link;
  logic [LANES-1:0]        pid_status;
  logic [LANES-1:0]        pid_mismatch;

  // skew buffers and read side
  logic [LANES-1:0][8:0]   visible_pointer;
  logic [LANES-1:0][1:0]   visible_added;
  logic [LANES-1:0]        head_valid;
  logic [LANES-1:0]        head_eav;
  logic [LANES-1:0][8:0]   head_address;
  logic [LANES-1:0][10:0]  head_marker;
  logic [LANES-1:0]        next_head_valid;
  logic [LANES-1:0][8:0]   next_head_address;
  logic [LANES-1:0][10:0]  next_head_marker;
  logic [LANES-1:0][1:0][10:0] next_head_following;
  logic [LANES-1:0]        eav_resolve;
  logic [LANES-1:0][10:0]  resolve_marker;
  logic [LANES-1:0]        resolve_wait_match;
  logic [LANES-1:0][31:0]  read_word;
  logic [LANES-1:0]        late_line;
  logic [LANES-1:0]        dropped_line;
  logic [LANES-1:0][8:0]   read_pointer;
  logic [LANES-1:0]        read_enable;
  logic [LANES-1:0][7:0]   read_address;
  logic [LANES-1:0]        pop;
  logic [LANES-1:0]        table_two_free;
  logic [LANES-1:0]        late_match;
  logic [LANES-1:0]        subst_line;
  logic [LANES-1:0]        short_line;
  logic [LANES-1:0]        long_line;
  logic [LANES-1:0]        error_set;
  logic [LANES-1:0]        record_valid;
  logic [LANES-1:0]        record_release;
  logic [LANES-1:0]        record_black;
  logic [LANES-1:0][1:0]   record_kind;
  logic [LANES-1:0][1:0]   record_position;
  logic                    hold;

  // counter k of lane i at bit 8i+k
  logic [8*LANES-1:0]      counter_event;

  for (genvar i = 0; i < LANES; i++) begin : u_lane
    lane_frontend u_frontend (
      .clk         (clk_core),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .lane_enable (lane_enable[i]),
      .phy_data    (phy_data[40*i+:40]),
      .phy_valid   (phy_valid[i]),
      .phy_lock    (phy_lock[i]),
      .group_frame_length (group_frame_length[i]),
      .beat_valid  (beat_valid[i]),
      .beat        (beat[i]),
      .beat_trs0   (beat_trs0[i]),
      .beat_trs1   (beat_trs1[i]),
      .trs_eav     (trs_eav[i]),
      .eav_marker  (eav_marker[i]),
      .eav_loaded  (eav_loaded[i]),
      .frame_length (frame_length[i]),
      .frame_length_minus_one (frame_length_minus_one[i]),
      .line_number (line_number[i]),
      .locked      (locked[i]),
      .lock_lost   (lock_lost[i]),
      .ln_mismatch (ln_mismatch[i]),
      .crc_error   (crc_error[i])
    );

    payload_id_reader u_pid_reader (
      .clk        (clk_core),
      .rst_n      (core_reset_n),
      .beat_valid (beat_valid[i]),
      .beat       (beat[i]),
      .locked     (locked[i]),
      .pid_valid  (pid_valid[i]),
      .pid_format (pid_format[8*i+:8]),
      .pid_link   (pid_link[2*i+:2])
    );

    skew_buffer u_skew (
      .clk               (clk_core),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .beat_valid        (beat_valid[i]),
      .beat              (beat[i]),
      .beat_trs0         (beat_trs0[i]),
      .beat_trs1         (beat_trs1[i]),
      .trs_eav           (trs_eav[i]),
      .eav_marker        (eav_marker[i]),
      .eav_loaded        (eav_loaded[i]),
      .lock_lost         (lock_lost[i]),
      .frame_length      (group_frame_length[i]),
      .frame_length_minus_one (group_frame_length_minus_one[i]),
      .read_pointer      (read_pointer[i]),
      .read_enable       (read_enable[i]),
      .read_address      (read_address[i]),
      .pop               (pop[i]),
      .late_match        (late_match[i]),
      .resolve_wait_match (resolve_wait_match[i]),
      .visible_pointer   (visible_pointer[i]),
      .visible_added     (visible_added[i]),
      .head_valid        (head_valid[i]),
      .head_eav          (head_eav[i]),
      .head_address      (head_address[i]),
      .head_marker       (head_marker[i]),
      .next_head_valid   (next_head_valid[i]),
      .next_head_address (next_head_address[i]),
      .next_head_marker  (next_head_marker[i]),
      .next_head_following (next_head_following[i]),
      .read_word         (read_word[i]),
      .table_two_free    (table_two_free[i]),
      .eav_resolve       (eav_resolve[i]),
      .resolve_marker    (resolve_marker[i]),
      .late_line         (late_line[i]),
      .dropped_line      (dropped_line[i])
    );

    assign counter_event[8*i+:8] = {pid_mismatch[i], dropped_line[i], long_line[i], short_line[i],
                                    subst_line[i], late_line[i], crc_error[i], ln_mismatch[i]};
  end

  // Frame length of each lane's group
  // Every lane of a group gives its markers with the F of the group's lowest lane that has learnt
  // one, so the lanes wrap together even where one of them has not learnt F yet.
  logic [LANES/2-1:0][10:0]  pair_frame_length;
  logic [LANES/2-1:0][10:0]  pair_frame_length_minus_one;
  logic [QUADS-1:0][10:0]    quad_frame_length;
  logic [QUADS-1:0][10:0]    quad_frame_length_minus_one;

  always_comb begin
    for (int pair = 0; pair < LANES / 2; pair++) begin
      if (frame_length[2*pair] != 11'd0) begin
        pair_frame_length[pair] = frame_length[2*pair];
        pair_frame_length_minus_one[pair] = frame_length_minus_one[2*pair];
      end else begin
        pair_frame_length[pair] = frame_length[2*pair+1];
        pair_frame_length_minus_one[pair] = frame_length_minus_one[2*pair+1];
      end
    end

    for (int quad = 0; quad < QUADS; quad++) begin
      if (pair_frame_length[2*quad] != 11'd0) begin
        quad_frame_length[quad] = pair_frame_length[2*quad];
        quad_frame_length_minus_one[quad] = pair_frame_length_minus_one[2*quad];
      end else begin
        quad_frame_length[quad] = pair_frame_length[2*quad+1];
        quad_frame_length_minus_one[quad] = pair_frame_length_minus_one[2*quad+1];
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (group_mode[2*(lane/4)] == 1'b0 && group_mode[2*(lane/4)+1] == 1'b0) begin
        group_frame_length[lane] = frame_length[lane];
        group_frame_length_minus_one[lane] = frame_length_minus_one[lane];
      end else if (group_mode[2*(lane/4)+1] == 1'b0 || lane / 4 >= QUADS) begin
        group_frame_length[lane] = pair_frame_length[lane/2];
        group_frame_length_minus_one[lane] = pair_frame_length_minus_one[lane/2];
      end else begin
        group_frame_length[lane] = quad_frame_length[lane/4];
        group_frame_length_minus_one[lane] = quad_frame_length_minus_one[lane/4];
      end
    end
  end

  payload_id_check #(
    .LANES (LANES)
  ) u_pid_check (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .pid_valid     (pid_valid),
    .pid_format    (pid_format),
    .pid_link      (pid_link),
    .line_number   (line_number),
    .line_known    (eav_loaded),
    .eav_beat      (trs_eav),
    .group_mode    (group_mode),
    .lane_position (lane_position),
    .pid_status    (pid_status),
    .pid_mismatch  (pid_mismatch)
  );

  // group aligners: one a quad, and a two-lane one for the last pair at 6 or 10 lanes
  for (genvar q = 0; q < (LANES + 2) / 4; q++) begin : u_quad
    localparam int BASE = 4 * q;
    localparam int SIZE = (q < QUADS) ? 4 : 2;

    group_aligner #(
      .LANES (SIZE)
    ) u_aligner (
      .clk               (clk_core),
      .rst_n             (core_reset_n),
      .hold              (hold),
      .lane_enable       (lane_enable[BASE+:SIZE]),
      .group_mode        (group_mode[2*q+:2]),
      .lane_position     (lane_position[2*BASE+:2*SIZE]),
      .threshold         (threshold),
      .subst_limit       (subst_limit),
      .locked            (locked[BASE+:SIZE]),
      .visible_pointer   (visible_pointer[BASE+:SIZE]),
      .visible_added     (visible_added[BASE+:SIZE]),
      .head_valid        (head_valid[BASE+:SIZE]),
      .head_eav          (head_eav[BASE+:SIZE]),
      .head_address      (head_address[BASE+:SIZE]),
      .head_marker       (head_marker[BASE+:SIZE]),
      .next_head_valid   (next_head_valid[BASE+:SIZE]),
      .next_head_address (next_head_address[BASE+:SIZE]),
      .next_head_marker  (next_head_marker[BASE+:SIZE]),
      .next_head_following (next_head_following[BASE+:SIZE]),
      .table_two_free    (table_two_free[BASE+:SIZE]),
      .eav_beat          (trs_eav[BASE+:SIZE]),
      .eav_marker        (eav_marker[BASE+:SIZE]),
      .eav_resolve       (eav_resolve[BASE+:SIZE]),
      .resolve_marker    (resolve_marker[BASE+:SIZE]),
      .read_pointer      (read_pointer[BASE+:SIZE]),
      .read_enable       (read_enable[BASE+:SIZE]),
      .read_address      (read_address[BASE+:SIZE]),
      .pop               (pop[BASE+:SIZE]),
      .late_match        (late_match[BASE+:SIZE]),
      .resolve_wait_match (resolve_wait_match[BASE+:SIZE]),
      .subst_line        (subst_line[BASE+:SIZE]),
      .short_line        (short_line[BASE+:SIZE]),
      .long_line         (long_line[BASE+:SIZE]),
      .error_set         (error_set[BASE+:SIZE]),
      .record_valid      (record_valid[BASE+:SIZE]),
      .record_release    (record_release[BASE+:SIZE]),
      .record_black      (record_black[BASE+:SIZE]),
      .record_kind       (record_kind[BASE+:SIZE]),
      .record_position   (record_position[BASE+:SIZE])
    );
  end

  lane_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .record_release   (record_release),
    .record_black     (record_black),
    .record_kind      (record_kind),
    .record_position  (record_position),
    .read_word        (read_word),
    .xp_hold          (xp_hold),
    .hold             (hold),
    .xp_data          (xp_data),
    .xp_valid         (xp_valid),
    .xp_sol           (xp_sol),
    .xp_tag           (xp_tag)
  );

  ring_slave #(
    .LANES (LANES)
  ) u_ring (
    .clk_ring         (clk_ring),
    .rst_ring_n       (ring_reset_n),
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .ring_rx_data     (ring_rx_data),
    .ring_rx_strobe   (ring_rx_strobe),
    .ring_tx_data     (ring_tx_data),
    .ring_tx_strobe   (ring_tx_strobe),
    .lane_enable      (lane_enable),
    .group_mode       (group_mode),
    .lane_position    (lane_position),
    .threshold        (threshold),
    .subst_limit      (subst_limit),
    .lost_lane_enable (lost_lane_enable),
    .lock_status      (locked),
    .pid_status       (pid_status),
    .error_set        (error_set),
    .counter_event    (counter_event)
  );

endmodule

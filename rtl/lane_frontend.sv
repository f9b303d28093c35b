// Lane front end. The raw PHY beat is NRZI decoded and descrambled ahead of
// the input register, using the last ten raw bits of the previous valid beat.
// The next stage searches the 80-bit window of the last two beats for a TRS at
// 40 offsets and emits the beat at the offset of the last TRS found, so every
// TRS starts a beat. The line checks and the line number flywheel sit beside
// the data path in line_flywheel and never hold it.
module lane_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic [39:0] phy_data,
  input  logic        phy_valid,
  input  logic        phy_lock,
  input  logic [10:0] group_frame_length,

  // aligned beats
  output logic        beat_valid,
  output logic [39:0] beat,
  output logic        beat_trs0,
  output logic        beat_trs1,
  output logic        trs_eav,
  output logic [10:0] eav_marker,
  output logic        eav_loaded,
  output logic [10:0] frame_length,
  output logic [10:0] frame_length_minus_one,
  output logic [10:0] line_number,
  output logic        locked,
  output logic        lock_lost,

  // counter events
  output logic        ln_mismatch,
  output logic        crc_error
);

  localparam logic [39:0] TRS_PATTERN = 40'h00000_FFFFF;

  // NRZI decoding and descrambling
  logic [9:0]  history;
  logic [49:0] raw;
  logic [48:0] nrzi;
  logic [39:0] descrambled;

  assign raw = {phy_data, history};

  always_comb begin
    for (int k = 0; k < 49; k++) begin
      nrzi[k] = raw[k + 1] ^ raw[k];
    end
    for (int k = 0; k < 40; k++) begin
      descrambled[k] = nrzi[k + 9] ^ nrzi[k + 5] ^ nrzi[k];
    end
  end

  // Input register
  logic        input_clk;
  logic [39:0] current;
  logic        current_valid;
  logic        lock_previous;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (phy_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      history <= '0;
    end else begin
      current <= descrambled;
      history <= phy_data[39:30];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      locked <= 1'b0;
      lock_previous <= 1'b0;
    end else begin
      current_valid <= phy_valid;
      locked <= phy_lock & lane_enable;
      lock_previous <= locked;
    end
  end

  assign lock_lost = lock_previous & ~locked;

  // Previous beat
  logic        previous_clk;
  logic [39:0] previous;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (current_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else begin
      previous <= current;
    end
  end

  // TRS search
  // Two matches of the pattern less than 40 bits apart would contradict each
  // other, so at most one offset matches and the match vector is one-hot.
  logic [79:0] window;
  logic [39:0] match;
  logic [5:0]  match_offset;
  logic        previous_valid;
  logic        aligned;
  logic        after_trs0;
  logic [5:0]  offset;
  logic        step;
  logic        found;

  assign window = {current, previous};

  always_comb begin
    match_offset = '0;
    for (int j = 0; j < 40; j++) begin
      match[j] = window[j +: 40] == TRS_PATTERN;
      match_offset = match_offset | (match[j] ? 6'(j) : 6'd0);
    end
  end

  assign step = locked & current_valid;
  assign found = step & previous_valid & ~after_trs0 & (|match);

  // Alignment
  logic [39:0] shifted;

  assign shifted = 40'(window >> offset);

  assign beat_valid = found | (step & aligned);
  assign beat_trs0 = found;
  assign beat_trs1 = step & after_trs0;
  assign beat = found ? TRS_PATTERN : shifted;
  assign trs_eav = beat_trs1 & shifted[26];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      aligned <= 1'b0;
      after_trs0 <= 1'b0;
      offset <= '0;
    end else if (!locked) begin
      previous_valid <= 1'b0;
      aligned <= 1'b0;
      after_trs0 <= 1'b0;
    end else if (current_valid) begin
      previous_valid <= 1'b1;
      after_trs0 <= found;
      if (found) begin
        aligned <= 1'b1;
        offset <= match_offset;
      end
    end
  end

  // Line checks and flywheel
  line_flywheel u_flywheel (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .locked       (locked),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .beat_trs0    (beat_trs0),
    .beat_trs1    (beat_trs1),
    .trs_eav      (trs_eav),
    .group_frame_length (group_frame_length),
    .eav_marker   (eav_marker),
    .eav_loaded   (eav_loaded),
    .frame_length (frame_length),
    .frame_length_minus_one (frame_length_minus_one),
    .line_number  (line_number),
    .ln_mismatch  (ln_mismatch),
    .crc_error    (crc_error)
  );

endmodule

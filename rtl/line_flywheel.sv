// Line number flywheel and CRC check of one lane. The aligned beats are taken
// one cycle after the aligner emits them, so the checks never touch the data
// path. The flywheel advances at each EAV and is corrected from the received
// line numbers at the CRC beat, and the next marker is kept in a register. The lane learns its
// frame length from a wrap seen in three good lines in a row and forgets it with the lock, and
// its markers use the frame length of its group as it stood at the lane's last CRC beat, so that
// all lanes of a group give a line the same marker even when the group's length changes.
module line_flywheel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        locked,
  input  logic        beat_valid,
  input  logic [39:0] beat,
  input  logic        beat_trs0,
  input  logic        beat_trs1,
  input  logic        trs_eav,
  input  logic [10:0] group_frame_length,
  output logic [10:0] eav_marker,
  output logic        eav_loaded,
  output logic [10:0] frame_length,
  output logic [10:0] frame_length_minus_one,
  output logic [10:0] line_number,
  output logic        ln_mismatch,
  output logic        crc_error
);

  // CRC of one stream, x^18 + x^5 + x^4 + 1, least significant bit first
  function automatic logic [17:0] crc_step(input logic [17:0] crc, input logic [19:0] bits);
    logic [17:0] next;
    logic        feedback;
    next = crc;
    for (int i = 0; i < 20; i++) begin
      feedback = bits[i] ^ next[0];
      next = {feedback, next[17:1]};
      next[12] = next[12] ^ feedback;
      next[13] = next[13] ^ feedback;
    end
    return next;
  endfunction

  // Check stage registers
  logic        check_clk;
  logic [39:0] check_beat;
  logic        check_valid;
  logic        check_trs0;
  logic        check_trs1;
  logic        check_eav;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_beat <= '0;
    end else begin
      check_beat <= beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_trs0 <= 1'b0;
      check_trs1 <= 1'b0;
      check_eav <= 1'b0;
    end else begin
      check_valid <= beat_valid;
      check_trs0 <= beat_trs0;
      check_trs1 <= beat_trs1;
      check_eav <= trs_eav;
    end
  end

  // Beat kinds
  logic eav_beat;
  logic sav_beat;
  logic expect_ln;
  logic expect_crc;
  logic ln_beat;
  logic crc_beat;

  assign eav_beat = check_valid & check_trs1 & check_eav;
  assign sav_beat = check_valid & check_trs1 & ~check_eav;
  assign ln_beat = check_valid & expect_ln & ~check_trs0;
  assign crc_beat = check_valid & expect_crc & ~check_trs0;

  // A TRS0 beat ends the LN and CRC sequence. Then no CRC beat is closer than
  // two beats to the next TRS1, which the one-cycle-late marker needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_ln <= 1'b0;
      expect_crc <= 1'b0;
    end else if (!locked) begin
      expect_ln <= 1'b0;
      expect_crc <= 1'b0;
    end else if (check_valid) begin
      expect_ln <= eav_beat;
      expect_crc <= ln_beat;
    end
  end

  // Line CRC
  logic        crc_clk;
  logic [17:0] crc_c;
  logic [17:0] crc_y;

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_c <= '0;
      crc_y <= '0;
    end else if (sav_beat) begin
      crc_c <= '0;
      crc_y <= '0;
    end else begin
      crc_c <= crc_step(crc_c, {check_beat[29:20], check_beat[9:0]});
      crc_y <= crc_step(crc_y, {check_beat[39:30], check_beat[19:10]});
    end
  end

  // SAV seen since the previous EAV, lock held
  logic sav_seen;
  logic check_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sav_seen <= 1'b0;
      check_armed <= 1'b0;
    end else if (!locked) begin
      sav_seen <= 1'b0;
      check_armed <= 1'b0;
    end else if (sav_beat) begin
      sav_seen <= 1'b1;
    end else if (eav_beat) begin
      sav_seen <= 1'b0;
      check_armed <= sav_seen;
    end
  end

  // Received line number
  logic [10:0] received_ln;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_ln <= '0;
    end else if (ln_beat) begin
      received_ln <= {check_beat[35:32], check_beat[18:12]};
    end
  end

  // CRC result
  logic [17:0] received_crc_c;
  logic [17:0] received_crc_y;
  logic        crc_agree;
  logic        line_good;

  assign received_crc_c = {check_beat[28:20], check_beat[8:0]};
  assign received_crc_y = {check_beat[38:30], check_beat[18:10]};
  assign crc_agree = crc_c == received_crc_c && crc_y == received_crc_y;
  assign line_good = check_armed & crc_agree;

  // Flywheel
  logic [10:0] flywheel;
  logic        loaded;
  logic        last_good;
  logic        last_in_sequence;
  logic        last_disagreed;
  logic [10:0] last_ln;
  logic [10:0] last_ln_next;
  logic        disagree;
  logic        reload;
  logic        in_sequence;
  logic        wrap_seen;
  logic [10:0] wrap_length;
  logic        wrap_confirmed;

  // The group's length moves when one of its lanes learns F at its line 2 CRC beat, while the
  // lanes behind it may not have given that line's marker yet. Each lane takes the length only at
  // its own CRC beats, which every lane of the group passes in the same line.
  logic [10:0] marker_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_length <= '0;
    end else if (crc_beat || !loaded) begin
      marker_length <= group_frame_length;
    end
  end

  assign last_ln_next = marker_length != 11'd0 && last_ln == marker_length ? 11'd1 : last_ln + 11'd1;
  assign disagree = received_ln != flywheel;
  assign reload = last_disagreed && received_ln == last_ln_next;

  // A good line is in sequence when it agreed, or when it follows a good line by one. A wrap is
  // taken as the frame length only once the lines after it read 1 and then 2, so that one wrong
  // line number cannot set F, and a wrong F is mended at the next wrap.
  assign in_sequence = loaded && line_good && (!disagree || (last_good && received_ln == last_ln + 11'd1));
  assign wrap_confirmed = loaded && line_good && wrap_seen && received_ln == 11'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flywheel <= '0;
    end else if (crc_beat && line_good && (!loaded || (disagree && reload))) begin
      flywheel <= received_ln;
    end else if (eav_beat && loaded) begin
      flywheel <= eav_marker;
    end
  end

  // F - 1 is kept beside F, so that the release decision's order compare needs no subtraction.
  // A source may change while the lock is lost, so the lock takes F with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_length <= '0;
      frame_length_minus_one <= 11'h7FF;
    end else if (!locked) begin
      frame_length <= '0;
      frame_length_minus_one <= 11'h7FF;
    end else if (crc_beat && wrap_confirmed) begin
      frame_length <= wrap_length;
      frame_length_minus_one <= wrap_length - 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      last_good <= 1'b0;
      last_in_sequence <= 1'b0;
      last_disagreed <= 1'b0;
      wrap_seen <= 1'b0;
    end else if (!locked) begin
      loaded <= 1'b0;
      last_good <= 1'b0;
      last_in_sequence <= 1'b0;
      last_disagreed <= 1'b0;
      wrap_seen <= 1'b0;
    end else if (crc_beat) begin
      loaded <= loaded | line_good;
      last_good <= loaded & line_good;
      last_in_sequence <= in_sequence;
      last_disagreed <= loaded & line_good & disagree & ~reload;
      wrap_seen <= loaded & line_good & last_in_sequence & received_ln == 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_length <= '0;
    end else if (crc_beat) begin
      wrap_length <= last_ln;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_ln <= '0;
    end else if (crc_beat) begin
      last_ln <= received_ln;
    end
  end

  // The marker follows the flywheel one cycle late. The next TRS1 comes at
  // least two cycles after any flywheel change, under the PHY spacing rule.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eav_marker <= '0;
    end else begin
      eav_marker <= marker_length != 11'd0 && flywheel == marker_length ? 11'd1 : flywheel + 11'd1;
    end
  end

  assign eav_loaded = loaded;
  assign line_number = flywheel;

  // Counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ln_mismatch <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      ln_mismatch <= crc_beat & loaded & disagree;
      crc_error <= crc_beat & check_armed & ~crc_agree;
    end
  end

endmodule

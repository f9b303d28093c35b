// One lane's 3G-SDI source: line builder, scrambler, NRZI coder and PHY beat timing
module tb_sdi_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  int          cycle,
  output logic [39:0] phy_data,
  output logic        phy_valid,
  output logic        phy_lock
);
  import tb_heron_pkg::*;

  // Source state
  int next_seq = 0;
  int next_valid_cycle = 0;
  int gap_index = 0;
  bit started = 1'b0;
  logic [17:0] crc_c;
  logic [17:0] crc_y;
  logic [8:0] scrambler;
  logic nrzi_last;
  logic [39:0] accumulator;
  int accumulator_count;
  longint stream_bits;
  int drop_pending;
  longint flip_bit = -1;
  logic [39:0] raw_queue[$];
  logic [63:0] junk_state;

  function automatic logic [63:0] next_junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 7;
    junk_state ^= junk_state << 17;
    return junk_state;
  endfunction

  function automatic void push_coded_bit(logic value);
    if (drop_pending > 0) begin
      drop_pending--;
      return;
    end
    if (stream_bits == flip_bit) value = ~value;
    accumulator[accumulator_count] = value;
    accumulator_count++;
    stream_bits++;
    if (accumulator_count == 40) begin
      raw_queue.push_back(accumulator);
      accumulator_count = 0;
    end
  endfunction

  function automatic void push_plain_bit(logic value);
    logic scrambled;
    scrambled = value ^ scrambler[3] ^ scrambler[8];
    scrambler = {scrambler[7:0], scrambled};
    nrzi_last = scrambled ^ nrzi_last;
    push_coded_bit(nrzi_last);
  endfunction

  function automatic void push_plain_beat(logic [39:0] beat);
    for (int bit_index = 0; bit_index < 40; bit_index++) push_plain_bit(beat[bit_index]);
  endfunction

  function automatic void feed_crc(logic [39:0] beat);
    crc_c = crc_word(crc_c, beat[9:0]);
    crc_y = crc_word(crc_y, beat[19:10]);
    crc_c = crc_word(crc_c, beat[29:20]);
    crc_y = crc_word(crc_y, beat[39:30]);
  endfunction

  function automatic int line_number(int seq);
    return source_line_number(LANE, seq);
  endfunction

  // Start of the stream: the chosen bit offset, then blanking to settle the descrambler
  function automatic void start_stream();
    junk_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(LANE) << 32) ^ 64'(LANE * 977 + 1);
    scrambler = '0;
    nrzi_last = 1'b0;
    accumulator = '0;
    accumulator_count = 0;
    stream_bits = 0;
    drop_pending = 0;
    crc_c = '0;
    crc_y = '0;
    for (int index = 0; index < source_offset_bits[LANE]; index++) push_coded_bit(next_junk() & 1);
    for (int index = 0; index < 4; index++) push_plain_beat(BLACK_BEAT);
  endfunction

  // Build line next_seq, store it and code it onto the raw stream
  function automatic void build_line();
    logic [39:0] beats[$];
    logic [39:0] beat;
    int ln;
    int seq;
    int length;
    int active_beats;
    int fault_beat;
    int sav_beat;
    int eav_fault;
    int damage;
    bit last_line;
    logic [9:0] ln0;
    logic [9:0] ln1;
    logic [9:0] pid_words[12];
    logic [9:0] y_words[14];
    int shift;
    logic [8:0] checksum;

    seq = next_seq;
    next_seq++;
    source_next_seq[LANE] = next_seq;
    last_line = seq == source_stop_seq[LANE];
    ln = line_number(seq);
    length = last_line ? source_hanc_beats[LANE] : source_line_beats[LANE];
    active_beats = source_line_beats[LANE] - 6 - source_hanc_beats[LANE];
    damage = NO_DAMAGE;

    // frame_rule: markers repeat once a frame, so a frame must hold more than twice the lines of
    // one 256-word buffer, at 1.25 words a beat
    if (!last_line && 5 * length * source_frame_lines[LANE] <= 2 * 4 * 256)
      fail($sformatf("lane %0d line %0d: frame rule broken, %0d lines of %0d beats", LANE, seq,
                     source_frame_lines[LANE], length));

    // EAV, line number and CRC
    beats.push_back(TRS_BEAT);
    beats.push_back({xyz_word(1'b0, 1'b0, 1'b1), xyz_word(1'b0, 1'b0, 1'b1), 20'h00000});
    ln0 = {~ln[6], ln[6:0], 2'b00};
    if (source_bad_ln[LANE]) ln0[2] = ~ln0[2];
    ln1 = {1'b1, 3'b000, ln[10:7], 2'b00};
    if (source_forced_ln[LANE] > 0) begin
      logic [10:0] forced;
      forced = 11'(source_forced_ln[LANE]);
      ln0 = {~forced[6], forced[6:0], 2'b00};
      ln1 = {1'b1, 3'b000, forced[10:7], 2'b00};
      source_forced_ln[LANE] = 0;
    end
    beats.push_back({ln1, ln1, ln0, ln0});

    // eav_word_error: the CRC covers the words as sent. The receiver misses this EAV, so the line
    // before runs on into this one and only its own beats are checked.
    if (source_eav_word_error[LANE] && !last_line) begin
      beats[0] = 40'h00000_FFBFE;
      if (seq > 0) line_damage[LANE][seq - 1] = line_length[LANE][seq - 1];
      source_eav_word_error[LANE] = 1'b0;
    end

    for (int index = 0; index < 3; index++) feed_crc(beats[index]);
    if (source_ln_hit[LANE]) beats[2][12] = ~beats[2][12];
    beat = {~crc_y[17], crc_y[17:9], ~crc_c[17], crc_c[17:9], ~crc_y[8], crc_y[8:0], ~crc_c[8], crc_c[8:0]};
    if (source_bad_crc[LANE]) beat[10] = ~beat[10];
    beats.push_back(beat);

    // Horizontal blanking: identification beat, then the payload ID on one line a frame or on all
    beats.push_back(id_beat(LANE, seq));
    for (int index = 1; index < source_hanc_beats[LANE]; index++) beats.push_back(BLACK_BEAT);

    // Format change from one line on
    if (source_pid_switch[LANE] && seq == source_pid_switch_seq[LANE]) begin
      source_pid_format[LANE] = source_pid_switch_format[LANE];
      source_pid_switch[LANE] = 1'b0;
    end

    shift = source_pid_shift[LANE];
    if ((ln == source_pid_ln[LANE] || source_pid_every_line[LANE]) && source_hanc_beats[LANE] >= 7 + shift
        && !last_line) begin
      pid_words[0] = 10'h000;
      pid_words[1] = 10'h3FF;
      pid_words[2] = 10'h3FF;
      pid_words[3] = 10'h241;
      pid_words[4] = 10'h101;
      pid_words[5] = 10'h104;
      pid_words[6] = anc_word(source_pid_format[LANE]);
      pid_words[7] = anc_word(8'h4A);
      pid_words[8] = anc_word(8'h00);
      pid_words[9] = anc_word({source_wrong_link[LANE] ? source_pid_link[LANE] + 2'd1 : source_pid_link[LANE], 6'h01});
      checksum = '0;
      for (int index = 3; index < 10; index++) checksum += pid_words[index][8:0];
      pid_words[10] = {~checksum[8], checksum};
      pid_words[11] = 10'h040;
      source_wrong_link[LANE] = 1'b0;
      // A shift of one word starts the packet on the beat's second Y word
      for (int index = 0; index < 14; index++) y_words[index] = 10'h040;
      for (int index = 0; index < 12; index++) y_words[index + shift] = pid_words[index];
      for (int index = 0; index < 12 + shift; index += 2)
        beats[5 + index / 2] = {y_words[index + 1], 10'h200, y_words[index], 10'h200};
    end

    // SAV and active video
    if (!last_line) begin
      beats.push_back(TRS_BEAT);
      beats.push_back({xyz_word(1'b0, 1'b0, 1'b0), xyz_word(1'b0, 1'b0, 1'b0), 20'h00000});
      crc_c = '0;
      crc_y = '0;
      for (int index = 0; index < active_beats; index++) begin
        for (int word = 0; word < 4; word++) beat[10*word +: 10] = active_word(LANE, seq, 4 * index + word);
        beats.push_back(beat);
        feed_crc(beat);
      end
    end
    while (beats.size() > length) void'(beats.pop_back());

    // Bits at a new offset ahead of the EAV make the previous line's tail unreliable
    if (source_shift_bits[LANE] > 0) begin
      for (int index = 0; index < source_shift_bits[LANE]; index++) push_plain_bit(index[0]);
      if (seq > 0) line_damage[LANE][seq - 1] = line_length[LANE][seq - 1] - 1;
      source_shift_bits[LANE] = 0;
    end

    // A wire error on bit 2 of the SAV's TRS0 beat reaches bits 2 to 12 of the descrambled beat,
    // all within its run of ones, so the SAV is not found and only that beat differs
    sav_beat = source_damaged_sav[LANE] && !last_line ? 4 + source_hanc_beats[LANE] : -1;
    if (sav_beat >= 0) beat_damage[LANE].push_back(sent_beats[LANE].size() + sav_beat);
    source_damaged_sav[LANE] = 1'b0;

    // The same error on the EAV's TRS0 beat hides the EAV, so the line runs on into the next one
    eav_fault = source_damaged_eav[LANE] && !last_line ? 0 : -1;
    if (eav_fault >= 0) beat_damage[LANE].push_back(sent_beats[LANE].size());
    source_damaged_eav[LANE] = 1'b0;

    // Store the line, then code it, losing or adding bits mid-line if asked
    line_first[LANE].push_back(sent_beats[LANE].size());
    line_length[LANE].push_back(length);
    line_start_bit[LANE].push_back(stream_bits);
    line_damage[LANE].push_back(damage);
    line_loose[LANE].push_back(source_loose[LANE]);
    line_tail[LANE].push_back(0);
    foreach (beats[index]) sent_beats[LANE].push_back(beats[index]);
    fault_beat = 6 + source_hanc_beats[LANE] + active_beats / 2;
    for (int index = 0; index < length; index++) begin
      if (index == fault_beat && (source_drop_bits[LANE] > 0 || source_add_bits[LANE] > 0)) begin
        drop_pending = source_drop_bits[LANE];
        for (int count = 0; count < source_add_bits[LANE]; count++) push_coded_bit(next_junk() & 1);
        line_damage[LANE][seq] = index - 1;
        source_drop_bits[LANE] = 0;
        source_add_bits[LANE] = 0;
      end
      if (index == sav_beat || index == eav_fault) flip_bit = stream_bits + 2;
      push_plain_beat(beats[index]);
    end
    source_bad_ln[LANE] = 1'b0;
    source_ln_hit[LANE] = 1'b0;
    source_bad_crc[LANE] = 1'b0;
    if (last_line) begin
      while (accumulator_count != 0) push_coded_bit(next_junk() & 1);
      source_stopped[LANE] = 1'b1;
    end
  endfunction

  // PHY driver: inputs change at the falling edge, away from the design's sampling edge
  always @(negedge clk) begin
    logic [63:0] junk;
    junk = next_junk();
    phy_lock <= source_running[LANE] && cycle >= source_start_cycle[LANE] && source_lock[LANE];
    if (!source_running[LANE] || cycle < source_start_cycle[LANE]) begin
      phy_valid <= 1'b0;
      phy_data <= junk[39:0];
      next_valid_cycle = source_start_cycle[LANE];

      // A source that the bench stops starts its stream afresh when it runs again
      if (!source_running[LANE] && started) begin
        started = 1'b0;
        next_seq = 0;
        gap_index = 0;
        flip_bit = -1;
        raw_queue.delete();
      end
    end else begin
      if (!started) begin
        start_stream();
        started = 1'b1;
      end
      while (raw_queue.size() < 2 && !source_stopped[LANE]) build_line();
      source_queued[LANE] = raw_queue.size();
      if (cycle == next_valid_cycle && raw_queue.size() > 0) begin
        phy_valid <= 1'b1;
        phy_data <= raw_queue.pop_front();
        raw_cycle[LANE].push_back(cycle);
        if (source_burst[LANE] > 0) begin
          next_valid_cycle++;
          source_burst[LANE]--;
        end else begin
          next_valid_cycle += source_gaps[LANE][gap_index];
          gap_index = (gap_index + 1) % source_gaps[LANE].size();
        end
        source_queued[LANE] = raw_queue.size();
      end else begin
        phy_valid <= 1'b0;
        phy_data <= junk[39:0];
      end
    end
  end

  initial begin
    phy_data = '0;
    phy_valid = 1'b0;
    phy_lock = 1'b0;
  end

endmodule

// Shared testbench state: lines as sent, their timing, and 3G-SDI word helpers
package tb_heron_pkg;

  // Another lane count is given at build time as HERON_TB_LANES
`ifdef HERON_TB_LANES
  localparam int LANES = `HERON_TB_LANES;
`else
  localparam int LANES = 6;
`endif

  // The derivative applies each group's configuration on its own, given as HERON_TB_GROUP_APPLY
`ifdef HERON_TB_GROUP_APPLY
  localparam bit GROUP_APPLY = 1'b1;
`else
  localparam bit GROUP_APPLY = 1'b0;
`endif

  localparam logic [39:0] BLACK_BEAT = 40'h10200_10200;
  localparam logic [39:0] TRS_BEAT = 40'h00000_FFFFF;
  localparam int NO_DAMAGE = 32'h7fff_ffff;
  localparam int LATENCY_LIMIT = 14;

  // Lines as sent, by lane and line sequence number
  logic [39:0] sent_beats[LANES][$];
  int line_first[LANES][$];
  int line_length[LANES][$];
  longint line_start_bit[LANES][$];
  int line_damage[LANES][$];
  bit line_loose[LANES][$];
  int line_tail[LANES][$];

  // Single beats that a wire error reached, by index into the lane's sent beats
  int beat_damage[LANES][$];

  // Cycle of every raw beat at the west pins, by lane
  int raw_cycle[LANES][$];

  // Lines below this sequence number are not held to the latency limit
  int settled_seq[LANES];

  // Lines in a disturbed stretch may end early with substitute beats, or be cut. The lane's
  // queue is changed in a copy, because Verilator replaces the whole queue when one element is
  // written through a lane index that it must bound (LANES not a power of two).
  function automatic void loosen(int lane, int first, int last);
    bit flags[$];
    flags = line_loose[lane];
    for (int seq = first; seq <= last && seq < flags.size(); seq++)
      if (seq >= 0) flags[seq] = 1'b1;
    line_loose[lane] = flags;
    if (last + 1 > settled_seq[lane]) settled_seq[lane] = last + 1;
  endfunction

  // A line closed after the resolve word of an EAV packed as data ends with the first beats of that
  // EAV, which the checker then takes from the next line as sent
  function automatic void allow_tail(int lane, int seq, int beats);
    int tails[$];
    tails = line_tail[lane];
    if (seq >= 0 && seq < tails.size()) tails[seq] = beats;
    line_tail[lane] = tails;
  endfunction

  // Source settings and requests, by lane
  int source_line_beats[LANES];
  int source_hanc_beats[LANES];
  int source_frame_lines[LANES];
  int source_first_ln[LANES];
  int source_pid_ln[LANES];
  logic [7:0] source_pid_format[LANES];
  logic [1:0] source_pid_link[LANES];
  int source_pid_shift[LANES];
  int source_offset_bits[LANES];
  int source_start_cycle[LANES];
  int source_gaps[LANES][$];
  bit source_running[LANES];
  bit source_loose[LANES];
  bit source_lock[LANES];
  int source_drop_bits[LANES];
  int source_add_bits[LANES];
  int source_shift_bits[LANES];
  bit source_bad_ln[LANES];
  bit source_ln_hit[LANES];
  bit source_bad_crc[LANES];
  bit source_wrong_link[LANES];
  int source_stop_seq[LANES];
  int source_next_seq[LANES];
  bit source_stopped[LANES];
  int source_queued[LANES];
  bit source_damaged_sav[LANES];
  bit source_damaged_eav[LANES];
  int source_burst[LANES];

  // Payload ID on every line, and a format that a lane's source takes from one line on
  bit source_pid_every_line[LANES] = '{default: 1'b0};
  bit source_pid_switch[LANES] = '{default: 1'b0};
  int source_pid_switch_seq[LANES];
  logic [7:0] source_pid_switch_format[LANES];

  // From line source_switch_seq on (none while negative) a lane's source sends frames of
  // source_switch_frame lines, the first of them starting at LN 1
  int source_switch_seq[LANES];
  int source_switch_frame[LANES];

  // The next line built has the first word of its EAV read 0x3FE in C and Y
  bit source_eav_word_error[LANES];

  // LN words of a lane's next line carry this number in place of its own (0 for none), and its
  // CRC covers them
  int source_forced_ln[LANES];

  function automatic void source_defaults();
    for (int lane = 0; lane < LANES; lane++) begin
      source_line_beats[lane] = 100;
      source_hanc_beats[lane] = 8;
      source_frame_lines[lane] = 8;
      source_first_ln[lane] = 1;
      source_switch_seq[lane] = -1;
      source_switch_frame[lane] = 8;
      source_pid_ln[lane] = 3;
      source_pid_format[lane] = 8'h89;
      source_pid_link[lane] = 2'd0;
      source_pid_shift[lane] = 0;
      source_offset_bits[lane] = 0;
      source_start_cycle[lane] = 0;
      source_gaps[lane] = '{1, 2, 1, 3, 1, 2, 1, 3, 1, 2, 3};
      source_running[lane] = 1'b0;
      source_loose[lane] = 1'b0;
      source_lock[lane] = 1'b1;
      source_drop_bits[lane] = 0;
      source_add_bits[lane] = 0;
      source_shift_bits[lane] = 0;
      source_bad_ln[lane] = 1'b0;
      source_ln_hit[lane] = 1'b0;
      source_bad_crc[lane] = 1'b0;
      source_wrong_link[lane] = 1'b0;
      source_stop_seq[lane] = -1;
      source_next_seq[lane] = 0;
      source_stopped[lane] = 1'b0;
      source_queued[lane] = 0;
      source_damaged_sav[lane] = 1'b0;
      source_damaged_eav[lane] = 1'b0;
      source_burst[lane] = 0;
      source_pid_every_line[lane] = 1'b0;
      source_pid_switch[lane] = 1'b0;
      source_eav_word_error[lane] = 1'b0;
      source_forced_ln[lane] = 0;
    end
  endfunction

  // LN of a lane's line, counted from the stream's first line
  function automatic int source_line_number(int lane, int seq);
    if (source_switch_seq[lane] >= 0 && seq >= source_switch_seq[lane])
      return (seq - source_switch_seq[lane]) % source_switch_frame[lane] + 1;
    return (source_first_ln[lane] - 1 + seq) % source_frame_lines[lane] + 1;
  endfunction

  int error_count;
  string run_name = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) $display("BENCH ERROR [%s] %s", run_name, message);
  endfunction

  function automatic void clear_history();
    for (int lane = 0; lane < LANES; lane++) begin
      sent_beats[lane].delete();
      line_first[lane].delete();
      line_length[lane].delete();
      line_start_bit[lane].delete();
      line_damage[lane].delete();
      line_loose[lane].delete();
      line_tail[lane].delete();
      beat_damage[lane].delete();
      raw_cycle[lane].delete();
      settled_seq[lane] = 4;
    end
  endfunction

  // CRC x^18 + x^5 + x^4 + 1 over one 10-bit word, least significant bit first
  function automatic logic [17:0] crc_word(logic [17:0] crc, logic [9:0] word);
    logic feedback;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      feedback = word[bit_index] ^ crc[0];
      crc = {feedback, crc[17:1]};
      crc[12] = crc[12] ^ feedback;
      crc[13] = crc[13] ^ feedback;
    end
    return crc;
  endfunction

  // Ten-bit ancillary word: even parity in bit 8, its inverse in bit 9
  function automatic logic [9:0] anc_word(logic [7:0] value);
    logic parity;
    parity = ^value;
    return {~parity, parity, value};
  endfunction

  function automatic logic [9:0] xyz_word(bit field, bit vertical, bit horizontal);
    logic [3:0] protection;
    protection = {vertical ^ horizontal, field ^ horizontal, field ^ vertical, field ^ vertical ^ horizontal};
    return {1'b1, field, vertical, horizontal, protection, 2'b00};
  endfunction

  // Word values that never form a TRS run: 0x010 to 0x10F
  function automatic logic [9:0] id_word(logic [7:0] value);
    return 10'h010 + {2'b00, value};
  endfunction

  function automatic logic [39:0] id_beat(int lane, int seq);
    logic [31:0] seq_bits;
    seq_bits = seq;
    return {id_word(8'hA5), id_word(seq_bits[15:8]), id_word(seq_bits[7:0]), id_word(8'(lane))};
  endfunction

  // Lane and sequence number from a line's identification beat, or -1
  function automatic int id_decode(logic [39:0] beat, output int lane);
    logic [9:0] words[4];
    for (int index = 0; index < 4; index++) begin
      words[index] = beat[10*index +: 10];
      if (words[index] < 10'h010 || words[index] > 10'h10F) return -1;
    end
    if (words[3] != id_word(8'hA5)) return -1;
    lane = int'(words[0] - 10'h010);
    return int'({words[2] - 10'h010, 8'h00}) + int'(words[1] - 10'h010);
  endfunction

  // Active words from 0x004 to 0x3FB, different for every lane, line and sample
  function automatic logic [9:0] active_word(int lane, int seq, int sample);
    logic [31:0] mix;
    mix = 32'(lane) * 32'h9E37_79B9 ^ 32'(seq) * 32'h85EB_CA6B ^ 32'(sample) * 32'hC2B2_AE35;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return 10'h004 + 10'(mix % 1016);
  endfunction

  function automatic bit beat_damaged(int lane, int index);
    for (int entry = 0; entry < beat_damage[lane].size(); entry++)
      if (beat_damage[lane][entry] == index) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int arrival_cycle(int lane, int seq, int word);
    longint bit_position;
    int raw_index;
    bit_position = line_start_bit[lane][seq] + 20 * word + 19;
    raw_index = int'(bit_position / 40);
    if (raw_index >= raw_cycle[lane].size()) return -1;
    return raw_cycle[lane][raw_index];
  endfunction

  // Sequence number of the line whose bits are at the pins
  function automatic int seq_at_pins(int lane);
    longint position;
    int seq;
    position = longint'(raw_cycle[lane].size()) * 40;
    seq = line_start_bit[lane].size() - 1;
    while (seq >= 0 && line_start_bit[lane][seq] > position) seq--;
    return seq;
  endfunction

  // Beat index within the line at the pins
  function automatic int beat_at_pins(int lane);
    int seq;
    seq = seq_at_pins(lane);
    if (seq < 0) return 0;
    return int'((longint'(raw_cycle[lane].size()) * 40 - line_start_bit[lane][seq]) / 40);
  endfunction

endpackage

// East output checks against the lines as sent: grouping, tags, line content and latency
module tb_xp_checker (
  input  logic                               clk,
  input  int                                 cycle,
  input  logic                               judge,
  input  logic [40*tb_heron_pkg::LANES-1:0]  xp_data,
  input  logic [tb_heron_pkg::LANES-1:0]     xp_valid,
  input  logic [tb_heron_pkg::LANES-1:0]     xp_sol,
  input  logic [5*tb_heron_pkg::LANES-1:0]   xp_tag,
  input  logic                               xp_hold
);
  import tb_heron_pkg::*;

  localparam int QUADS = (LANES + 3) / 4;

  // Configurations the design may be working from: 0 the latest, 1 the one before
  logic [2*QUADS-1:0] config_mode[2];
  logic [2*LANES-1:0] config_position[2];

  // Open line of each group, by base output lane
  bit open[LANES];
  int open_kind[LANES];
  int open_size[LANES];
  int open_config[LANES];
  int open_member[LANES][4];
  int open_count[LANES];
  int open_seq[LANES];
  bit open_subst[LANES][4];
  int open_limit[LANES];
  bit open_timed[LANES];
  bit open_loose[LANES];
  int open_done[LANES][4];
  logic [39:0] held_beat[LANES][4][5];
  bit held_flag[LANES][4][5];
  int held_cycle[LANES][5];

  int last_seq[LANES];
  int group_seq[LANES];
  bit line_left[LANES][4096];
  bit verbose = 1'b0;
  bit hold_history[8];
  int drain_count[LANES][8];

  // Results
  int lines_checked;
  int lines_substituted;
  int kind_lines[4];
  int beats_checked;
  int measure_from = -1;
  int measure_to = -1;
  int valid_count[LANES];
  int latency_max;
  int latency_max_window;
  int latency_words;
  int group_latency_max[LANES];

  function automatic void set_config(logic [2*QUADS-1:0] mode, logic [2*LANES-1:0] position);
    if (mode == config_mode[0] && position == config_position[0]) return;
    config_mode[1] = config_mode[0];
    config_position[1] = config_position[0];
    config_mode[0] = mode;
    config_position[0] = position;
  endfunction

  function automatic int kind_of_mode(logic [1:0] mode);
    return int'(mode);
  endfunction

  function automatic int group_size(int kind);
    return kind == 0 ? 1 : kind == 1 ? 2 : 4;
  endfunction

  // Input lane at a position of a group, under one configuration
  function automatic int member_at(int config_index, int base, int size, int position);
    int found;
    found = -1;
    if (size == 1) return base;
    for (int lane = base; lane < base + size; lane++)
      if ((int'(config_position[config_index][2*lane +: 2]) & (size - 1)) == position) begin
        if (found >= 0) return -2;
        found = lane;
      end
    return found;
  endfunction

  // Beat of the source at one position, with its substitute flag
  function automatic void source_beat(int kind, int base, int position, output logic [39:0] beat, output bit flag);
    int pair;
    if (kind != 2) begin
      beat = xp_data[40*(base + position) +: 40];
      flag = xp_tag[5*(base + position) + 4];
    end else begin
      pair = base + 2 * (position / 2);
      if (position % 2 == 0) beat = {xp_data[40*(pair + 1) +: 20], xp_data[40*pair +: 20]};
      else beat = {xp_data[40*(pair + 1) + 20 +: 20], xp_data[40*pair + 20 +: 20]};
      flag = xp_tag[5*pair + 4];
    end
  endfunction

  // Damage, disturbance and timing of a group's line can be marked while it leaves
  function automatic void line_state(int base);
    int lane;
    int seq;
    seq = open_seq[base];
    open_limit[base] = NO_DAMAGE;
    open_loose[base] = 1'b0;
    open_timed[base] = 1'b1;
    for (int slot = 0; slot < open_size[base]; slot++) begin
      lane = open_member[base][slot];
      if (open_subst[base][slot] || seq >= line_damage[lane].size()) begin
        open_timed[base] = 1'b0;
        continue;
      end
      if (line_damage[lane][seq] < open_limit[base]) open_limit[base] = line_damage[lane][seq];
      if (line_loose[lane][seq]) open_loose[base] = 1'b1;
      if (seq < settled_seq[lane]) open_timed[base] = 1'b0;
    end
    if (open_limit[base] != NO_DAMAGE || open_loose[base]) open_timed[base] = 1'b0;
  endfunction

  function automatic void check_beat(int base, int slot, int index, logic [39:0] beat, bit flag, int out_cycle);
    int lane;
    int seq;
    bit expected_flag;
    bit black;
    lane = open_member[base][slot];
    seq = open_seq[base];
    black = beat == BLACK_BEAT;
    if (slot == 0) line_state(base);
    beats_checked++;
    expected_flag = open_subst[base][slot];
    if (open_kind[base] == 2) expected_flag = open_subst[base][slot] || open_subst[base][slot ^ 1];
    if (open_subst[base][slot] || index >= open_done[base][slot]) begin
      if (!black || !flag)
        fail($sformatf("cycle %0d group %0d lane %0d line %0d beat %0d: substitute beat expected, seen %h flag %0d",
                       out_cycle, base, lane, seq, index, beat, flag));
      return;
    end
    if (index >= open_limit[base]) begin
      if (flag && open_kind[base] != 2 && !black)
        fail($sformatf("cycle %0d group %0d lane %0d line %0d beat %0d: substitute flag on %h",
                       out_cycle, base, lane, seq, index, beat));
      return;
    end
    if (open_loose[base] && flag && black && index > 0) begin
      open_done[base][slot] = index;
      return;
    end
    if (index >= line_length[lane][seq] && index < line_length[lane][seq] + line_tail[lane][seq]) begin
      check_tail(base, slot, index, beat, flag, out_cycle);
      return;
    end
    if (index >= line_length[lane][seq]) begin
      fail($sformatf("cycle %0d group %0d lane %0d line %0d: beat %0d past the %0d beats sent",
                     out_cycle, base, lane, seq, index, line_length[lane][seq]));
      return;
    end
    if (beat != sent_beats[lane][line_first[lane][seq] + index] && !beat_damaged(lane, line_first[lane][seq] + index))
      fail($sformatf("cycle %0d group %0d lane %0d line %0d beat %0d: expected %h seen %h",
                     out_cycle, base, lane, seq, index, sent_beats[lane][line_first[lane][seq] + index], beat));
    if (flag != expected_flag && !(open_loose[base] && open_kind[base] == 2))
      fail($sformatf("cycle %0d group %0d lane %0d line %0d beat %0d: substitute flag %0d expected %0d",
                     out_cycle, base, lane, seq, index, flag, expected_flag));
    if (open_timed[base] && slot == first_read(base)) check_latency(base, index, out_cycle);
  endfunction

  // Tail beats come from the next line's EAV, unflagged
  function automatic void check_tail(int base, int slot, int index, logic [39:0] beat, bit flag, int out_cycle);
    int lane;
    int seq;
    int sent_index;
    lane = open_member[base][slot];
    seq = open_seq[base];
    if (seq + 1 >= line_first[lane].size()) begin
      fail($sformatf("cycle %0d group %0d lane %0d line %0d: tail beat %0d before the next EAV was sent", out_cycle,
                     base, lane, seq, index));
      return;
    end
    sent_index = line_first[lane][seq + 1] + index - line_length[lane][seq];
    if (beat != sent_beats[lane][sent_index] || flag)
      fail($sformatf("cycle %0d group %0d lane %0d line %0d tail beat %0d: expected %h of the next EAV, seen %h flag %0d",
                     out_cycle, base, lane, seq, index, sent_beats[lane][sent_index], beat, flag));
  endfunction

  function automatic int first_read(int base);
    for (int slot = 0; slot < open_size[base]; slot++) if (!open_subst[base][slot]) return slot;
    return 0;
  endfunction

  // West to east latency of both words of a beat, from the group's latest lane
  function automatic void check_latency(int base, int index, int out_cycle);
    int latest;
    int arrival;
    int latency;
    for (int word = 2 * index; word < 2 * index + 2; word++) begin
      latest = -1;
      for (int slot = 0; slot < open_size[base]; slot++) begin
        arrival = arrival_cycle(open_member[base][slot], open_seq[base], word);
        if (arrival < 0) begin
          fail($sformatf("cycle %0d group %0d line %0d word %0d left before it was sent",
                         out_cycle, base, open_seq[base], word));
          return;
        end
        if (arrival > latest) latest = arrival;
      end
      latency = out_cycle - latest;
      latency_words++;
      if (latency > latency_max) latency_max = latency;
      if (latency > group_latency_max[base]) group_latency_max[base] = latency;
      if (out_cycle >= measure_from && (measure_to < 0 || out_cycle < measure_to) && latency > latency_max_window)
        latency_max_window = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("cycle %0d group %0d line %0d word %0d: latency %0d cycles", out_cycle, base,
                       open_seq[base], word, latency));
    end
  endfunction

  // The identification beat names the line; every lane of the group must carry the same one
  // A position write can land just before or just after a line start of the same group kind, so
  // the line may follow either configuration. The identification beats tell which.
  function automatic bit members_carry(int config_index, int base);
    int lane;
    int member;
    for (int slot = 0; slot < open_size[base]; slot++) begin
      if (held_beat[base][slot][0] == BLACK_BEAT && held_flag[base][slot][0]) continue;
      if (held_beat[base][slot][4] == BLACK_BEAT && held_flag[base][slot][4]) continue;
      member = member_at(config_index, base, open_size[base], slot);
      if (id_decode(held_beat[base][slot][4], lane) < 0 || lane != member) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void identify(int base, int out_cycle);
    int seq;
    int lane;
    int found;
    int other;
    seq = -1;
    other = 1 - open_config[base];
    if (!members_carry(open_config[base], base) && kind_of_mode(config_mode[other][2*(base/4) +: 2]) == open_kind[base]
        && members_carry(other, base)) begin
      open_config[base] = other;
      for (int position = 0; position < open_size[base]; position++)
        open_member[base][position] = member_at(other, base, open_size[base], position);
    end
    for (int slot = 0; slot < open_size[base]; slot++) begin
      open_subst[base][slot] = held_beat[base][slot][0] == BLACK_BEAT && held_flag[base][slot][0];
      open_done[base][slot] = NO_DAMAGE;
      if (open_subst[base][slot]) continue;
      if (held_beat[base][slot][4] == BLACK_BEAT && held_flag[base][slot][4]) begin
        for (int index = 4; index > 0; index--)
          if (held_beat[base][slot][index] == BLACK_BEAT && held_flag[base][slot][index]) open_done[base][slot] = index;
        continue;
      end
      found = id_decode(held_beat[base][slot][4], lane);
      if (found < 0 || lane != open_member[base][slot]) begin
        fail($sformatf("cycle %0d group %0d position %0d: line from lane %0d expected, identification beat %h",
                       out_cycle, base, slot, open_member[base][slot], held_beat[base][slot][4]));
        open_seq[base] = -2;
        return;
      end
      if (seq >= 0 && found != seq)
        fail($sformatf("cycle %0d group %0d: lines %0d and %0d leave together", out_cycle, base, seq, found));
      seq = found;
    end
    if (seq < 0) begin
      fail($sformatf("cycle %0d group %0d: no lane of the line carries data", out_cycle, base));
      open_seq[base] = -2;
      return;
    end
    open_seq[base] = seq;

    // A group never sends a line again or after a younger one, whether its lanes were read or
    // substituted for it
    for (int slot = 0; slot < open_size[base]; slot++) begin
      lane = open_member[base][slot];
      if (seq <= group_seq[lane])
        fail($sformatf("cycle %0d group %0d: line %0d leaves after line %0d of lane %0d", out_cycle, base, seq,
                       group_seq[lane], lane));
      group_seq[lane] = seq;
    end
    for (int slot = 0; slot < open_size[base]; slot++) begin
      lane = open_member[base][slot];
      if (open_subst[base][slot]) continue;
      if (seq >= line_length[lane].size()) begin
        fail($sformatf("cycle %0d group %0d lane %0d: line %0d was never sent", out_cycle, base, lane, seq));
        open_seq[base] = -2;
        return;
      end
      if (seq <= last_seq[lane])
        fail($sformatf("cycle %0d lane %0d: line %0d leaves after line %0d", out_cycle, lane, seq, last_seq[lane]));
      last_seq[lane] = seq;
      if (seq < 4096) line_left[lane][seq] = 1'b1;
    end
    lines_checked++;
    kind_lines[open_kind[base]]++;
    if (verbose) begin
      string text;
      text = "";
      for (int slot = 0; slot < open_size[base]; slot++)
        text = {text, $sformatf(" %0d%s", open_member[base][slot], open_subst[base][slot] ? "s" : "")};
      $display("cycle %0d group %0d kind %0d line %0d lanes%s", out_cycle, base, open_kind[base], seq, text);
    end
    for (int slot = 0; slot < open_size[base]; slot++) if (open_subst[base][slot]) lines_substituted++;
    for (int index = 0; index < 5; index++)
      for (int slot = 0; slot < open_size[base]; slot++)
        check_beat(base, slot, index, held_beat[base][slot][index], held_flag[base][slot][index], held_cycle[base][index]);
  endfunction

  // End of a group's line: an undamaged line must be complete
  function automatic void close_line(int base, bit cut, int out_cycle);
    int lane;
    if (!open[base]) return;
    open[base] = 1'b0;
    if (cut) return;
    if (open_seq[base] == -1) begin
      for (int slot = 0; slot < open_size[base]; slot++)
        for (int seq = last_seq[open_member[base][slot]] + 1; seq <= last_seq[open_member[base][slot]] + 3; seq++)
          if (seq < line_loose[open_member[base][slot]].size() && line_loose[open_member[base][slot]][seq]) return;
      fail($sformatf("cycle %0d group %0d: line of %0d beats", out_cycle, base, open_count[base]));
      return;
    end
    if (open_seq[base] < 0) return;
    line_state(base);
    if (open_limit[base] != NO_DAMAGE || open_loose[base]) return;
    for (int slot = 0; slot < open_size[base]; slot++) begin
      lane = open_member[base][slot];
      if (!open_subst[base][slot]
          && open_count[base] != line_length[lane][open_seq[base]] + line_tail[lane][open_seq[base]])
        fail($sformatf("cycle %0d group %0d lane %0d line %0d: %0d beats left, %0d sent and %0d of the next EAV",
                       out_cycle, base, lane, open_seq[base], open_count[base], line_length[lane][open_seq[base]],
                       line_tail[lane][open_seq[base]]));
    end
  endfunction

  // Lines still open when the core is reset or the run ends
  function automatic void cut_all();
    for (int base = 0; base < LANES; base++) open[base] = 1'b0;
  endfunction

  function automatic void open_line(int base, int kind, int out_cycle);
    int size;
    int chosen;
    size = group_size(kind);
    for (int other = 0; other < LANES; other++)
      if (open[other] && other < base + size && base < other + open_size[other]) close_line(other, 1'b0, out_cycle);
    chosen = -1;
    for (int index = 0; index < 2; index++)
      if (chosen < 0 && kind_of_mode(config_mode[index][2*(base/4) +: 2]) == kind) chosen = index;
    if (chosen < 0) begin
      fail($sformatf("cycle %0d output lane %0d: group kind %0d not configured", out_cycle, base, kind));
      return;
    end
    open[base] = 1'b1;
    open_kind[base] = kind;
    open_size[base] = size;
    open_config[base] = chosen;
    open_count[base] = 0;
    open_seq[base] = -1;
    for (int position = 0; position < size; position++) begin
      open_member[base][position] = member_at(chosen, base, size, position);
      if (open_member[base][position] < 0) begin
        fail($sformatf("cycle %0d group %0d: no single lane at position %0d", out_cycle, base, position));
        open[base] = 1'b0;
        return;
      end
    end
  endfunction

  function automatic void group_beat(int base, int out_cycle);
    logic [39:0] beat;
    bit flag;
    int index;
    index = open_count[base];
    for (int slot = 0; slot < open_size[base]; slot++) begin
      source_beat(open_kind[base], base, slot, beat, flag);
      if (index == 0 && beat != TRS_BEAT && !(flag && beat == BLACK_BEAT))
        fail($sformatf("cycle %0d group %0d position %0d: start of line on %h", out_cycle, base, slot, beat));
      if (index < 5) begin
        held_beat[base][slot][index] = beat;
        held_flag[base][slot][index] = flag;
      end else if (open_seq[base] >= 0) begin
        check_beat(base, slot, index, beat, flag, out_cycle);
      end
    end
    if (index < 5) held_cycle[base][index] = out_cycle;
    open_count[base]++;
    if (index == 4) identify(base, out_cycle);
  endfunction

  function automatic void sample();
    bit covered[LANES];
    int kind;
    int size;
    int base;
    for (int lane = 0; lane < LANES; lane++) covered[lane] = 1'b0;

    // Idle output lanes are zero
    for (int lane = 0; lane < LANES; lane++)
      if (!xp_valid[lane] && (xp_data[40*lane +: 40] != '0 || xp_sol[lane] || xp_tag[5*lane +: 5] != '0))
        fail($sformatf("cycle %0d output lane %0d: not zero while idle (data %h sol %0d tag %h)", cycle, lane,
                       xp_data[40*lane +: 40], xp_sol[lane], xp_tag[5*lane +: 5]));

    // Hold seen at the end of cycle t stops the beats from cycle t+5 on
    if (xp_valid != '0 && hold_history[4])
      fail($sformatf("cycle %0d: beats five cycles after a hold", cycle));

    // hold_drain: after each edge that samples the hold high, each lane sends at most 4 beats,
    // one a cycle, and none after cycle t+4 until reading resumes
    for (int lane = 0; lane < LANES; lane++) begin
      for (int age = 0; age < 4; age++)
        if (hold_history[age] && xp_valid[lane]) begin
          drain_count[lane][(cycle - 1 - age) % 8]++;
          assert (drain_count[lane][(cycle - 1 - age) % 8] <= 4)
            else fail($sformatf("cycle %0d lane %0d: beat %0d after the hold seen at the end of cycle %0d", cycle, lane,
                                drain_count[lane][(cycle - 1 - age) % 8], cycle - 1 - age));
        end
      assert (!(hold_history[4] && xp_valid[lane]))
        else fail($sformatf("cycle %0d lane %0d: beat after the drain of the hold seen at the end of cycle %0d", cycle,
                            lane, cycle - 5));
    end

    if (measure_from >= 0 && cycle >= measure_from && (measure_to < 0 || cycle < measure_to))
      for (int lane = 0; lane < LANES; lane++) valid_count[lane] += int'(xp_valid[lane]);

    // Groups: equal valid, start of line and kind, positions in order
    for (int lane = 0; lane < LANES; lane++) begin
      if (!xp_valid[lane] || covered[lane]) continue;
      kind = int'(xp_tag[5*lane + 2 +: 2]);
      size = group_size(kind);
      base = lane - lane % size;
      if (base != lane) begin
        fail($sformatf("cycle %0d output lane %0d: kind %0d without its group's lane %0d", cycle, lane, kind, base));
        covered[lane] = 1'b1;
        continue;
      end
      for (int member = base; member < base + size; member++) begin
        covered[member] = 1'b1;
        if (!xp_valid[member] || xp_sol[member] != xp_sol[base] || int'(xp_tag[5*member + 2 +: 2]) != kind
            || int'(xp_tag[5*member +: 2]) != member - base)
          fail($sformatf("cycle %0d output lane %0d: valid %0d sol %0d tag %h in a group of kind %0d at lane %0d",
                         cycle, member, xp_valid[member], xp_sol[member], xp_tag[5*member +: 5], kind, base));
      end
      if (kind == 2 && (xp_tag[5*base + 4] != xp_tag[5*(base + 1) + 4] || xp_tag[5*(base + 2) + 4] != xp_tag[5*(base + 3) + 4]))
        fail($sformatf("cycle %0d group %0d: substitute flags differ within a lane pair", cycle, base));
      if (xp_sol[base]) open_line(base, kind, cycle);
      if (!open[base]) begin
        fail($sformatf("cycle %0d output lane %0d: beat outside a line", cycle, base));
        continue;
      end
      if (open_kind[base] != kind) fail($sformatf("cycle %0d group %0d: kind changed mid-line", cycle, base));
      group_beat(base, cycle);
    end
  endfunction

  always @(negedge clk) if (judge) sample();

  // Hold as the design samples it
  always @(posedge clk) begin
    for (int index = 7; index > 0; index--) hold_history[index] = hold_history[index - 1];
    hold_history[0] = judge && xp_hold;
    for (int lane = 0; lane < LANES; lane++) drain_count[lane][cycle % 8] = 0;
  end

  // State at the start of a test
  function automatic void restart();
    for (int lane = 0; lane < LANES; lane++) begin
      open[lane] = 1'b0;
      last_seq[lane] = -1;
      group_seq[lane] = -1;
      valid_count[lane] = 0;
      group_latency_max[lane] = 0;
    end
    for (int index = 0; index < 8; index++) hold_history[index] = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      for (int seq = 0; seq < 4096; seq++) line_left[lane][seq] = 1'b0;
    config_mode[0] = '0;
    config_mode[1] = '0;
    config_position[0] = '0;
    config_position[1] = '0;
    measure_from = -1;
    measure_to = -1;
    latency_max = 0;
    latency_max_window = 0;
    latency_words = 0;
    lines_checked = 0;
    lines_substituted = 0;
    for (int kind = 0; kind < 4; kind++) kind_lines[kind] = 0;
    beats_checked = 0;
  endfunction

  initial begin
    restart();
    verbose = $test$plusargs("verbose");
  end

endmodule

// Reference model of Heron-SDIRX at its ports, cycle for cycle.
// Every rising edge of clk_core runs one cycle of the block. Each stage reads the state
// registered at the start of the cycle (the *_r variables) and builds the next state in the *_n
// copies, which are all registered together at the end of the cycle. Configuration arrives on the
// cfg_* ports as it stands in the core registers, so the ring itself is left to the testbench.
// GROUP_APPLY gives the derivative's configuration per group in place of the whole quad's wait.
module heron_model #(
  parameter int LANES = tb_heron_pkg::LANES,
  parameter bit GROUP_APPLY = tb_heron_pkg::GROUP_APPLY
) (
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic [40*LANES-1:0]        phy_data,
  input  logic [LANES-1:0]           phy_valid,
  input  logic [LANES-1:0]           phy_lock,
  input  logic                       xp_hold,
  input  logic [LANES-1:0]           cfg_lane_enable,
  input  logic [2*((LANES+3)/4)-1:0] cfg_group_mode,
  input  logic [2*LANES-1:0]         cfg_lane_position,
  input  logic [7:0]                 cfg_threshold,
  input  logic [3:0]                 cfg_subst_limit,
  input  logic [LANES/2+LANES/4-1:0] cfg_lost_lane_enable,
  input  logic                       cfg_clear_counters,
  input  logic [LANES-1:0]           cfg_clear_error,
  output logic [40*LANES-1:0]        xp_data,
  output logic [LANES-1:0]           xp_valid,
  output logic [LANES-1:0]           xp_sol,
  output logic [5*LANES-1:0]         xp_tag,
  output logic [16*8*LANES-1:0]      counters,
  output logic [LANES-1:0]           error_sticky,
  output logic [LANES-1:0]           pid_status,
  output logic [LANES-1:0]           lock_status,
  output logic [LANES-1:0]           lane_in_line,
  output logic [LANES-1:0]           lane_released
);

  localparam int QUADS      = (LANES + 3) / 4;
  localparam int TABLE_SIZE = 8;
  localparam int QUEUE_SIZE = 8;

  localparam logic [39:0] TRS0_BEAT  = 40'h00000_FFFFF;
  localparam logic [39:0] BLACK_BEAT = 40'h10200_10200;

  // counter numbers
  localparam int LN_MISMATCH  = 0;
  localparam int CRC_ERROR    = 1;
  localparam int LATE_LINE    = 2;
  localparam int SUBST_LINE   = 3;
  localparam int SHORT_LINE   = 4;
  localparam int LONG_LINE    = 5;
  localparam int DROPPED_LINE = 6;
  localparam int PID_MISMATCH = 7;

  // line start table entry, BREAK when eav is 0
  typedef struct packed {
    logic        stale;
    logic        eav;
    logic [8:0]  address;
    logic [10:0] marker;
  } entry_t;

  // packed SRAM word with its tags
  typedef struct packed {
    logic        trs_start;
    logic        resolve;
    logic        eav;
    logic        loaded;
    logic        late;
    logic [10:0] marker;
    logic [31:0] data;
  } word_t;

  typedef struct packed {
    // input register
    logic [9:0]                   history;
    logic [39:0]                  beat;
    logic                         valid;
    logic                         lock;

    // aligner
    logic [39:0]                  previous;
    logic                         previous_valid;
    logic [5:0]                   offset;
    logic                         aligned;
    logic                         after_trs0;

    // line number and CRC
    logic [1:0]                   after_eav;
    logic [10:0]                  received_ln;
    logic [17:0]                  crc_c;
    logic [17:0]                  crc_y;
    logic                         sav_seen;
    logic                         line_sav;

    // flywheel
    logic [10:0]                  flywheel;
    logic [10:0]                  frame_length;
    logic [10:0]                  marker_frame_length;
    logic                         loaded;
    logic                         disagree_valid;
    logic [10:0]                  disagree_ln;
    logic                         previous_good;
    logic                         previous_in_sequence;
    logic [10:0]                  previous_ln;
    logic                         wrap_seen;
    logic [10:0]                  wrap_length;

    // payload ID reader
    logic [10:0][9:0]             y_window;
    logic [3:0]                   y_count;
    logic [7:0]                   format;
    logic [10:0]                  format_line;
    logic                         format_valid;
    logic                         pid_waiting;
    logic                         pid_status;
    logic [1:0]                   pid_age;

    // packer and write register
    logic [31:0]                  partial;
    logic [5:0]                   partial_bits;
    word_t [QUEUE_SIZE-1:0]       word_queue;
    logic [3:0]                   queue_count;
    logic                         ignore;
    logic                         trs_open;
    logic                         write_valid;
    word_t                        write_word;

    // write control
    logic [8:0]                   wp;
    logic                         pending;
    logic [8:0]                   pa;
    logic                         writing;
    logic                         await_valid;
    logic [10:0]                  await_marker;

    // line start table
    entry_t [TABLE_SIZE-1:0]      entries;
    logic [2:0]                   head;
    logic [3:0]                   count;

    // read side
    logic [8:0]                   rp;
    logic [3:0]                   subst_count;
    logic                         error;
    logic [63:0]                  residue;

    logic [7:0][15:0]             counter;
  } lane_t;

  // state of the group whose base is this lane
  typedef struct packed {
    logic             in_line;
    logic [LANES-1:0] read;
    logic [LANES-1:0] subst;
    logic [LANES-1:0] done;
    logic [3:0]       reference_lane;
    logic [6:0]       residue_bits;
    logic             sol_pending;
  } group_t;

  // one release or step on its way through the read pipeline
  typedef struct packed {
    logic                    valid;
    logic                    release_line;
    logic [LANES-1:0]        members;
    logic [LANES-1:0]        read;
    logic [LANES-1:0]        black;
    logic [3:0]              reference_lane;
    logic [1:0]              kind;
    logic [LANES-1:0][1:0]   position;
    logic [LANES-1:0][31:0]  word;
  } read_record_t;

  typedef struct packed {
    logic                    valid;
    logic                    sol;
    logic [LANES-1:0]        members;
    logic [LANES-1:0]        black;
    logic [1:0]              kind;
    logic [LANES-1:0][1:0]   position;
    logic [LANES-1:0][39:0]  beat;
  } beat_record_t;

  typedef struct packed {
    logic [LANES-1:0] pop_break;
    logic             release_line;
    logic             normal;
    logic [10:0]      marker;
    logic [LANES-1:0] read;
    logic [LANES-1:0] subst;
    logic [3:0]       reference_lane;
  } idle_decision_t;

  // registered state and its next value
  lane_t          lane_r    [LANES];
  lane_t          lane_n    [LANES];
  group_t         group_r   [LANES];
  group_t         group_n   [LANES];
  read_record_t   read_r    [LANES];
  read_record_t   read_n    [LANES];
  read_record_t   capture_r [LANES];
  beat_record_t   unpack_r  [LANES];
  beat_record_t   unpack_n  [LANES];
  logic [31:0]    sram      [LANES][256];

  logic [LANES-1:0]   applied_enable,   applied_enable_n;
  logic [2*QUADS-1:0] applied_mode,     applied_mode_n;
  logic [2*LANES-1:0] applied_position, applied_position_n;
  logic               hold_r;
  logic [1:0]         reset_sync;

  // results of one cycle passed between stages
  int                 event_count   [LANES][8];
  logic [LANES-1:0]   emit, emit_trs0, emit_trs1, emit_loaded;
  logic [39:0]        emit_beat     [LANES];
  logic [10:0]        emit_marker   [LANES];
  logic [LANES-1:0]   pid_seen, pid_line_known;
  logic [7:0]         pid_format    [LANES];
  logic [1:0]         pid_link      [LANES];
  logic [10:0]        pid_line      [LANES];
  logic [LANES-1:0]   flush_packer;
  logic [LANES-1:0]   push_valid;
  entry_t             push_entry    [LANES];
  logic [LANES-1:0]   pop_head;
  logic [LANES-1:0]   sram_write;
  logic [7:0]         sram_address  [LANES];
  logic [31:0]        sram_data     [LANES];
  logic [LANES-1:0]   await_set;
  logic [10:0]        await_set_marker [LANES];
  logic [LANES-1:0]   await_resolved;
  logic [LANES-1:0]   mark_stale;
  logic [LANES-1:0]   error_set;

  bit debug;
  initial debug = $test$plusargs("heron_model_debug");

  // Grouping
  // A last pair (LANES 6 or 10) uses bit 0 of its GROUP_MODE field only, so 2 reads as two singles
  // and 3 as a dual.
  function automatic logic [1:0] kind_of(input logic [2*QUADS-1:0] mode, input int lane);
    int quad;
    logic [1:0] field;
    quad = lane / 4;
    field = mode[2*quad +: 2];
    if (LANES % 4 == 2 && quad == QUADS - 1)
      return {1'b0, field[0]};
    return field;
  endfunction

  function automatic int size_of(input logic [1:0] kind);
    return (kind == 2'd0) ? 1 : (kind == 2'd1) ? 2 : 4;
  endfunction

  function automatic int base_of(input logic [2*QUADS-1:0] mode, input int lane);
    return lane - lane % size_of(kind_of(mode, lane));
  endfunction

  // Positions keep only the bits that the group size needs: a single is always at position 0
  // and a dual member uses bit 0.
  function automatic logic [1:0] position_of(input logic [2*QUADS-1:0] mode,
                                             input logic [2*LANES-1:0] position, input int lane);
    return position[2*lane +: 2] & 2'(size_of(kind_of(mode, lane)) - 1);
  endfunction

  // Configuration change waiting for the group at base: any change in its quad, or with GROUP_APPLY
  // its quad's mode and its own members' positions
  function automatic logic change_waiting(input int base);
    int quad;
    logic differ;
    quad = base / 4;
    differ = cfg_group_mode[2*quad +: 2] != applied_mode[2*quad +: 2];
    for (int j = 4*quad; j < 4*quad + 4 && j < LANES; j++) begin
      if (!GROUP_APPLY && cfg_lane_enable[j] != applied_enable[j])
        differ = 1'b1;
      if ((!GROUP_APPLY || base_of(applied_mode, j) == base)
          && cfg_lane_position[2*j +: 2] != applied_position[2*j +: 2])
        differ = 1'b1;
    end
    return differ;
  endfunction

  // Lane state seen by the read side
  function automatic logic [8:0] visible_pointer(input int lane);
    return lane_r[lane].pending ? lane_r[lane].pa : lane_r[lane].wp;
  endfunction

  function automatic logic [8:0] fill_of(input int lane);
    return visible_pointer(lane) - lane_r[lane].rp;
  endfunction

  function automatic entry_t head_of(input int lane);
    return lane_r[lane].entries[lane_r[lane].head];
  endfunction

  // A stale EAV entry is removed like a BREAK and never takes part in a release.
  function automatic logic has_eav_head(input int lane);
    return lane_r[lane].count != 0 && head_of(lane).eav && !head_of(lane).stale;
  endfunction

  // Table addresses keep the wrap bit, so the comparison with rp is over all 9 bits.
  function automatic logic at_end(input int lane);
    return lane_r[lane].count != 0 && head_of(lane).address == lane_r[lane].rp;
  endfunction

  // Front end arithmetic
  function automatic logic [39:0] descramble(input logic [39:0] raw, input logic [9:0] history);
    logic [49:0] r;
    logic [48:0] n;
    logic [39:0] d;
    r = {raw, history};
    for (int m = 0; m < 49; m++)
      n[m] = r[m+1] ^ r[m];
    for (int k = 0; k < 40; k++)
      d[k] = n[k+9] ^ n[k+5] ^ n[k];
    return d;
  endfunction

  function automatic logic [17:0] crc_word(input logic [17:0] crc, input logic [9:0] word);
    logic f;
    for (int b = 0; b < 10; b++) begin
      f = word[b] ^ crc[0];
      crc = crc >> 1;
      crc[17] = f;
      crc[12] = crc[12] ^ f;
      crc[13] = crc[13] ^ f;
    end
    return crc;
  endfunction

  function automatic logic [10:0] succ(input logic [10:0] x, input logic [10:0] frame_length);
    if (frame_length != 0 && x == frame_length)
      return 11'd1;
    return x + 11'd1;
  endfunction

  // Marker a is older than b when b is one or two lines after it, in the frame of a's lane
  function automatic logic older(input logic [10:0] a, input logic [10:0] b, input logic [10:0] frame_length);
    logic [10:0] next;
    next = succ(a, frame_length);
    return b == next || b == succ(next, frame_length);
  endfunction

  // Idle decision of the group at base, steps 2 to 6
  function automatic idle_decision_t decide_idle(input int base);
    idle_decision_t d;
    int size;
    int forcing;
    logic all_eav;
    logic same_marker;
    logic all_locked;
    logic table_full;
    logic have_marker;
    logic [10:0] first_marker;
    logic [1:0] position;
    logic [1:0] best;
    logic trigger;
    logic oldest;

    d = '0;
    size = size_of(kind_of(applied_mode, base));
    all_eav = 1'b1;
    same_marker = 1'b1;
    all_locked = 1'b1;
    have_marker = 1'b0;
    first_marker = '0;
    for (int j = base; j < base + size; j++) begin
      if (lane_r[j].count != 0 && (!head_of(j).eav || head_of(j).stale))
        d.pop_break[j] = 1'b1;
      if (!has_eav_head(j))
        all_eav = 1'b0;
      else if (!have_marker) begin
        have_marker = 1'b1;
        first_marker = head_of(j).marker;
      end else if (head_of(j).marker != first_marker)
        same_marker = 1'b0;
      // lock1 already holds LANE_ENABLE, so the applied enable only takes part in change_waiting
      if (!lane_r[j].lock)
        all_locked = 1'b0;
    end

    // BREAK and stale heads
    if (d.pop_break != 0)
      return d;

    // configuration change or hold
    if (change_waiting(base) || hold_r)
      return d;

    // normal release
    if (all_eav && same_marker) begin
      d.release_line = 1'b1;
      d.normal = 1'b1;
      d.marker = first_marker;
      for (int j = base; j < base + size; j++)
        d.read[j] = 1'b1;
    end

    // forced release, on a fill at the threshold or a table without room for another EAV
    else if (all_locked) begin
      trigger = 1'b0;
      for (int j = base; j < base + size; j++) begin
        table_full = lane_r[j].count > 4'(TABLE_SIZE - 2);
        if (has_eav_head(j) && (fill_of(j) >= {1'b0, cfg_threshold} || table_full))
          trigger = 1'b1;
      end

      // The oldest head leaves first, from its lowest-positioned holder. Heads that are not within
      // two lines of each other are both taken as oldest, and the lower position wins.
      forcing = -1;
      best = '0;
      for (int j = base; j < base + size; j++) begin
        position = position_of(applied_mode, applied_position, j);
        oldest = 1'b1;
        for (int k = base; k < base + size; k++)
          if (k != j && has_eav_head(k) && older(head_of(k).marker, head_of(j).marker, group_frame_length(k)))
            oldest = 1'b0;
        if (trigger && has_eav_head(j) && oldest && (forcing < 0 || position < best)) begin
          forcing = j;
          best = position;
        end
      end
      if (forcing >= 0) begin
        d.release_line = 1'b1;
        d.marker = head_of(forcing).marker;
        for (int j = base; j < base + size; j++) begin
          if (has_eav_head(j) && head_of(j).marker == d.marker)
            d.read[j] = 1'b1;
          else
            d.subst[j] = 1'b1;
        end
      end
    end

    // reference member
    if (d.release_line) begin
      forcing = -1;
      best = '0;
      for (int j = base; j < base + size; j++) begin
        position = position_of(applied_mode, applied_position, j);
        if (d.read[j] && (forcing < 0 || position < best)) begin
          forcing = j;
          best = position;
        end
      end
      d.reference_lane = 4'(forcing);
    end
    return d;
  endfunction

  // Input register, aligner, line number, CRC, flywheel and payload ID
  task automatic front_end(input int i);
    lane_t r;
    logic [79:0] window;
    logic [39:0] beat;
    logic found;
    logic [5:0] offset;
    logic eav;
    logic good;
    logic remember;
    logic [10:0] ln;
    logic [9:0] y;
    logic [8:0] sum;
    logic [1:0] link;
    logic in_sequence;

    r = lane_r[i];
    emit[i] = 1'b0;
    emit_trs0[i] = 1'b0;
    emit_trs1[i] = 1'b0;
    emit_loaded[i] = 1'b0;
    emit_marker[i] = '0;
    emit_beat[i] = '0;
    pid_seen[i] = 1'b0;

    // A lane takes its group's frame length at its own CRC beats, and follows it while not loaded.
    if (!r.loaded)
      lane_n[i].marker_frame_length = group_frame_length(i);

    // edge 1
    if (phy_valid[i]) begin
      lane_n[i].beat = descramble(phy_data[40*i +: 40], r.history);
      lane_n[i].history = phy_data[40*i + 30 +: 10];
    end
    lane_n[i].valid = phy_valid[i];
    lane_n[i].lock = phy_lock[i] & cfg_lane_enable[i];

    // The LN and CRC expectation, the SAV flags, the payload ID search and the packer's distance to
    // the last EAV are cleared with the lock as well, so nothing of a line spans a loss of lock. The
    // flywheel is kept, and F is forgotten because the source may have changed.
    if (!r.lock) begin
      lane_n[i].previous_valid = 1'b0;
      lane_n[i].aligned = 1'b0;
      lane_n[i].after_trs0 = 1'b0;
      lane_n[i].after_eav = 2'd0;
      lane_n[i].sav_seen = 1'b0;
      lane_n[i].line_sav = 1'b0;
      lane_n[i].loaded = 1'b0;
      lane_n[i].disagree_valid = 1'b0;
      lane_n[i].previous_good = 1'b0;
      lane_n[i].previous_in_sequence = 1'b0;
      lane_n[i].wrap_seen = 1'b0;
      lane_n[i].y_window = '0;
      lane_n[i].y_count = '0;
      lane_n[i].frame_length = '0;
      return;
    end
    if (!r.valid)
      return;

    // alignment
    window = {r.beat, r.previous};
    found = 1'b0;
    offset = r.offset;
    if (r.previous_valid) begin
      if (r.after_trs0) begin
        emit[i] = 1'b1;
        emit_trs1[i] = 1'b1;
      end else begin
        for (int j = 39; j >= 0; j--) begin
          if (window[j +: 40] == TRS0_BEAT) begin
            found = 1'b1;
            offset = 6'(j);
          end
        end
        emit[i] = found | r.aligned;
        emit_trs0[i] = found;
      end
    end
    beat = window[7'(offset) +: 40];
    lane_n[i].offset = offset;
    lane_n[i].aligned = r.aligned | found;
    lane_n[i].after_trs0 = found;
    lane_n[i].previous = r.beat;
    lane_n[i].previous_valid = 1'b1;
    if (!emit[i])
      return;
    emit_beat[i] = beat;
    eav = beat[26];

    // flywheel marker at an EAV
    if (emit_trs1[i] && eav) begin
      emit_loaded[i] = r.loaded;
      if (r.loaded) begin
        emit_marker[i] = succ(r.flywheel, r.marker_frame_length);
        lane_n[i].flywheel = emit_marker[i];
      end
    end

    // LN and CRC beats
    // A TRS0 beat where the LN or CRC beat was expected ends the expectation.
    if (emit_trs0[i])
      lane_n[i].after_eav = 2'd0;
    else if (emit_trs1[i])
      lane_n[i].after_eav = eav ? 2'd1 : 2'd0;
    else if (r.after_eav == 2'd1) begin
      lane_n[i].received_ln = {beat[35:32], beat[18:12]};
      lane_n[i].after_eav = 2'd2;
    end else if (r.after_eav == 2'd2)
      lane_n[i].after_eav = 2'd0;

    // Each EAV takes the SAV flag for its own line, so a SAV counts only for the line that follows it.
    if (emit_trs1[i] && eav) begin
      lane_n[i].line_sav = r.sav_seen;
      lane_n[i].sav_seen = 1'b0;
    end

    if (emit_trs1[i] && !eav) begin
      lane_n[i].crc_c = '0;
      lane_n[i].crc_y = '0;
      lane_n[i].sav_seen = 1'b1;
    end else if (r.after_eav == 2'd2 && !emit_trs0[i]) begin
      good = r.line_sav && r.crc_c == {beat[28:20], beat[8:0]} && r.crc_y == {beat[38:30], beat[18:10]};
      ln = r.received_ln;
      if (r.line_sav && !good)
        event_count[i][CRC_ERROR]++;
      remember = r.loaded;
      lane_n[i].marker_frame_length = group_frame_length(i);
      if (!r.loaded) begin
        if (good) begin
          lane_n[i].flywheel = ln;
          lane_n[i].loaded = 1'b1;
        end
      end else begin
        if (ln != r.flywheel)
          event_count[i][LN_MISMATCH]++;
        if (good && ln != r.flywheel && r.disagree_valid && ln == succ(r.disagree_ln, r.marker_frame_length)) begin
          lane_n[i].flywheel = ln;
          remember = 1'b0;
        end
      end
      // F is the line before a wrap that three good lines in a row show: one in sequence, then 1,
      // then 2. A line is in sequence when it agreed or follows a good line by one.
      if (r.loaded && good && ln == 11'd2 && r.wrap_seen) begin
        lane_n[i].frame_length = r.wrap_length;
      end
      in_sequence = r.loaded && good && (ln == r.flywheel || (r.previous_good && ln == r.previous_ln + 11'd1));

      // previous line, forgotten when it reloads the flywheel or came while not loaded
      lane_n[i].disagree_valid = remember && good && ln != r.flywheel;
      lane_n[i].disagree_ln = ln;
      lane_n[i].wrap_seen = r.loaded && good && ln == 11'd1 && r.previous_in_sequence;
      lane_n[i].wrap_length = r.previous_ln;
      lane_n[i].previous_good = r.loaded && good;
      lane_n[i].previous_in_sequence = in_sequence;
      lane_n[i].previous_ln = ln;
    end else begin
      lane_n[i].crc_c = crc_word(crc_word(r.crc_c, beat[9:0]), beat[29:20]);
      lane_n[i].crc_y = crc_word(crc_word(r.crc_y, beat[19:10]), beat[39:30]);
    end

    // payload ID, Y words in time order
    // A packet is recognised in a sliding window of the last eleven Y words, counted since the lock
    // came, so overlapping packets count. The group check follows once every lane has had its beat.
    for (int w = 0; w < 2; w++) begin
      y = w == 0 ? beat[19:10] : beat[39:30];
      lane_n[i].y_window = {lane_n[i].y_window[9:0], y};
      if (lane_n[i].y_count != 4'd11)
        lane_n[i].y_count = lane_n[i].y_count + 4'd1;
      if (lane_n[i].y_count == 4'd11 &&
          lane_n[i].y_window[10] == 10'h000 && lane_n[i].y_window[9] == 10'h3FF &&
          lane_n[i].y_window[8] == 10'h3FF && lane_n[i].y_window[7] == 10'h241 &&
          lane_n[i].y_window[6] == 10'h101 && lane_n[i].y_window[5] == 10'h104) begin
        sum = '0;
        for (int k = 1; k <= 7; k++)
          sum = sum + lane_n[i].y_window[k][8:0];
        if (lane_n[i].y_window[0][8:0] == sum && lane_n[i].y_window[0][9] == !lane_n[i].y_window[0][8]) begin
          link = lane_n[i].y_window[1][7:6];
          pid_seen[i] = 1'b1;
          pid_format[i] = lane_n[i].y_window[4][7:0];
          pid_link[i] = link;
          pid_line[i] = lane_n[i].flywheel;
          pid_line_known[i] = lane_n[i].loaded;
        end
      end
    end
  endtask

  // Payload ID check against the group's base lane, line by line. The link number is checked as a
  // packet arrives. A packet with a line is then compared with the base's last packet, from the next
  // cycle on, once that packet has its line number and both are at most two lines old. The base
  // itself, and a packet without a line, only have the link number checked.
  task automatic payload_id_check();
    lane_t r;
    lane_t rb;
    int base;
    logic link_wrong;
    logic [1:0] age [LANES];

    // Lines since each lane's last packet, counted to 3. The flywheel has already taken this
    // cycle's EAV in front_end, so the age takes it too.
    for (int i = 0; i < LANES; i++) begin
      age[i] = lane_r[i].pid_age;
      if (emit_trs1[i] && emit_beat[i][26] && age[i] != 2'd3)
        age[i] = age[i] + 2'd1;
      lane_n[i].pid_age = pid_seen[i] ? 2'd0 : age[i];
    end

    for (int i = 0; i < LANES; i++) begin
      r = lane_r[i];
      base = base_of(cfg_group_mode, i);
      rb = lane_r[base];
      if (pid_seen[i]) begin
        link_wrong = pid_link[i] != position_of(cfg_group_mode, cfg_lane_position, i);
        if (link_wrong)
          event_count[i][PID_MISMATCH]++;
        lane_n[i].pid_status = link_wrong;
        lane_n[i].pid_waiting = base != i && pid_line_known[i] && !link_wrong;
        lane_n[i].format = pid_format[i];
        lane_n[i].format_line = pid_line[i];
        lane_n[i].format_valid = pid_line_known[i];
      end else if (!lane_n[i].loaded) begin
        lane_n[i].pid_waiting = 1'b0;
        lane_n[i].format_valid = 1'b0;
      end else if (r.pid_waiting && rb.format_valid && rb.format_line == r.format_line && age[i] != 2'd3
                   && age[base] != 2'd3) begin
        lane_n[i].pid_waiting = 1'b0;
        if (rb.format != r.format) begin
          event_count[i][PID_MISMATCH]++;
          lane_n[i].pid_status = 1'b1;
        end
      end
    end
  endtask

  // Every lane of a group uses the F of the group's lowest lane that has learnt one
  function automatic logic [10:0] group_frame_length(input int lane);
    int base;
    logic [10:0] length;
    base = base_of(cfg_group_mode, lane);
    length = '0;
    for (int j = LANES - 1; j >= 0; j--)
      if (base_of(cfg_group_mode, j) == base && lane_r[j].frame_length != 0)
        length = lane_r[j].frame_length;
    return length;
  endfunction

  // Write control at edge 3
  task automatic write_control(input int i);
    lane_t r;
    logic [8:0] wp;
    logic [8:0] address;
    logic [8:0] pa;
    logic pending;
    logic writing;
    logic accept;
    logic late;
    logic await_valid;
    logic [10:0] await_marker;
    word_t w;

    r = lane_r[i];
    wp = r.wp;
    pending = r.pending;
    writing = r.writing;
    w = r.write_word;

    flush_packer[i] = 1'b0;
    push_valid[i] = 1'b0;
    push_entry[i] = '0;
    sram_write[i] = 1'b0;

    // lock lost, closes the line without a count and makes the older line starts stale
    if (!r.lock) begin
      mark_stale[i] = 1'b1;
      if (pending) begin
        wp = r.pa;
        pending = 1'b0;
      end
      if (writing) begin
        push_valid[i] = 1'b1;
        push_entry[i] = '{stale: 1'b0, eav: 1'b0, address: wp, marker: '0};
        writing = 1'b0;
      end
      flush_packer[i] = 1'b1;
    end

    // full buffer
    // A refused TRS start word abandons its TRS as well, so the packer drops the rest of it.
    else if (r.write_valid && wp - r.rp == 9'd256) begin
      if (pending) begin
        wp = r.pa;
        pending = 1'b0;
        flush_packer[i] = 1'b1;
      end
      if (w.trs_start)
        flush_packer[i] = 1'b1;
      if (writing) begin
        event_count[i][DROPPED_LINE]++;
        mark_stale[i] = 1'b1;
        push_valid[i] = 1'b1;
        push_entry[i] = '{stale: 1'b0, eav: 1'b0, address: wp, marker: '0};
        writing = 1'b0;
        flush_packer[i] = 1'b1;
      end
    end

    // write
    else if (r.write_valid) begin
      address = wp;
      sram_write[i] = 1'b1;
      sram_address[i] = address[7:0];
      sram_data[i] = w.data;
      wp = wp + 9'd1;
      // A TRS that the packer left open resolves in its own TRS start word.
      if (w.trs_start) begin
        pending = 1'b1;
        lane_n[i].pa = address;
        pa = address;
      end else
        pa = r.pa;
      if (w.resolve && !w.eav && pending) begin
        if (!writing) begin
          wp = pa;
          flush_packer[i] = 1'b1;
        end
        pending = 1'b0;
      end else if (w.resolve && w.eav && pending) begin
        // A wait set after this EAV's TRS1 beat is judged at its resolve word, which ends it
        await_valid = await_set[i] | r.await_valid;
        await_marker = await_set[i] ? await_set_marker[i] : r.await_marker;
        late = w.late || (await_valid && w.loaded && await_marker == w.marker);
        await_resolved[i] = await_valid;
        accept = w.loaded && !late && r.count <= 4'(TABLE_SIZE - 2);
        if (accept) begin
          push_valid[i] = 1'b1;
          push_entry[i] = '{stale: 1'b0, eav: 1'b1, address: pa, marker: w.marker};
          writing = 1'b1;
        end else begin
          if (late)
            event_count[i][LATE_LINE]++;
          else begin
            event_count[i][DROPPED_LINE]++;
            mark_stale[i] = 1'b1;
          end
          wp = pa;
          if (writing) begin
            push_valid[i] = 1'b1;
            push_entry[i] = '{stale: 1'b0, eav: 1'b0, address: wp, marker: '0};
            writing = 1'b0;
          end
          flush_packer[i] = 1'b1;
        end
        pending = 1'b0;
        if (debug)
          $display("%t model lane %0d EAV marker %0d loaded %0d %s%s", $time, i, w.marker, w.loaded,
                   accept ? "accepted" : late ? "late" : "dropped",
                   await_valid ? $sformatf(", ends the wait for %0d", await_marker) : "");
      end
    end

    lane_n[i].wp = wp;
    lane_n[i].pending = pending;
    lane_n[i].writing = writing;
  endtask

  // Packer at edge 2
  task automatic packer(input int i);
    lane_t r;
    logic [79:0] bits;
    int count;
    int held;
    int limit;
    logic first;
    logic eav_beat;
    logic started;
    logic await_valid;
    logic [10:0] await_marker;
    logic late;
    word_t w;
    word_t [QUEUE_SIZE-1:0] word_queue;

    r = lane_r[i];
    word_queue = r.word_queue;
    count = int'(r.queue_count);
    bits = {48'b0, r.partial};
    held = int'(r.partial_bits);

    // Late-line wait
    // A substitution in this cycle already judges an EAV whose TRS1 beat comes in this cycle. Every
    // EAV TRS1 beat ends the wait, whether its words are later written, ignored or thrown away.
    eav_beat = emit[i] && emit_trs1[i] && emit_beat[i][26];
    await_valid = await_set[i] | r.await_valid;
    await_marker = await_set[i] ? await_set_marker[i] : r.await_marker;
    late = eav_beat && emit_loaded[i] && await_valid && await_marker == emit_marker[i];
    lane_n[i].await_valid = await_valid && !eav_beat && !await_resolved[i];
    lane_n[i].await_marker = await_marker;
    if (debug && eav_beat && await_valid)
      $display("%t model lane %0d EAV beat marker %0d loaded %0d ends the wait for %0d%s%s", $time, i,
               emit_marker[i], emit_loaded[i], await_marker, late ? ", late" : "",
               await_set[i] ? ", in the release cycle" : "");

    // An EAV whose TRS1 beat is ignored is counted here. A TRS1 beat that arrives in the cycle that
    // empties the packer is not ignored yet, so that EAV is lost without a count.
    if (eav_beat && r.ignore) begin
      if (late)
        event_count[i][LATE_LINE]++;
      else begin
        event_count[i][DROPPED_LINE]++;
        mark_stale[i] = 1'b1;
      end
    end

    // An EAV starts a word and a SAV is packed as data. A TRS0 beat off a word boundary completes
    // only the word in hand, and its TRS stays open until the TRS1 beat shows the kind.
    if (emit[i] && (emit_trs0[i] || !r.ignore)) begin
      started = 1'b0;
      limit = 2;
      if (emit_trs0[i]) begin
        lane_n[i].ignore = 1'b0;
        lane_n[i].trs_open = held != 0;
        started = held == 0;
        if (held != 0)
          limit = 1;
      end else
        lane_n[i].trs_open = 1'b0;
      if (emit_trs1[i] && r.trs_open && emit_beat[i][26]) begin
        bits = {emit_beat[i], TRS0_BEAT};
        held = 80;
        started = 1'b1;
      end else begin
        bits[held +: 40] = emit_beat[i];
        held += 40;
      end
      first = 1'b1;
      while (held >= 32 && limit > 0) begin
        w = '0;
        w.data = bits[31:0];
        if (first && started)
          w.trs_start = 1'b1;
        if (first && emit_trs1[i]) begin
          w.resolve = 1'b1;
          w.eav = emit_beat[i][26];
          w.loaded = emit_loaded[i];
          w.late = late;
          w.marker = emit_marker[i];
        end
        word_queue[count] = w;
        count++;
        bits = bits >> 32;
        held -= 32;
        first = 1'b0;
        limit--;
      end
    end

    // The packer is emptied when the write side entered or stays in drop mode after a TRS, and
    // when the lock is lost. An EAV accepted in drop mode does not empty it.
    if (flush_packer[i]) begin
      count = 0;
      held = 0;
      bits = '0;
      lane_n[i].ignore = 1'b1;
      lane_n[i].trs_open = 1'b0;
      lane_n[i].write_valid = 1'b0;
    end else if (count != 0) begin
      lane_n[i].write_valid = 1'b1;
      lane_n[i].write_word = word_queue[0];
      for (int k = 0; k < QUEUE_SIZE - 1; k++)
        word_queue[k] = word_queue[k+1];
      count--;
    end else
      lane_n[i].write_valid = 1'b0;

    if (count > QUEUE_SIZE - 2)
      $error("model lane %0d: packer word_queue overflow", i);
    lane_n[i].word_queue = word_queue;
    lane_n[i].queue_count = 4'(count);
    lane_n[i].partial = bits[31:0];
    lane_n[i].partial_bits = 6'(held);
  endtask

  // Release of a line, from idle or at the end of the previous line
  task automatic release_line(input int base, input idle_decision_t d, inout read_record_t record);
    int size;
    logic [3:0] count;

    size = size_of(kind_of(applied_mode, base));
    for (int j = base; j < base + size; j++) begin
      if (d.read[j]) begin
        pop_head[j] = 1'b1;
        record.word[j] = sram[j][head_of(j).address[7:0]];
        lane_n[j].rp = head_of(j).address + 9'd1;
        lane_n[j].subst_count = '0;
      end
      // Each lane holds one awaited marker, and a later substitution overwrites it. The count of
      // substituted lines saturates at 15, and every substitution at or past SUBST_LIMIT sets ERROR.
      if (d.subst[j]) begin
        event_count[j][SUBST_LINE]++;
        count = (lane_r[j].subst_count == 4'hF) ? 4'hF : lane_r[j].subst_count + 4'd1;
        lane_n[j].subst_count = count;
        if (count >= cfg_subst_limit)
          error_set[j] = 1'b1;
        await_set[j] = 1'b1;
        await_set_marker[j] = d.marker;
      end
    end
    record.valid = 1'b1;
    record.release_line = 1'b1;
    record.read = d.read;
    record.black = d.subst;
    record.reference_lane = d.reference_lane;
    group_n[base].in_line = 1'b1;
    group_n[base].read = d.read;
    group_n[base].subst = d.subst;
    group_n[base].done = '0;
    group_n[base].reference_lane = d.reference_lane;
    if (debug)
      $display("%t model group %0d release marker %0d read %b subst %b", $time, base, d.marker,
               d.read, d.subst);
  endtask

  // The line of a group in line ends once its reference is at its end and no other member still
  // has to get its next word visible.
  function automatic logic line_ends(input int base);
    group_t g;
    int size;
    int reference_lane;

    g = group_r[base];
    size = size_of(kind_of(applied_mode, base));
    reference_lane = int'(g.reference_lane);
    if (!at_end(reference_lane))
      return 1'b0;
    for (int j = base; j < base + size; j++)
      if (g.read[j] && !g.done[j] && j != reference_lane && !at_end(j) && fill_of(j) == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // The next line goes out in the line end cycle only as a normal release.
  function automatic idle_decision_t decide_line_end(input int base);
    idle_decision_t d;
    d = decide_idle(base);
    if (!d.normal)
      d = '0;
    return d;
  endfunction

  // Read side of the group at base, edge 4
  task automatic read_side(input int base);
    group_t g;
    idle_decision_t d;
    read_record_t record;
    logic [LANES-1:0] members;
    logic [LANES-1:0] newly_done;
    logic [LANES-1:0] active;
    logic step;
    int size;
    int reference_lane;
    logic [1:0] kind;

    g = group_r[base];
    kind = kind_of(applied_mode, base);
    size = size_of(kind);
    members = '0;
    for (int j = base; j < base + size; j++)
      members[j] = 1'b1;
    record = '0;
    record.members = members;
    record.kind = kind;
    for (int j = base; j < base + size; j++)
      record.position[j] = position_of(applied_mode, applied_position, j);

    // idle group
    if (!g.in_line) begin
      for (int j = base; j < base + size; j++)
        if (lane_r[j].count == 0)
          lane_n[j].rp = visible_pointer(j);
      d = decide_idle(base);
      pop_head |= d.pop_break;
      if (d.release_line)
        release_line(base, d, record);
    end

    // group in line
    else if (!hold_r) begin
      reference_lane = int'(g.reference_lane);

      // line end, and the next release in the same cycle
      if (line_ends(base)) begin
        group_n[base].in_line = 1'b0;
        for (int j = base; j < base + size; j++)
          if (g.read[j] && !g.done[j] && j != reference_lane && !at_end(j))
            event_count[j][LONG_LINE]++;
        d = decide_line_end(base);
        if (d.release_line)
          release_line(base, d, record);
      end

      // short members and the step, only while the reference holds a word
      else if (!at_end(reference_lane) && fill_of(reference_lane) != 0) begin
        newly_done = '0;
        for (int j = base; j < base + size; j++)
          if (g.read[j] && !g.done[j] && j != reference_lane && at_end(j)) begin
            newly_done[j] = 1'b1;
            event_count[j][SHORT_LINE]++;
          end
        group_n[base].done = g.done | newly_done;
        active = g.read & ~(g.done | newly_done);
        step = 1'b1;
        for (int j = base; j < base + size; j++)
          if (active[j] && fill_of(j) == 0)
            step = 1'b0;
        if (step) begin
          for (int j = base; j < base + size; j++)
            if (active[j]) begin
              record.word[j] = sram[j][lane_r[j].rp[7:0]];
              lane_n[j].rp = lane_r[j].rp + 9'd1;
            end
          record.valid = 1'b1;
          record.read = active;
          record.black = g.subst | g.done | newly_done;
          record.reference_lane = g.reference_lane;
        end
      end
    end

    read_n[base] = record;
  endtask

  // Unpacking at edge 6
  task automatic unpack(input int base);
    read_record_t record;
    beat_record_t out;
    int held;
    logic sol;
    logic [63:0] residue;

    record = capture_r[base];
    out = '0;
    if (record.valid) begin
      held = record.release_line ? 0 : int'(group_r[base].residue_bits);
      sol = record.release_line ? 1'b1 : group_r[base].sol_pending;
      for (int j = 0; j < LANES; j++)
        if (record.read[j]) begin
          residue = lane_r[j].residue & ((64'd1 << held) - 64'd1);
          lane_n[j].residue = residue | ({32'b0, record.word[j]} << held);
        end
      held += 32;
      if (held >= 40) begin
        out.valid = 1'b1;
        out.sol = sol;
        out.members = record.members;
        out.black = record.black;
        out.kind = record.kind;
        out.position = record.position;
        for (int j = 0; j < LANES; j++) begin
          if (record.black[j])
            out.beat[j] = BLACK_BEAT;
          else if (record.members[j])
            out.beat[j] = lane_n[j].residue[39:0];
          if (record.read[j])
            lane_n[j].residue = lane_n[j].residue >> 40;
        end
        sol = 1'b0;
        held -= 40;
      end
      group_n[base].residue_bits = 7'(held);
      group_n[base].sol_pending = sol;
    end
    unpack_n[base] = out;
  endtask

  // Crossbar and east registers at edge 7
  task automatic crossbar();
    beat_record_t record;
    logic [40*LANES-1:0] data;
    logic [LANES-1:0] valid;
    logic [LANES-1:0] sol;
    logic [5*LANES-1:0] tag;
    logic [3:0][39:0] source;
    logic [3:0] black;
    logic [3:0] held;
    int size;

    data = '0;
    valid = '0;
    sol = '0;
    tag = '0;
    for (int base = 0; base < LANES; base++) begin
      record = unpack_r[base];
      if (!record.valid)
        continue;
      size = size_of(record.kind);

      // Sources by position. With two members at one position the lower-numbered lane is taken.
      source = '0;
      black = '0;
      held = '0;
      for (int j = base + size - 1; j >= base; j--) begin
        source[record.position[j]] = record.beat[j];
        black[record.position[j]] = record.black[j];
        held[record.position[j]] = 1'b1;
      end

      // An output position that no member holds stays idle. In a 2SI quad the missing source also
      // gives zero words in the beat of its partner position.
      for (int p = 0; p < size; p++) begin
        if (!held[p])
          continue;
        valid[base + p] = 1'b1;
        sol[base + p] = record.sol;
        if (record.kind == 2'd2) begin
          data[40*(base + p) +: 40] = (p % 2 == 0)
            ? {source[2*(p/2) + 1][19:0],  source[2*(p/2)][19:0]}
            : {source[2*(p/2) + 1][39:20], source[2*(p/2)][39:20]};
          tag[5*(base + p) +: 5] = {black[2*(p/2)] | black[2*(p/2) + 1], record.kind, 2'(p)};
        end else begin
          data[40*(base + p) +: 40] = source[p];
          tag[5*(base + p) +: 5] = {black[p], record.kind, 2'(p)};
        end
      end
    end
    xp_data <= data;
    xp_valid <= valid;
    xp_sol <= sol;
    xp_tag <= tag;
  endtask

  // One cycle
  task automatic run_cycle();
    logic [LANES-1:0] idle;
    int base;
    int total;

    for (int i = 0; i < LANES; i++) begin
      lane_n[i] = lane_r[i];
      group_n[i] = group_r[i];
      for (int k = 0; k < 8; k++)
        event_count[i][k] = 0;
    end
    pop_head = '0;
    await_set = '0;
    await_resolved = '0;
    mark_stale = '0;
    error_set = '0;
    applied_enable_n = applied_enable;
    applied_mode_n = applied_mode;
    applied_position_n = applied_position;

    // Groups decide first, because a substitution of this cycle already judges this cycle's EAV.
    // Both sides read only the registered state.
    for (int i = 0; i < LANES; i++) begin
      read_n[i] = '0;
      if (base_of(applied_mode, i) == i)
        read_side(i);
    end

    // lanes
    for (int i = 0; i < LANES; i++)
      front_end(i);
    payload_id_check();
    for (int i = 0; i < LANES; i++)
      write_control(i);
    for (int i = 0; i < LANES; i++)
      packer(i);

    // read pipeline
    for (int i = 0; i < LANES; i++)
      unpack(i);
    crossbar();

    // line start tables, where an entry pushed in a cycle that marks the table stale stays fresh
    for (int i = 0; i < LANES; i++) begin
      if (mark_stale[i])
        for (int k = 0; k < TABLE_SIZE; k++)
          lane_n[i].entries[k].stale = 1'b1;
      if (push_valid[i])
        lane_n[i].entries[3'(lane_r[i].head + lane_r[i].count)] = push_entry[i];
      lane_n[i].head = lane_r[i].head + 3'(pop_head[i]);
      lane_n[i].count = lane_r[i].count - 4'(pop_head[i]) + 4'(push_valid[i]);
    end

    // SRAM writes, after this cycle's reads
    for (int i = 0; i < LANES; i++)
      if (sram_write[i])
        sram[i][sram_address[i]] = sram_data[i];

    // counters and status
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < 8; k++) begin
        total = (cfg_clear_counters ? 0 : int'(lane_r[i].counter[k])) + event_count[i][k];
        lane_n[i].counter[k] = (total > 16'hFFFF) ? 16'hFFFF : 16'(total);
      end
      // A setting event wins over a clear in the same cycle.
      lane_n[i].error = (lane_r[i].error & !cfg_clear_error[i]) | error_set[i];
    end

    // applied configuration, once every group of the quad was idle at the start of the cycle. With
    // GROUP_APPLY and the quad's mode unchanged, each group that was idle takes its own members'
    // positions, and the applied enable feeds nothing.
    for (int quad = 0; quad < QUADS; quad++) begin
      idle[quad] = 1'b1;
      for (int j = 4*quad; j < 4*quad + 4 && j < LANES; j++)
        if (base_of(applied_mode, j) == j && group_r[j].in_line)
          idle[quad] = 1'b0;
      if (GROUP_APPLY && cfg_group_mode[2*quad +: 2] == applied_mode[2*quad +: 2]) begin
        for (int j = 4*quad; j < 4*quad + 4 && j < LANES; j++) begin
          base = base_of(applied_mode, j);
          applied_enable_n[j] = cfg_lane_enable[j];
          if (!group_r[base].in_line)
            applied_position_n[2*j +: 2] = cfg_lane_position[2*j +: 2];
          if (debug && base == j && !group_r[base].in_line && change_waiting(base))
            $display("%t model group %0d applies its positions", $time, base);
        end
      end else if (change_waiting(4*quad) && idle[quad]) begin
        applied_mode_n[2*quad +: 2] = cfg_group_mode[2*quad +: 2];
        for (int j = 4*quad; j < 4*quad + 4 && j < LANES; j++) begin
          applied_enable_n[j] = cfg_lane_enable[j];
          applied_position_n[2*j +: 2] = cfg_lane_position[2*j +: 2];
        end
        if (debug)
          $display("%t model quad %0d applies mode %0d", $time, quad, cfg_group_mode[2*quad +: 2]);
      end
    end

    for (int i = 0; i < LANES; i++) begin
      base = base_of(applied_mode_n, i);
      lane_in_line[i] <= group_n[base].in_line;
    end
  endtask

  task automatic reset_core();
    for (int i = 0; i < LANES; i++) begin
      lane_n[i] = '0;
      group_n[i] = '0;
      read_n[i] = '0;
      unpack_n[i] = '0;
    end
    applied_enable_n = '1;
    applied_mode_n = '0;
    applied_position_n = '0;
    xp_data <= '0;
    xp_valid <= '0;
    xp_sol <= '0;
    xp_tag <= '0;
    lane_in_line <= '0;
  endtask

  // The core leaves reset on the second rising edge after rst_core_n rises.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n || !reset_sync[1]) begin
      reset_core();
      hold_r <= 1'b0;
      capture_r <= read_n;
    end else begin
      run_cycle();
      hold_r <= xp_hold;
      capture_r <= read_r;
    end
    if (!rst_core_n)
      reset_sync <= 2'b00;
    else
      reset_sync <= {reset_sync[0], 1'b1};
    lane_r <= lane_n;
    group_r <= group_n;
    read_r <= read_n;
    unpack_r <= unpack_n;
    applied_enable <= applied_enable_n;
    applied_mode <= applied_mode_n;
    applied_position <= applied_position_n;
  end

  // Release pulses come straight from the decision of the current cycle, so lane_released is high
  // in the release cycle itself and depends on the cfg_* inputs of that cycle.
  always_comb begin
    idle_decision_t d;
    int base;
    lane_released = '0;
    for (int i = 0; i < LANES; i++) begin
      base = base_of(applied_mode, i);
      if (!group_r[base].in_line)
        d = decide_idle(base);
      else if (!hold_r && line_ends(base))
        d = decide_line_end(base);
      else
        d = '0;
      lane_released[i] = reset_sync[1] && d.release_line;
    end
  end

  // status outputs
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < 8; k++)
        counters[16*(8*i + k) +: 16] = lane_r[i].counter[k];
      error_sticky[i] = lane_r[i].error;
      pid_status[i] = lane_r[i].pid_status;
      lock_status[i] = lane_r[i].lock;
    end
  end

endmodule

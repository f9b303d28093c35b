// Skew buffer of one lane: packer, write control, SRAM, read capture and line start table.
// Words of a TRS stay invisible to the read side until the TRS kind is known. Accepted
// lines get an EAV entry in the table, and a line cut short by a full buffer, a rejected
// EAV or a lost lock gets a BREAK entry where its next word would have gone.
module skew_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lane front end
  input  logic        beat_valid,
  input  logic [39:0] beat,
  input  logic        beat_trs0,
  input  logic        beat_trs1,
  input  logic        trs_eav,
  input  logic [10:0] eav_marker,
  input  logic        eav_loaded,
  input  logic        lock_lost,
  input  logic [10:0] frame_length,
  input  logic [10:0] frame_length_minus_one,

  // read side
  input  logic [8:0]  read_pointer,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        pop,
  input  logic        late_match,
  input  logic        resolve_wait_match,

  output logic [8:0]  visible_pointer,
  output logic [1:0]  visible_added,
  output logic        head_valid,
  output logic        head_eav,
  output logic [8:0]  head_address,
  output logic [10:0] head_marker,
  output logic        next_head_valid,
  output logic [8:0]  next_head_address,
  output logic [10:0] next_head_marker,
  output logic [1:0][10:0] next_head_following,
  output logic [31:0] read_word,
  output logic        table_two_free,

  // EAV resolve word written this cycle, and its marker
  output logic        eav_resolve,
  output logic [10:0] resolve_marker,

  // counter events
  output logic        late_line,
  output logic        dropped_line
);

  // packer and write register
  logic        flush;
  logic        word_valid;
  logic [31:0] word;
  logic        word_trs_start;
  logic        word_resolve;
  logic        resolve_eav;
  logic        resolve_loaded;
  logic        resolve_late;
  logic        ignoring;

  // An EAV is judged late at its TRS1 beat, and the decision travels with its resolve word.
  logic        eav_late;

  assign eav_late = eav_loaded && late_match;

  write_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .beat_trs0      (beat_trs0),
    .beat_trs1      (beat_trs1),
    .trs_eav        (trs_eav),
    .eav_marker     (eav_marker),
    .eav_loaded     (eav_loaded),
    .eav_late       (eav_late),
    .flush          (flush),
    .word_valid     (word_valid),
    .word           (word),
    .word_trs_start (word_trs_start),
    .word_resolve   (word_resolve),
    .resolve_eav    (resolve_eav),
    .resolve_marker (resolve_marker),
    .resolve_loaded (resolve_loaded),
    .resolve_late   (resolve_late),
    .ignoring       (ignoring)
  );

  // write state
  logic [8:0] write_pointer;
  logic [8:0] pending_address;
  logic       pending;
  logic       writing;

  // table
  logic        push;
  logic        push_eav;
  logic [8:0]  push_address;
  logic        two_free;

  // the buffer is full when wp - rp = 256
  logic full;
  logic written;
  logic resolving;
  logic [8:0] trs_address;
  logic accepted;
  logic accepted_in_time;
  logic late_at_resolve;
  logic eav_ignored;
  logic line_late;

  assign full = write_pointer[7:0] == read_pointer[7:0] && write_pointer[8] != read_pointer[8];
  assign written = word_valid && !lock_lost && !full;
  // A TRS left open by the packer resolves in its own TRS start word.
  assign resolving = written && word_resolve && (pending || word_trs_start);
  assign trs_address = pending ? pending_address : write_pointer;
  assign eav_resolve = resolving && resolve_eav;

  // A wait set after the TRS1 beat is judged here, at the resolve word. The match can come
  // from a release of this same cycle, so it is applied last.
  assign accepted_in_time = resolve_loaded && !resolve_late && two_free;
  assign late_at_resolve = resolving && resolve_eav && resolve_loaded && resolve_wait_match;
  assign line_late = resolve_late || (resolve_loaded && resolve_wait_match);
  assign accepted = accepted_in_time && !resolve_wait_match;
  assign eav_ignored = beat_valid && beat_trs1 && trs_eav && ignoring;
  assign table_two_free = two_free;

  // write control
  logic [8:0] write_pointer_next;
  logic [8:0] pending_address_next;
  logic       pending_next;
  logic       writing_next;
  logic       write_late;
  logic       write_dropped;

  always_comb begin
    write_pointer_next = write_pointer;
    pending_address_next = pending_address;
    pending_next = pending;
    writing_next = writing;
    push = 1'b0;
    push_eav = 1'b0;
    // a resolve word ends its TRS, so its entries take the TRS's address from here too
    push_address = trs_address;
    flush = 1'b0;
    write_late = 1'b0;
    write_dropped = 1'b0;

    if (lock_lost || (word_valid && full)) begin
      // Abandon a pending TRS, and close the line in writing mode. A refused TRS start word
      // abandons its own TRS, so the packer is emptied then too. Any other word refused in drop
      // mode with no TRS pending is only lost, and the packer goes on.
      if (pending) begin
        write_pointer_next = pending_address;
        pending_next = 1'b0;
      end
      if (writing) begin
        push = 1'b1;
        writing_next = 1'b0;
        write_dropped = !lock_lost;
      end
      flush = lock_lost || pending || writing || word_trs_start;
    end else if (written) begin
      write_pointer_next = write_pointer + 9'd1;
      if (word_trs_start) begin
        pending_next = 1'b1;
        pending_address_next = write_pointer;
      end
      if (resolving) begin
        pending_next = 1'b0;
        if (resolve_eav && accepted) begin
          push = 1'b1;
          push_eav = 1'b1;
          writing_next = 1'b1;
        end else if (resolve_eav) begin
          write_late = line_late;
          write_dropped = !line_late;
          write_pointer_next = trs_address;
          push = writing;
          writing_next = 1'b0;
          flush = 1'b1;
        end else if (!writing) begin
          write_pointer_next = trs_address;
          flush = 1'b1;
        end
      end
    end
  end

  // An EAV whose TRS1 beat comes while the packer ignores beats is counted at once.
  assign late_line = write_late || (eav_ignored && eav_late);
  assign dropped_line = write_dropped || (eav_ignored && !eav_late);

  // Visible words added this cycle: one for a plain word or a TRS that resolves in its own start
  // word, two when a pending TRS becomes visible (its TRS start and resolve words). The sum is
  // formed before the late judgment at the resolve word, which then only holds the pointer.
  logic [1:0] added_in_time;
  logic [8:0] visible_pointer_advanced;

  always_comb begin
    added_in_time = 2'd0;
    if (written) begin
      if (resolving && (resolve_eav ? accepted_in_time : writing)) begin
        added_in_time = pending ? 2'd2 : 2'd1;
      end else if (!pending && !word_trs_start) begin
        added_in_time = 2'd1;
      end
    end
  end

  assign visible_added = late_at_resolve ? 2'd0 : added_in_time;
  assign visible_pointer_advanced = visible_pointer + 9'(added_in_time);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      pending_address <= 9'd0;
      pending <= 1'b0;
      writing <= 1'b0;
      visible_pointer <= 9'd0;
    end else begin
      write_pointer <= write_pointer_next;
      pending_address <= pending_address_next;
      pending <= pending_next;
      writing <= writing_next;
      visible_pointer <= late_at_resolve ? visible_pointer : visible_pointer_advanced;
    end
  end

  // memory
  logic [31:0] sram_read_data;

  sram_2p_256x32 u_sram (
    .clk           (clk),
    .write_enable  (written),
    .write_address (write_pointer[7:0]),
    .write_data    (word),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (sram_read_data)
  );

  // Read data goes straight into flops beside the macro, since the access takes most of
  // the period.
  logic read_taken;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_enable;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 32'd0;
    end else begin
      read_word <= sram_read_data;
    end
  end

  // Counting a dropped line, or losing lock, makes every line start already in the table stale.
  logic mark_stale;

  assign mark_stale = dropped_line || lock_lost;

  line_start_table u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .push              (push),
    .push_eav          (push_eav),
    .push_address      (push_address),
    .push_marker       (resolve_marker),
    .pop               (pop),
    .mark_stale        (mark_stale),
    .frame_length      (frame_length),
    .frame_length_minus_one (frame_length_minus_one),
    .head_valid        (head_valid),
    .head_eav          (head_eav),
    .head_address      (head_address),
    .head_marker       (head_marker),
    .two_free          (two_free),
    .next_head_valid   (next_head_valid),
    .next_head_address (next_head_address),
    .next_head_marker  (next_head_marker),
    .next_head_following (next_head_following)
  );

endmodule

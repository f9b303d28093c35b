// Write packer: aligned 40-bit beats into 32-bit SRAM words, four beats to five words.
// A TRS0 beat that may start an EAV is padded to a new word, so each line starts at word
// phase 0. The first TRS of a line that comes within half the shorter of the last two lines
// after the last EAV is a SAV and is packed as data, so a SAV lost to a bit error changes
// nothing after it. Up to two words are queued per beat and one word a cycle moves on into the
// write register, which the write control consumes in the next cycle.
module write_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // aligned beats
  input  logic        beat_valid,
  input  logic [39:0] beat,
  input  logic        beat_trs0,
  input  logic        beat_trs1,
  input  logic        trs_eav,
  input  logic [10:0] eav_marker,
  input  logic        eav_loaded,
  input  logic        eav_late,
  input  logic        lock_lost,

  // from the write control: empty everything at the end of this cycle
  input  logic        flush,

  // write register
  output logic        word_valid,
  output logic [31:0] word,
  output logic        word_trs_start,
  output logic        word_resolve,
  output logic        resolve_eav,
  output logic [10:0] resolve_marker,
  output logic        resolve_loaded,
  output logic        resolve_late,
  output logic        resolve_word_start,
  output logic        ignoring
);

  localparam int QUEUE_DEPTH = 3;

  // packing state
  logic        packing;
  logic [1:0]  partial_bytes;
  logic [23:0] partial;
  logic [1:0]  queue_count;
  logic [QUEUE_DEPTH-1:0][31:0] queue_word;
  logic [QUEUE_DEPTH-1:0]       queue_trs_start;
  logic [QUEUE_DEPTH-1:0]       queue_resolve;

  // beats are taken while packing, or from the TRS0 that starts packing again
  logic beat_taken;
  logic padding;

  assign beat_taken = beat_valid && (packing || beat_trs0);
  assign ignoring = !packing;

  // beats since the last EAV, line halves and SAVs seen
  logic [10:0] since_count;
  logic        since_known;
  logic [9:0]  half_last;
  logic [9:0]  half_line;
  logic        line_known;
  logic        sav_seen;
  logic        second_sav;
  logic [9:0]  half_count;
  logic        sav_expected;
  logic        word_start;

  // A line holds one SAV, so a TRS after this line's SAV is padded whatever the distance.
  assign sav_expected = since_known && line_known && !sav_seen && since_count < {1'b0, half_line};
  assign padding = beat_trs0 && partial_bytes != 2'd0 && !sav_expected;
  assign word_start = partial_bytes == 2'd0 || !sav_expected;

  // A count across a lost EAV holds two lines or more. A second SAV shows the loss, and the count
  // is then halved; without one, the shorter of the last two counts keeps it from the limit.
  assign half_count = second_sav ? {1'b0, since_count[10:2]} : since_count[10:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_count <= 11'd0;
      since_known <= 1'b0;
      half_last <= 10'd0;
      half_line <= 10'd0;
      line_known <= 1'b0;
      sav_seen <= 1'b0;
      second_sav <= 1'b0;
    end else if (lock_lost) begin
      since_known <= 1'b0;
      line_known <= 1'b0;
      sav_seen <= 1'b0;
      second_sav <= 1'b0;
    end else if (beat_valid) begin
      if (beat_trs1) begin
        sav_seen <= !trs_eav;
        second_sav <= !trs_eav && sav_seen;
      end
      if (beat_trs1 && trs_eav) begin
        half_last <= half_count;
        half_line <= (line_known && half_last < half_count) ? half_last : half_count;
        line_known <= since_known;
        since_count <= 11'd0;
        since_known <= 1'b1;
      end else if (since_count != 11'h7FF) begin
        since_count <= since_count + 11'd1;
      end
    end
  end

  // words made by this beat
  logic [1:0]  new_count;
  logic [31:0] new_word_first;
  logic [31:0] new_word_second;
  logic        new_trs_start_first;
  logic        new_trs_start_second;
  logic        new_resolve_first;
  logic [1:0]  partial_bytes_next;
  logic [23:0] partial_next;

  always_comb begin
    new_count = 2'd0;
    new_word_first = beat[31:0];
    new_word_second = beat[39:8];
    new_trs_start_first = 1'b0;
    new_trs_start_second = 1'b0;
    new_resolve_first = 1'b0;
    partial_bytes_next = partial_bytes;
    partial_next = partial;

    if (beat_taken) begin
      if (padding) begin
        new_count = 2'd2;
        case (partial_bytes)
          2'd1: new_word_first = {24'd0, partial[7:0]};
          2'd2: new_word_first = {16'd0, partial[15:0]};
          default: new_word_first = {8'd0, partial};
        endcase
        new_word_second = beat[31:0];
        new_trs_start_second = 1'b1;
        partial_bytes_next = 2'd1;
        partial_next = {16'd0, beat[39:32]};
      end else begin
        case (partial_bytes)
          2'd0: begin
            new_count = 2'd1;
            new_word_first = beat[31:0];
            partial_bytes_next = 2'd1;
            partial_next = {16'd0, beat[39:32]};
          end
          2'd1: begin
            new_count = 2'd1;
            new_word_first = {beat[23:0], partial[7:0]};
            partial_bytes_next = 2'd2;
            partial_next = {8'd0, beat[39:24]};
          end
          2'd2: begin
            new_count = 2'd1;
            new_word_first = {beat[15:0], partial[15:0]};
            partial_bytes_next = 2'd3;
            partial_next = beat[39:16];
          end
          default: begin
            new_count = 2'd2;
            new_word_first = {beat[7:0], partial};
            new_word_second = beat[39:8];
            partial_bytes_next = 2'd0;
            partial_next = 24'd0;
          end
        endcase
        new_trs_start_first = beat_trs0 && word_start;
        new_resolve_first = beat_trs1;
      end
    end
  end

  // queued words in order, then this beat's words
  logic [2:0]  total_count;
  logic [4:0][31:0] line_word;
  logic [4:0]       line_trs_start;
  logic [4:0]       line_resolve;

  assign total_count = 3'(queue_count) + 3'(new_count);

  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      line_word[slot] = new_word_second;
      line_trs_start[slot] = new_trs_start_second;
      line_resolve[slot] = 1'b0;
      if (slot < int'(queue_count)) begin
        line_word[slot] = queue_word[slot];
        line_trs_start[slot] = queue_trs_start[slot];
        line_resolve[slot] = queue_resolve[slot];
      end else if (slot == int'(queue_count)) begin
        line_word[slot] = new_word_first;
        line_trs_start[slot] = new_trs_start_first;
        line_resolve[slot] = new_resolve_first;
      end
    end
  end

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packing <= 1'b0;
      partial_bytes <= 2'd0;
      queue_count <= 2'd0;
      word_valid <= 1'b0;
      word_trs_start <= 1'b0;
      word_resolve <= 1'b0;
    end else if (flush) begin
      packing <= 1'b0;
      partial_bytes <= 2'd0;
      queue_count <= 2'd0;
      word_valid <= 1'b0;
      word_trs_start <= 1'b0;
      word_resolve <= 1'b0;
    end else begin
      packing <= packing || beat_taken;
      partial_bytes <= partial_bytes_next;
      // The PHY rule keeps the queue within three words.
      queue_count <= (total_count > 3'd3) ? 2'd3 : ((total_count == 3'd0) ? 2'd0 : 2'(total_count - 3'd1));
      word_valid <= total_count != 3'd0;
      word_trs_start <= line_trs_start[0] && total_count != 3'd0;
      word_resolve <= line_resolve[0] && total_count != 3'd0;
    end
  end

  // data registers, clocked only while words move
  logic data_enable;
  logic data_clk;

  assign data_enable = beat_taken || queue_count != 2'd0;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The write register has a gate of its own with the same enable, to keep each gate's
  // clock subtree shallow.
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= 24'd0;
      queue_word <= '0;
      queue_trs_start <= '0;
      queue_resolve <= '0;
    end else begin
      partial <= partial_next;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        queue_word[slot] <= line_word[slot+1];
        queue_trs_start[slot] <= line_trs_start[slot+1];
        queue_resolve[slot] <= line_resolve[slot+1];
      end
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 32'd0;
    end else begin
      word <= line_word[0];
    end
  end

  // TRS kind, marker and late decision, held from the TRS1 beat until its resolve word is written
  logic trs_word_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trs_word_start <= 1'b0;
      resolve_eav <= 1'b0;
      resolve_marker <= 11'd0;
      resolve_loaded <= 1'b0;
      resolve_late <= 1'b0;
      resolve_word_start <= 1'b0;
    end else begin
      if (beat_taken && beat_trs0) trs_word_start <= word_start;
      if (beat_taken && beat_trs1) begin
        resolve_eav <= trs_eav;
        resolve_marker <= eav_marker;
        resolve_loaded <= eav_loaded;
        resolve_late <= eav_late;
        resolve_word_start <= trs_word_start;
      end
    end
  end

endmodule

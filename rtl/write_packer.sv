// Write packer: aligned 40-bit beats into 32-bit SRAM words, four beats to five words. Every EAV
// starts a word and a SAV is packed as data, but a TRS0 beat does not show its kind. A TRS0 beat
// off a word boundary therefore completes only the word in hand, which serves either kind, and the
// TRS1 beat then packs the rest of it as an EAV from a new word or as the SAV's data. Up to two
// words are queued per beat and one word a cycle moves on into the write register, which the
// write control consumes in the next cycle.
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
  output logic        ignoring
);

  localparam int QUEUE_DEPTH = 3;

  // The TRS0 beat is always 0x00000FFFFF, so the words of an open TRS are constants.
  localparam logic [31:0] TRS0_FIRST_WORD = 32'h000F_FFFF;
  localparam logic [31:0] TRS0_LAST_WORD = 32'h0000_0FFF;

  // packing state
  logic        packing;
  logic [1:0]  partial_bytes;
  logic [23:0] partial;
  logic        trs_open;
  logic [1:0]  queue_count;
  logic [QUEUE_DEPTH-1:0][31:0] queue_word;
  logic [QUEUE_DEPTH-1:0]       queue_trs_start;
  logic [QUEUE_DEPTH-1:0]       queue_resolve;

  // beats are taken while packing, or from the TRS0 that starts packing again
  logic beat_taken;

  assign beat_taken = beat_valid && (packing || beat_trs0);
  assign ignoring = !packing;

  // A TRS0 beat off a word boundary leaves its TRS open until the TRS1 beat. With three bytes in
  // hand its last four bytes stay back as well, held as partial_bytes 0 while open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trs_open <= 1'b0;
    end else if (flush) begin
      trs_open <= 1'b0;
    end else if (beat_taken) begin
      trs_open <= beat_trs0 && partial_bytes != 2'd0;
    end
  end

  // words made by this beat
  logic [1:0]  new_count;
  logic [31:0] new_word_first;
  logic [31:0] new_word_second;
  logic        new_trs_start_first;
  logic        new_resolve_first;
  logic [1:0]  partial_bytes_next;
  logic [23:0] partial_next;

  always_comb begin
    new_count = 2'd0;
    new_word_first = beat[31:0];
    new_word_second = beat[39:8];
    new_trs_start_first = 1'b0;
    new_resolve_first = 1'b0;
    partial_bytes_next = partial_bytes;
    partial_next = partial;

    if (beat_taken) begin
      new_resolve_first = beat_trs1;
      if (trs_open && trs_eav) begin
        // the open TRS was an EAV: it starts a new word, and its first word resolves it
        new_count = 2'd2;
        new_word_first = TRS0_FIRST_WORD;
        new_word_second = {beat[23:0], 8'h00};
        new_trs_start_first = 1'b1;
        partial_bytes_next = 2'd2;
        partial_next = {8'd0, beat[39:24]};
      end else if (trs_open && partial_bytes == 2'd0) begin
        // a SAV after a TRS0 taken with three bytes in hand
        new_count = 2'd2;
        new_word_first = TRS0_LAST_WORD;
        new_word_second = beat[31:0];
        partial_bytes_next = 2'd1;
        partial_next = {16'd0, beat[39:32]};
      end else begin
        case (partial_bytes)
          2'd0: begin
            new_count = 2'd1;
            new_word_first = beat[31:0];
            new_trs_start_first = beat_trs0;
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
            new_count = beat_trs0 ? 2'd1 : 2'd2;
            new_word_first = {beat[7:0], partial};
            new_word_second = beat[39:8];
            partial_bytes_next = 2'd0;
            partial_next = 24'd0;
          end
        endcase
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
      line_trs_start[slot] = 1'b0;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_eav <= 1'b0;
      resolve_marker <= 11'd0;
      resolve_loaded <= 1'b0;
      resolve_late <= 1'b0;
    end else if (beat_taken && beat_trs1) begin
      resolve_eav <= trs_eav;
      resolve_marker <= eav_marker;
      resolve_loaded <= eav_loaded;
      resolve_late <= eav_late;
    end
  end

endmodule

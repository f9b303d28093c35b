// SMPTE ST 352 payload ID reader of one lane. The two Y words of each aligned
// beat are registered and then passed, earlier word first, through a header
// matcher (ADF, DID, SDID, DC) and a tracker that sums the user words and tests
// the checksum. A header cannot start inside the six fixed words of another,
// so the next header ends after the tracker is done and one tracker is enough.
module payload_id_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  // The C words are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        locked,
  output logic        pid_valid,
  output logic [7:0]  pid_format,
  output logic [1:0]  pid_link
);

  // Sum of DID, SDID and DC, bits 8:0, modulo 512
  localparam logic [8:0] HEADER_SUM = 9'h046;

  // Y words of the beat
  logic [19:0] words;
  logic        words_valid;
  logic [9:0]  first;
  logic [9:0]  second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= '0;
      words_valid <= 1'b0;
    end else begin
      words_valid <= beat_valid;
      if (beat_valid) begin
        words <= {beat[39:30], beat[19:10]};
      end
    end
  end

  assign first = words[9:0];
  assign second = words[19:10];

  // Header words seen at each position
  logic [5:0] first_fits;
  logic [5:0] second_fits;

  assign first_fits = {first == 10'h104, first == 10'h101, first == 10'h241,
                       first == 10'h3FF, first == 10'h3FF, first == 10'h000};
  assign second_fits = {second == 10'h104, second == 10'h101, second == 10'h241,
                        second == 10'h3FF, second == 10'h3FF, second == 10'h000};

  // Header matcher
  // Only the first header word can start a new match after a miss.
  logic [2:0] header_count;
  logic [2:0] header_middle;
  logic [2:0] header_count_next;
  logic       first_continues;
  logic       second_continues;
  logic       first_completes;
  logic       second_completes;

  assign first_continues = header_count <= 3'd5 && first_fits[header_count];
  assign first_completes = first_continues && header_count == 3'd5;

  always_comb begin
    if (first_completes) begin
      header_middle = 3'd0;
    end else if (first_continues) begin
      header_middle = header_count + 3'd1;
    end else begin
      header_middle = {2'b00, first_fits[0]};
    end
  end

  assign second_continues = header_middle <= 3'd5 && second_fits[header_middle];
  assign second_completes = second_continues && header_middle == 3'd5;

  always_comb begin
    if (second_completes) begin
      header_count_next = 3'd0;
    end else if (second_continues) begin
      header_count_next = header_middle + 3'd1;
    end else begin
      header_count_next = {2'b00, second_fits[0]};
    end
  end

  // Payload tracker: 1 to 4 expect the user words, 5 the checksum
  logic [2:0] payload_count;
  logic [2:0] payload_middle;
  logic [2:0] payload_count_next;
  logic       first_user;
  logic       second_user;

  assign first_user = payload_count >= 3'd1 && payload_count <= 3'd4;

  always_comb begin
    if (first_completes) begin
      payload_middle = 3'd1;
    end else if (first_user) begin
      payload_middle = payload_count + 3'd1;
    end else begin
      payload_middle = 3'd0;
    end
  end

  assign second_user = payload_middle >= 3'd1 && payload_middle <= 3'd4;

  always_comb begin
    if (second_completes) begin
      payload_count_next = 3'd1;
    end else if (second_user) begin
      payload_count_next = payload_middle + 3'd1;
    end else begin
      payload_count_next = 3'd0;
    end
  end

  // Checksum
  // The candidate sums are formed side by side so that the two words of a
  // beat do not chain two adders.
  logic [8:0] sum;
  logic [8:0] sum_first;
  logic [8:0] sum_both;
  logic [8:0] header_second;
  logic [8:0] sum_next;
  logic       packet_right;

  assign sum_first = sum + first[8:0];
  assign sum_both = sum + first[8:0] + second[8:0];
  assign header_second = HEADER_SUM + second[8:0];

  always_comb begin
    if (second_completes) begin
      sum_next = HEADER_SUM;
    end else if (second_user && first_completes) begin
      sum_next = header_second;
    end else if (second_user) begin
      sum_next = sum_both;
    end else if (first_completes) begin
      sum_next = HEADER_SUM;
    end else if (first_user) begin
      sum_next = sum_first;
    end else begin
      sum_next = sum;
    end
  end

  assign packet_right = (payload_count == 3'd5 && first[8:0] == sum && first[9] != first[8])
                        || (payload_middle == 3'd5 && second[8:0] == sum_first && second[9] != second[8]);

  // Format and link number
  logic [7:0] format;
  logic [1:0] link;
  logic [7:0] format_next;
  logic [1:0] link_next;

  always_comb begin
    format_next = format;
    link_next = link;
    if (payload_count == 3'd1) begin
      format_next = first[7:0];
    end
    if (payload_middle == 3'd1) begin
      format_next = second[7:0];
    end
    if (payload_count == 3'd4) begin
      link_next = first[7:6];
    end
    if (payload_middle == 3'd4) begin
      link_next = second[7:6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= '0;
      payload_count <= '0;
      sum <= '0;
      format <= '0;
      link <= '0;
    end else if (!locked) begin
      header_count <= '0;
      payload_count <= '0;
    end else if (words_valid) begin
      header_count <= header_count_next;
      payload_count <= payload_count_next;
      sum <= sum_next;
      format <= format_next;
      link <= link_next;
    end
  end

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pid_valid <= 1'b0;
      pid_format <= '0;
      pid_link <= '0;
    end else begin
      pid_valid <= words_valid & packet_right;
      if (words_valid && packet_right) begin
        pid_format <= format_next;
        pid_link <= link_next;
      end
    end
  end

endmodule

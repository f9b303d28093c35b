// Line start table: queue of EAV and BREAK entries in flops, head always in entry 0
module line_start_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_eav,
  input  logic [8:0]  push_address,
  input  logic [10:0] push_marker,
  input  logic        pop,
  input  logic        mark_stale,
  input  logic [10:0] frame_length,
  input  logic [10:0] frame_length_minus_one,

  output logic        head_valid,
  output logic        head_eav,
  output logic [8:0]  head_address,
  output logic [10:0] head_marker,
  output logic        two_free,

  // head after this cycle's push and pop
  output logic        next_head_valid,
  output logic [8:0]  next_head_address,
  output logic [10:0] next_head_marker,
  output logic [1:0][10:0] next_head_following
);

  localparam int ENTRIES = 8;

  // Valid bits fill from entry 0 upwards, and a free entry holds zeros. A stale EAV entry
  // is kept as a BREAK, because the read side treats the two alike and the address of
  // either still ends a line that is being read.
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_eav;
  logic [ENTRIES-1:0][8:0]  entry_address;
  logic [ENTRIES-1:0][10:0] entry_marker;

  assign head_valid = entry_valid[0];
  assign head_eav = entry_eav[0];
  assign head_address = entry_address[0];
  assign head_marker = entry_marker[0];
  assign two_free = !entry_valid[ENTRIES-2];

  // next state
  logic [ENTRIES-1:0]       shifted_valid;
  logic [ENTRIES-1:0]       shifted_eav;
  logic [ENTRIES-1:0][8:0]  shifted_address;
  logic [ENTRIES-1:0][10:0] shifted_marker;
  logic [ENTRIES-1:0]       valid_next;
  logic [ENTRIES-1:0]       eav_next;
  logic [ENTRIES-1:0][8:0]  address_next;
  logic [ENTRIES-1:0][10:0] marker_next;

  always_comb begin
    if (pop) begin
      shifted_valid = {1'b0, entry_valid[ENTRIES-1:1]};
      shifted_eav = {1'b0, entry_eav[ENTRIES-1:1]};
      shifted_address = {9'd0, entry_address[ENTRIES-1:1]};
      shifted_marker = {11'd0, entry_marker[ENTRIES-1:1]};
    end else begin
      shifted_valid = entry_valid;
      shifted_eav = entry_eav;
      shifted_address = entry_address;
      shifted_marker = entry_marker;
    end

    // a push lands in the lowest free entry, and is never stale
    for (int slot = 0; slot < ENTRIES; slot++) begin
      valid_next[slot] = shifted_valid[slot];
      eav_next[slot] = shifted_eav[slot] && !mark_stale;
      address_next[slot] = shifted_address[slot];
      marker_next[slot] = shifted_marker[slot];
      if (push && !shifted_valid[slot] && (slot == 0 || shifted_valid[slot > 0 ? slot - 1 : 0])) begin
        valid_next[slot] = 1'b1;
        eav_next[slot] = push_eav;
        address_next[slot] = push_address;
        marker_next[slot] = push_marker;
      end
    end
  end

  // With no head left after the pop, the next head shows the push candidate whether it is
  // pushed or not. The read side uses these only for a valid head, and the write decision, which
  // a release of this cycle can change, then stays out of the address and marker paths.
  assign next_head_valid = valid_next[0];
  assign next_head_address = shifted_valid[0] ? shifted_address[0] : push_address;
  assign next_head_marker = shifted_valid[0] ? shifted_marker[0] : push_marker;

  // The two markers after the next head's, under this lane's frame length. They are formed for
  // each entry that can become the head, so that only the final choice follows the pop.
  logic [1:0][10:0] first_following;
  logic [1:0][10:0] second_following;
  logic [1:0][10:0] push_following;

  assign first_following = following(entry_marker[0]);
  assign second_following = following(entry_marker[1]);
  assign push_following = following(push_marker);

  always_comb begin
    if (pop) begin
      next_head_following = entry_valid[1] ? second_following : push_following;
    end else begin
      next_head_following = entry_valid[0] ? first_following : push_following;
    end
  end

  logic frame_known;
  logic single_line_frame;

  assign frame_known = frame_length != 11'd0;
  assign single_line_frame = frame_length == 11'd1;

  function automatic logic [1:0][10:0] following(input logic [10:0] marker);
    logic wraps;
    logic wraps_after;
    begin
      wraps = frame_known && marker == frame_length;
      wraps_after = frame_known && marker == frame_length_minus_one;
      following[0] = wraps ? 11'd1 : marker + 11'd1;
      if (wraps) begin
        following[1] = single_line_frame ? 11'd1 : 11'd2;
      end else if (wraps_after) begin
        following[1] = 11'd1;
      end else begin
        following[1] = marker + 11'd2;
      end
    end
  endfunction

  // Entries are clocked only when they change. Each gate takes two entries, so that no
  // gate drives more flops than one level of clock buffers can reach.
  for (genvar pair = 0; pair < ENTRIES / 2; pair++) begin : g_entry_pair
    logic             entry_clk;
    logic [1:0]       pair_valid;
    logic [1:0]       pair_eav;
    logic [1:0][8:0]  pair_address;
    logic [1:0][10:0] pair_marker;

    clock_gate u_table_gate (
      .clk         (clk),
      .enable      (push || pop || mark_stale),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_valid <= '0;
        pair_eav <= '0;
        pair_address <= '0;
        pair_marker <= '0;
      end else begin
        pair_valid <= valid_next[2*pair+:2];
        pair_eav <= eav_next[2*pair+:2];
        pair_address <= address_next[2*pair+:2];
        pair_marker <= marker_next[2*pair+:2];
      end
    end

    assign entry_valid[2*pair+:2] = pair_valid;
    assign entry_eav[2*pair+:2] = pair_eav;
    assign entry_address[2*pair+:2] = pair_address;
    assign entry_marker[2*pair+:2] = pair_marker;
  end

endmodule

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

  output logic        head_valid,
  output logic        head_eav,
  output logic [8:0]  head_address,
  output logic [10:0] head_marker,
  output logic        two_free,

  // head after this cycle's push and pop
  output logic        next_head_valid,
  output logic [8:0]  next_head_address,
  output logic [10:0] next_head_marker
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

  assign next_head_valid = valid_next[0];
  assign next_head_address = address_next[0];
  assign next_head_marker = marker_next[0];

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

// Release decision and line state of one group of one, two or four lanes.
// An idle group removes BREAK heads, then releases a line when all members hold the same
// marker, or by force with the oldest head marker when a member passes the threshold, with
// the members that lack it substituted. A group in line steps all its read members together,
// ends the line when its reference reaches the next table entry, and releases the next line in
// that same cycle when every member already holds it. Every decision input is a registered
// flag, so the outputs that steer the SRAM read addresses are a few AND-OR levels deep.
module release_group #(
  parameter int MEMBERS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           active,
  input  logic                           hold,
  input  logic                           change_waiting,

  // registered flags of the members
  input  logic [MEMBERS-1:0]             locked,
  input  logic [MEMBERS-1:0]             head_valid,
  input  logic [MEMBERS-1:0]             head_eav,
  input  logic [MEMBERS-1:0]             at_end,
  input  logic [MEMBERS-1:0]             fill_ge1,
  input  logic [MEMBERS-1:0]             force_ready,
  input  logic [MEMBERS-1:0][MEMBERS-1:0] marker_equal,
  // older[k][c]: the head marker of member k is older than that of member c
  input  logic [MEMBERS-1:0][MEMBERS-1:0] older,
  // a single-lane group has no order to keep
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MEMBERS-1:0][1:0]        next_position,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [MEMBERS-1:0][10:0]       head_marker,

  output logic                           in_line,
  output logic [MEMBERS-1:0]             discard,
  output logic [MEMBERS-1:0]             pop,
  output logic [MEMBERS-1:0]             read_release,
  output logic [MEMBERS-1:0]             read_step,
  output logic [MEMBERS-1:0]             substitute,
  output logic [MEMBERS-1:0]             short_line,
  output logic [MEMBERS-1:0]             long_line,
  output logic [10:0]                    forced_marker,
  output logic [MEMBERS-1:0]             forced_choice,

  // record for the read pipeline
  output logic                           record_valid,
  output logic                           record_release,
  output logic [MEMBERS-1:0]             record_black
);

  // lower[c][k]: member k comes before member c (lower position, then lower lane). It is
  // registered from the positions of the next cycle to keep the comparisons out of the loop.
  logic [MEMBERS-1:0][MEMBERS-1:0] lower;

  for (genvar c = 0; c < MEMBERS; c++) begin : g_order
    for (genvar k = 0; k < MEMBERS; k++) begin : g_member
      if (k == c) begin : g_same
        assign lower[c][k] = 1'b0;
      end else begin : g_other
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            lower[c][k] <= k < c;
          end else begin
            lower[c][k] <= next_position[k] < next_position[c] || (next_position[k] == next_position[c] && k < c);
          end
        end
      end
    end
  end

  // line state
  logic [MEMBERS-1:0] read_member;
  logic [MEMBERS-1:0] done;
  logic [MEMBERS-1:0] reference;

  // idle group
  logic idle;
  logic any_break;
  logic free;
  logic all_equal;
  logic agree;
  logic normal;
  logic forced;
  logic release_now;
  logic [MEMBERS-1:0] candidate;
  logic [MEMBERS-1:0] oldest;
  logic [MEMBERS-1:0] chosen;
  logic [MEMBERS-1:0] match;
  logic [MEMBERS-1:0] new_reference;

  assign idle = active && !in_line;
  assign any_break = |(head_valid & ~head_eav);
  assign free = idle && !any_break && !change_waiting && !hold;

  always_comb begin
    all_equal = 1'b1;
    for (int j = 0; j < MEMBERS; j++) begin
      for (int k = j + 1; k < MEMBERS; k++) begin
        all_equal = all_equal && marker_equal[j][k];
      end
    end
  end

  assign agree = &head_eav && all_equal;
  assign candidate = head_eav & force_ready;
  assign normal = free && agree;
  // Heads that are older than each other, which takes frames of a few lines, leave no oldest
  // marker. The group then makes no forced release, because one that reads no member would
  // never end its line.
  assign forced = free && !agree && &locked && |candidate && |oldest;

  // forced release: the oldest head marker, from the lowest-positioned member that holds it
  always_comb begin
    for (int c = 0; c < MEMBERS; c++) begin
      oldest[c] = head_eav[c];
      for (int k = 0; k < MEMBERS; k++) begin
        oldest[c] = oldest[c] && !(head_eav[k] && older[k][c]);
      end
    end
    for (int c = 0; c < MEMBERS; c++) begin
      chosen[c] = oldest[c] && !(|(oldest & lower[c]));
    end
    for (int j = 0; j < MEMBERS; j++) begin
      match[j] = head_eav[j] && |(chosen & marker_equal[j]);
    end
  end

  always_comb begin
    forced_marker = 11'd0;
    for (int c = 0; c < MEMBERS; c++) begin
      forced_marker = forced_marker | ((forced && chosen[c]) ? head_marker[c] : 11'd0);
    end
  end

  assign forced_choice = forced ? chosen : '0;

  // group in line
  logic running;
  logic reference_end;
  logic reference_ready;
  logic others_ready;
  logic line_end;
  logic line_release;
  logic step;
  logic [MEMBERS-1:0] done_now;

  assign running = in_line && !hold;
  assign reference_end = |(reference & at_end);
  assign reference_ready = |(reference & fill_ge1);
  assign others_ready = &(~read_member | done | reference | at_end | fill_ge1);
  assign line_end = running && reference_end && others_ready;
  assign line_release = line_end && !change_waiting && agree;
  assign done_now = (running && !reference_end && reference_ready) ? (read_member & ~done & at_end) : '0;
  assign step = running && !reference_end && &(~read_member | done | at_end | fill_ge1);
  assign read_step = step ? (read_member & ~done & ~at_end) : '0;
  assign short_line = done_now;
  assign long_line = line_end ? (read_member & ~reference & ~done & ~at_end) : '0;

  // releases from idle and at a line end
  logic read_all;
  logic [MEMBERS-1:0] first_member;

  assign read_all = normal || line_release;
  assign release_now = read_all || forced;
  assign read_release = read_all ? '1 : (forced ? match : '0);
  assign substitute = forced ? ~match : '0;

  // A release that reads every member takes the lowest position as reference, which the
  // positions alone decide.
  always_comb begin
    for (int j = 0; j < MEMBERS; j++) begin
      first_member[j] = !(|lower[j]);
      new_reference[j] = read_all ? first_member[j] : (match[j] && !(|(match & lower[j])));
    end
  end

  assign discard = idle ? ~head_valid : '0;
  assign pop = (idle && any_break) ? (head_valid & ~head_eav) : read_release;

  // record
  assign record_valid = release_now || step;
  assign record_release = release_now;
  assign record_black = release_now ? substitute : (step ? (~read_member | done | done_now) : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      read_member <= '0;
      done <= '0;
      reference <= '0;
    end else if (release_now) begin
      in_line <= 1'b1;
      read_member <= read_release;
      done <= '0;
      reference <= new_reference;
    end else begin
      in_line <= in_line && !line_end;
      done <= done | done_now;
    end
  end

endmodule

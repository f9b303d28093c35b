// Read side of one quad of lanes, or of the last pair at 6 or 10 lanes. It holds the applied
// grouping, the read pointers and fill of its lanes, and the release decision of every group
// the quad can form, of which the applied mode enables one set. The decision reads only
// registered per-lane flags, and each flag is updated for the next cycle from candidates
// prepared in parallel and selected by the decision.
module group_aligner #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hold,

  // configuration registers of these lanes
  input  logic [LANES-1:0]         lane_enable,
  input  logic [1:0]               group_mode,
  input  logic [LANES-1:0][1:0]    lane_position,
  input  logic [7:0]               threshold,
  input  logic [3:0]               subst_limit,

  input  logic [LANES-1:0]         locked,

  // skew buffers
  input  logic [LANES-1:0][8:0]    visible_pointer,
  input  logic [LANES-1:0][1:0]    visible_added,
  input  logic [LANES-1:0]         head_valid,
  input  logic [LANES-1:0]         head_eav,
  input  logic [LANES-1:0][8:0]    head_address,
  input  logic [LANES-1:0][10:0]   head_marker,
  input  logic [LANES-1:0]         next_head_valid,
  input  logic [LANES-1:0][8:0]    next_head_address,
  input  logic [LANES-1:0][10:0]   next_head_marker,
  input  logic [LANES-1:0][1:0][10:0] next_head_following,
  input  logic [LANES-1:0]         table_two_free,

  // EAV TRS1 beats of the front ends
  input  logic [LANES-1:0]         eav_beat,
  input  logic [LANES-1:0][10:0]   eav_marker,

  // EAV resolve words written
  input  logic [LANES-1:0]         eav_resolve,
  input  logic [LANES-1:0][10:0]   resolve_marker,

  output logic [LANES-1:0][8:0]    read_pointer,
  output logic [LANES-1:0]         read_enable,
  output logic [LANES-1:0][7:0]    read_address,
  output logic [LANES-1:0]         pop,
  output logic [LANES-1:0]         late_match,
  output logic [LANES-1:0]         resolve_wait_match,

  // counter events and sticky errors
  output logic [LANES-1:0]         subst_line,
  output logic [LANES-1:0]         short_line,
  output logic [LANES-1:0]         long_line,
  output logic [LANES-1:0]         error_set,

  // records for the read pipeline
  output logic [LANES-1:0]         record_valid,
  output logic [LANES-1:0]         record_release,
  output logic [LANES-1:0]         record_black,
  output logic [LANES-1:0][1:0]    record_kind,
  output logic [LANES-1:0][1:0]    record_position
);

  localparam int PAIRS = LANES / 2;

  // Lock of each lane as the release decision sees it. Revision B changes the decision
  // at this signal.
  logic [LANES-1:0] lane_locked;

  assign lane_locked = locked;

  // applied configuration
  logic [LANES-1:0]      applied_enable;
  logic [1:0]            applied_mode;
  logic [LANES-1:0][1:0] applied_position;
  logic                  change_waiting;
  logic                  all_idle;
  logic [1:0]            kind;
  logic                  singles_active;
  logic                  duals_active;

  logic                  apply;
  logic [LANES-1:0][1:0] applied_position_next;

  assign change_waiting = lane_enable != applied_enable || group_mode != applied_mode
                          || lane_position != applied_position;
  assign apply = change_waiting && all_idle;
  assign applied_position_next = apply ? lane_position : applied_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_enable <= '1;
      applied_mode <= 2'd0;
      applied_position <= '0;
    end else if (apply) begin
      applied_enable <= lane_enable;
      applied_mode <= group_mode;
      applied_position <= lane_position;
    end
  end

  if (LANES == 4) begin : g_quad_kind
    assign kind = applied_mode;
    assign singles_active = applied_mode == 2'd0;
    assign duals_active = applied_mode == 2'd1;
  end else begin : g_pair_kind
    assign kind = {1'b0, applied_mode[0]};
    assign singles_active = !applied_mode[0];
    assign duals_active = applied_mode[0];
  end

  // A single link sits at position 0 and a dual link uses bit 0 of the field.
  logic [LANES-1:0][1:0] dual_position_next;
  logic [LANES-1:0][1:0] kind_position;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      dual_position_next[j] = {1'b0, applied_position_next[j][0]};
      if (singles_active) begin
        kind_position[j] = 2'd0;
      end else if (duals_active) begin
        kind_position[j] = {1'b0, applied_position[j][0]};
      end else begin
        kind_position[j] = applied_position[j];
      end
    end
  end

  // registered flags of each lane
  logic [LANES-1:0]       at_end;
  logic [LANES-1:0]       fill_ge1;
  logic [LANES-1:0]       fill_ge_threshold;
  logic [LANES-1:0]       force_ready;
  logic [LANES-1:0][8:0]  fill;
  logic [LANES-1:0][LANES-1:0] marker_equal;

  // A lane may force a release when it passes the threshold or its table runs short
  assign force_ready = fill_ge_threshold | ~table_two_free;

  // pairwise marker equality of the heads, diagonal set
  logic [LANES-1:0][LANES-1:0] marker_equal_next;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < LANES; k++) begin
        marker_equal_next[j][k] = j == k || next_head_marker[j] == next_head_marker[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_equal <= '1;
    end else begin
      marker_equal <= marker_equal_next;
    end
  end

  // pairwise order of the heads: older[k][c] when lane c's marker is one or two lines after
  // lane k's, under lane k's frame length
  logic [LANES-1:0][LANES-1:0] older;
  logic [LANES-1:0][LANES-1:0] older_next;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < LANES; c++) begin
        older_next[k][c] = k != c && (next_head_marker[c] == next_head_following[k][0]
                                      || next_head_marker[c] == next_head_following[k][1]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      older <= older_next;
    end
  end

  // decisions of every possible group, summed per lane
  logic [LANES-1:0] discard;
  logic [LANES-1:0] read_release;
  logic [LANES-1:0] read_step;
  logic [LANES-1:0] substitute;
  logic [LANES-1:0] lane_record_valid;
  logic [LANES-1:0] lane_record_release;
  logic [LANES-1:0] lane_record_black;
  logic [10:0]      forced_marker_dual [PAIRS];
  logic [10:0]      forced_marker_quad;
  logic [10:0]      forced_marker_single [LANES];
  logic [LANES-1:0] forced_choice_single;
  logic [LANES-1:0] forced_choice_dual;
  logic [LANES-1:0] forced_choice_quad;
  logic [LANES-1:0] in_line_single;
  logic [PAIRS-1:0] in_line_dual;
  logic             in_line_quad;

  // per lane outputs of each set of groups
  logic [LANES-1:0] single_discard, single_pop, single_read_release, single_read_step, single_substitute;
  logic [LANES-1:0] single_short, single_long, single_record_valid, single_record_release;
  logic [LANES-1:0] single_record_black;
  logic [LANES-1:0] dual_discard, dual_pop, dual_read_release, dual_read_step, dual_substitute;
  logic [LANES-1:0] dual_short, dual_long, dual_record_valid, dual_record_release;
  logic [LANES-1:0] dual_record_black;
  logic [LANES-1:0] quad_discard, quad_pop, quad_read_release, quad_read_step, quad_substitute;
  logic [LANES-1:0] quad_short, quad_long, quad_record_valid, quad_record_release;
  logic [LANES-1:0] quad_record_black;

  for (genvar j = 0; j < LANES; j++) begin : g_single
    logic record_valid_group;
    logic record_release_group;

    release_group #(
      .MEMBERS (1)
    ) u_group (
      .clk               (clk),
      .rst_n             (rst_n),
      .active            (singles_active),
      .hold              (hold),
      .change_waiting    (change_waiting),
      .locked            (lane_locked[j]),
      .head_valid        (head_valid[j]),
      .head_eav          (head_eav[j]),
      .at_end            (at_end[j]),
      .fill_ge1          (fill_ge1[j]),
      .force_ready       (force_ready[j]),
      .marker_equal      (1'b1),
      .older             (1'b0),
      .next_position     (2'd0),
      .head_marker       (head_marker[j]),
      .in_line           (in_line_single[j]),
      .discard           (single_discard[j]),
      .pop               (single_pop[j]),
      .read_release      (single_read_release[j]),
      .read_step         (single_read_step[j]),
      .substitute        (single_substitute[j]),
      .short_line        (single_short[j]),
      .long_line         (single_long[j]),
      .forced_marker     (forced_marker_single[j]),
      .forced_choice     (forced_choice_single[j]),
      .record_valid      (record_valid_group),
      .record_release    (record_release_group),
      .record_black      (single_record_black[j])
    );

    assign single_record_valid[j] = record_valid_group;
    assign single_record_release[j] = record_release_group;
  end

  for (genvar d = 0; d < PAIRS; d++) begin : g_dual
    logic            record_valid_group;
    logic            record_release_group;
    logic [1:0][1:0] equal;
    logic [1:0][1:0] pair_older;

    assign equal[0] = {marker_equal[2*d][2*d+1], 1'b1};
    assign equal[1] = {1'b1, marker_equal[2*d+1][2*d]};
    assign pair_older[0] = {older[2*d][2*d+1], 1'b0};
    assign pair_older[1] = {1'b0, older[2*d+1][2*d]};

    release_group #(
      .MEMBERS (2)
    ) u_group (
      .clk               (clk),
      .rst_n             (rst_n),
      .active            (duals_active),
      .hold              (hold),
      .change_waiting    (change_waiting),
      .locked            (lane_locked[2*d+:2]),
      .head_valid        (head_valid[2*d+:2]),
      .head_eav          (head_eav[2*d+:2]),
      .at_end            (at_end[2*d+:2]),
      .fill_ge1          (fill_ge1[2*d+:2]),
      .force_ready       (force_ready[2*d+:2]),
      .marker_equal      (equal),
      .older             (pair_older),
      .next_position     (dual_position_next[2*d+:2]),
      .head_marker       (head_marker[2*d+:2]),
      .in_line           (in_line_dual[d]),
      .discard           (dual_discard[2*d+:2]),
      .pop               (dual_pop[2*d+:2]),
      .read_release      (dual_read_release[2*d+:2]),
      .read_step         (dual_read_step[2*d+:2]),
      .substitute        (dual_substitute[2*d+:2]),
      .short_line        (dual_short[2*d+:2]),
      .long_line         (dual_long[2*d+:2]),
      .forced_marker     (forced_marker_dual[d]),
      .forced_choice     (forced_choice_dual[2*d+:2]),
      .record_valid      (record_valid_group),
      .record_release    (record_release_group),
      .record_black      (dual_record_black[2*d+:2])
    );

    assign dual_record_valid[2*d+:2] = {2{record_valid_group}};
    assign dual_record_release[2*d+:2] = {2{record_release_group}};
  end

  if (LANES == 4) begin : g_quad
    logic record_valid_group;
    logic record_release_group;

    release_group #(
      .MEMBERS (4)
    ) u_group (
      .clk               (clk),
      .rst_n             (rst_n),
      .active            (applied_mode[1]),
      .hold              (hold),
      .change_waiting    (change_waiting),
      .locked            (lane_locked),
      .head_valid        (head_valid),
      .head_eav          (head_eav),
      .at_end            (at_end),
      .fill_ge1          (fill_ge1),
      .force_ready       (force_ready),
      .marker_equal      (marker_equal),
      .older             (older),
      .next_position     (applied_position_next),
      .head_marker       (head_marker),
      .in_line           (in_line_quad),
      .discard           (quad_discard),
      .pop               (quad_pop),
      .read_release      (quad_read_release),
      .read_step         (quad_read_step),
      .substitute        (quad_substitute),
      .short_line        (quad_short),
      .long_line         (quad_long),
      .forced_marker     (forced_marker_quad),
      .forced_choice     (forced_choice_quad),
      .record_valid      (record_valid_group),
      .record_release    (record_release_group),
      .record_black      (quad_record_black)
    );

    assign quad_record_valid = {LANES{record_valid_group}};
    assign quad_record_release = {LANES{record_release_group}};
  end else begin : g_no_quad
    assign in_line_quad = 1'b0;
    assign forced_marker_quad = 11'd0;
    assign forced_choice_quad = '0;
    assign quad_discard = '0;
    assign quad_pop = '0;
    assign quad_read_release = '0;
    assign quad_read_step = '0;
    assign quad_substitute = '0;
    assign quad_short = '0;
    assign quad_long = '0;
    assign quad_record_valid = '0;
    assign quad_record_release = '0;
    assign quad_record_black = '0;
  end

  // Groups that the applied mode leaves out give zeros, so an OR picks the active one.
  assign all_idle = !(|in_line_single) && !(|in_line_dual) && !in_line_quad;
  assign discard = single_discard | dual_discard | quad_discard;
  assign pop = single_pop | dual_pop | quad_pop;
  assign read_release = single_read_release | dual_read_release | quad_read_release;
  assign read_step = single_read_step | dual_read_step | quad_read_step;
  assign substitute = single_substitute | dual_substitute | quad_substitute;
  assign short_line = single_short | dual_short | quad_short;
  assign long_line = single_long | dual_long | quad_long;
  assign lane_record_valid = single_record_valid | dual_record_valid | quad_record_valid;
  assign lane_record_release = single_record_release | dual_record_release | quad_record_release;
  assign lane_record_black = single_record_black | dual_record_black | quad_record_black;
  assign subst_line = substitute;

  // read pointers, fill and flags of each lane
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [8:0]  release_distance;
    logic [9:0]  fill_margin;
    logic [9:0]  release_margin;
    logic [1:0]  added;
    logic [8:0]  read_pointer_next;
    logic [8:0]  fill_next;
    logic        fill_ge1_next;
    logic        fill_ge_threshold_next;
    logic [2:0][8:0] fill_choice;
    logic [2:0]  ge1_choice;
    logic [2:0]  ge_threshold_choice;
    logic        fill_ge2;
    logic        release_ge1;
    logic        release_ge2;
    logic [3:0]  subst_count;
    logic [3:0]  subst_count_raised;

    assign added = visible_added[j];
    assign release_distance = visible_pointer[j] - head_address[j];
    assign fill_margin = {1'b0, fill[j]} - {2'b0, threshold};
    assign release_margin = {1'b0, release_distance} - {2'b0, threshold};
    assign fill_ge2 = |fill[j][8:1];
    assign release_ge1 = release_distance != 9'd0;
    assign release_ge2 = |release_distance[8:1];

    // SRAM port B
    assign read_enable[j] = read_release[j] || read_step[j];
    assign read_address[j] = read_release[j] ? head_address[j][7:0] : read_pointer[j][7:0];

    // Fill and its flags are prepared for 0, 1 and 2 words added, and the count of added
    // words, which a substitution of this cycle can change, picks one at the end.
    always_comb begin
      if (read_release[j]) begin
        read_pointer_next = head_address[j] + 9'd1;
        fill_choice = {release_distance + 9'd1, release_distance, release_distance - 9'd1};
        ge1_choice = {1'b1, release_ge1, release_ge2};
        ge_threshold_choice = {reaches(release_margin, 2'd2, 1'b1), reaches(release_margin, 2'd1, 1'b1),
                               reaches(release_margin, 2'd0, 1'b1)};
      end else if (read_step[j]) begin
        read_pointer_next = read_pointer[j] + 9'd1;
        fill_choice = {fill[j] + 9'd1, fill[j], fill[j] - 9'd1};
        ge1_choice = {1'b1, fill_ge1[j], fill_ge2};
        ge_threshold_choice = {reaches(fill_margin, 2'd2, 1'b1), reaches(fill_margin, 2'd1, 1'b1),
                               reaches(fill_margin, 2'd0, 1'b1)};
      end else if (discard[j]) begin
        read_pointer_next = visible_pointer[j];
        fill_choice = {9'd2, 9'd1, 9'd0};
        ge1_choice = 3'b110;
        ge_threshold_choice = {threshold <= 8'd2, threshold <= 8'd1, threshold == 8'd0};
      end else begin
        read_pointer_next = read_pointer[j];
        fill_choice = {fill[j] + 9'd2, fill[j] + 9'd1, fill[j]};
        ge1_choice = {1'b1, 1'b1, fill_ge1[j]};
        ge_threshold_choice = {reaches(fill_margin, 2'd2, 1'b0), reaches(fill_margin, 2'd1, 1'b0),
                               reaches(fill_margin, 2'd0, 1'b0)};
      end
    end

    always_comb begin
      case (added)
        2'd1: begin
          fill_next = fill_choice[1];
          fill_ge1_next = ge1_choice[1];
          fill_ge_threshold_next = ge_threshold_choice[1];
        end
        2'd2: begin
          fill_next = fill_choice[2];
          fill_ge1_next = ge1_choice[2];
          fill_ge_threshold_next = ge_threshold_choice[2];
        end
        default: begin
          fill_next = fill_choice[0];
          fill_ge1_next = ge1_choice[0];
          fill_ge_threshold_next = ge_threshold_choice[0];
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[j] <= 9'd0;
        fill[j] <= 9'd0;
        fill_ge1[j] <= 1'b0;
        fill_ge_threshold[j] <= 1'b0;
        at_end[j] <= 1'b0;
      end else begin
        read_pointer[j] <= read_pointer_next;
        fill[j] <= fill_next;
        fill_ge1[j] <= fill_ge1_next;
        fill_ge_threshold[j] <= fill_ge_threshold_next;
        at_end[j] <= next_head_valid[j] && next_head_address[j] == read_pointer_next;
      end
    end

    // Marker awaited for discarding after a substitution. An EAV whose TRS1 beat comes in the
    // release cycle is judged against the new marker already, so the comparison with each
    // candidate head is made ahead and picked by the forced choice.
    logic        await_valid;
    logic [10:0] await_marker;
    logic        await_equal;
    logic [LANES-1:0] head_equal;
    logic [LANES-1:0] choice;
    localparam logic [LANES-1:0] PAIR_MASK = LANES'(3) << (2 * (j / 2));
    localparam logic [LANES-1:0] LANE_MASK = LANES'(1) << j;

    assign await_equal = eav_marker[j] == await_marker;
    assign choice = forced_choice_quad | (forced_choice_dual & PAIR_MASK) | (forced_choice_single & LANE_MASK);

    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        head_equal[k] = eav_marker[j] == head_marker[k];
      end
    end

    assign late_match[j] = substitute[j] ? |(choice & head_equal) : (await_valid && await_equal);

    // A wait that is still set at an EAV's resolve word began after that EAV's TRS1 beat, which
    // ends every earlier wait. The resolve word is judged against it in the same way.
    logic             resolve_await_equal;
    logic [LANES-1:0] resolve_head_equal;

    assign resolve_await_equal = resolve_marker[j] == await_marker;

    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        resolve_head_equal[k] = resolve_marker[j] == head_marker[k];
      end
    end

    assign resolve_wait_match[j] = substitute[j] ? |(choice & resolve_head_equal)
                                                 : (await_valid && resolve_await_equal);

    // the next EAV beat or EAV resolve word ends the wait, also one in the release cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        await_valid <= 1'b0;
        await_marker <= 11'd0;
      end else begin
        await_valid <= !eav_beat[j] && !eav_resolve[j] && (substitute[j] || await_valid);
        if (substitute[j]) begin
          await_marker <= forced_marker_single[j] | forced_marker_dual[j/2] | forced_marker_quad;
        end
      end
    end

    // consecutive substituted lines, counted up to 15
    assign subst_count_raised = (subst_count == 4'hF) ? 4'hF : subst_count + 4'd1;
    assign error_set[j] = substitute[j] && subst_count_raised >= subst_limit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        subst_count <= 4'd0;
      end else if (read_release[j]) begin
        subst_count <= 4'd0;
      end else if (substitute[j]) begin
        subst_count <= subst_count_raised;
      end
    end

    // record, first stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_valid[j] <= 1'b0;
        record_release[j] <= 1'b0;
        record_black[j] <= 1'b0;
        record_kind[j] <= 2'd0;
        record_position[j] <= 2'd0;
      end else begin
        record_valid[j] <= lane_record_valid[j];
        record_release[j] <= lane_record_release[j];
        record_black[j] <= lane_record_black[j];
        record_kind[j] <= kind;
        record_position[j] <= kind_position[j];
      end
    end
  end

  // x + added - taken >= 0, for a 10-bit two's complement x and added of 0 to 2
  function automatic logic reaches(input logic [9:0] x, input logic [1:0] added_words, input logic taken);
    logic at_least_minus2;
    logic at_least_minus1;
    logic at_least_0;
    logic at_least_1;
    begin
      at_least_0 = !x[9];
      at_least_1 = !x[9] && x != 10'd0;
      at_least_minus1 = !x[9] || &x;
      at_least_minus2 = !x[9] || &x[9:1];
      case ({added_words, taken})
        3'b000: reaches = at_least_0;
        3'b001: reaches = at_least_1;
        3'b010: reaches = at_least_minus1;
        3'b011: reaches = at_least_0;
        3'b101: reaches = at_least_minus1;
        default: reaches = at_least_minus2;
      endcase
    end
  endfunction

endmodule

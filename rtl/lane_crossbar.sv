// Unpacking and east outputs. Each group unpacks its lanes' SRAM words into 40-bit beats
// with one residue count for all members, so their beats stay in step, then the beats are
// ordered onto the output lanes by position (or interleaved for a 2SI quad) and registered
// at the east edge. Group kind and positions travel with each record, so a regrouping never
// touches beats already read.
module lane_crossbar #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // records from the group aligners, one cycle after the read
  input  logic [LANES-1:0]         record_valid,
  input  logic [LANES-1:0]         record_release,
  input  logic [LANES-1:0]         record_black,
  input  logic [LANES-1:0][1:0]    record_kind,
  input  logic [LANES-1:0][1:0]    record_position,

  // captured read data
  input  logic [LANES-1:0][31:0]   read_word,

  input  logic                     xp_hold,
  output logic                     hold,

  output logic [40*LANES-1:0]      xp_data,
  output logic [LANES-1:0]         xp_valid,
  output logic [LANES-1:0]         xp_sol,
  output logic [5*LANES-1:0]       xp_tag
);

  localparam int QUADS = LANES / 4;
  localparam logic [39:0] BLACK = 40'h10200_10200;

  // hold from the crosspoint
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= xp_hold;
    end
  end

  // record, second stage, aligned with the captured word
  logic [LANES-1:0]      unpack_valid;
  logic [LANES-1:0]      unpack_release;
  logic [LANES-1:0]      unpack_black;
  logic [LANES-1:0][1:0] unpack_kind;
  logic [LANES-1:0][1:0] unpack_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_valid <= '0;
      unpack_release <= '0;
      unpack_black <= '0;
      unpack_kind <= '0;
      unpack_position <= '0;
    end else begin
      unpack_valid <= record_valid;
      unpack_release <= record_release;
      unpack_black <= record_black;
      unpack_kind <= record_kind;
      unpack_position <= record_position;
    end
  end

  // beats after unpacking
  logic [LANES-1:0]       beat_valid;
  logic [LANES-1:0][39:0] beat_data;
  logic [LANES-1:0]       beat_sol;
  logic [LANES-1:0]       beat_black;
  logic [LANES-1:0][1:0]  beat_kind;
  logic [LANES-1:0][1:0]  beat_position;

  for (genvar j = 0; j < LANES; j++) begin : g_unpack
    // residue in bytes of 8 bits (0 to 4), the same in every member of a group
    logic [2:0]  residue_count;
    logic [31:0] residue;
    logic        sol_pending;
    logic [2:0]  count_start;
    logic [2:0]  count_kept;
    logic        beat_out;
    logic [39:0] beat_assembled;
    logic [31:0] residue_next;

    assign count_start = unpack_release[j] ? 3'd0 : residue_count;
    assign count_kept = count_start;
    assign beat_out = count_kept != 3'd0;

    always_comb begin
      case (count_kept)
        3'd1: begin
          beat_assembled = {read_word[j], residue[7:0]};
          residue_next = 32'd0;
        end
        3'd2: begin
          beat_assembled = {read_word[j][23:0], residue[15:0]};
          residue_next = {24'd0, read_word[j][31:24]};
        end
        3'd3: begin
          beat_assembled = {read_word[j][15:0], residue[23:0]};
          residue_next = {16'd0, read_word[j][31:16]};
        end
        3'd4: begin
          beat_assembled = {read_word[j][7:0], residue};
          residue_next = {8'd0, read_word[j][31:8]};
        end
        default: begin
          beat_assembled = 40'd0;
          residue_next = read_word[j];
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        residue_count <= 3'd0;
        sol_pending <= 1'b0;
      end else if (unpack_valid[j]) begin
        residue_count <= beat_out ? count_kept - 3'd1 : 3'd4;
        sol_pending <= unpack_release[j] || (sol_pending && !beat_out);
      end
    end

    // residue bits move only when the lane is read
    logic residue_clk;

    clock_gate u_residue_gate (
      .clk         (clk),
      .enable      (unpack_valid[j] && !unpack_black[j]),
      .test_enable (scan_en),
      .gated_clk   (residue_clk)
    );

    always_ff @(posedge residue_clk or negedge rst_n) begin
      if (!rst_n) begin
        residue <= 32'd0;
      end else begin
        residue <= residue_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_valid[j] <= 1'b0;
        beat_data[j] <= 40'd0;
        beat_sol[j] <= 1'b0;
        beat_black[j] <= 1'b0;
        beat_kind[j] <= 2'd0;
        beat_position[j] <= 2'd0;
      end else begin
        beat_valid[j] <= unpack_valid[j] && beat_out;
        beat_data[j] <= unpack_black[j] ? BLACK : beat_assembled;
        beat_sol[j] <= unpack_valid[j] && beat_out && sol_pending;
        beat_black[j] <= unpack_black[j];
        beat_kind[j] <= unpack_kind[j];
        beat_position[j] <= unpack_position[j];
      end
    end
  end

  // ordering onto the output lanes
  for (genvar o = 0; o < LANES; o++) begin : g_output
    localparam int BASE = (o < 4 * QUADS) ? (o / 4) * 4 : 4 * QUADS;
    localparam int SIZE = (BASE + 4 <= LANES) ? 4 : 2;
    localparam int INDEX = o - BASE;
    localparam int PAIR_BASE = BASE + (INDEX / 2) * 2;

    logic        out_valid;
    logic [39:0] out_data;
    logic        out_black;
    logic [1:0]  out_position;

    // source lanes by position, the lowest lane first
    logic [3:0]       found;
    logic [3:0][39:0] source_data;
    logic [3:0]       source_black;

    always_comb begin
      found = '0;
      source_data = '0;
      source_black = '0;
      for (int p = 0; p < 4; p++) begin
        for (int k = SIZE - 1; k >= 0; k--) begin
          if (beat_position[BASE+k] == 2'(p)) begin
            found[p] = 1'b1;
            source_data[p] = beat_data[BASE+k];
            source_black[p] = beat_black[BASE+k];
          end
        end
      end
    end

    // pair members by position
    logic       pair_found;
    logic [39:0] pair_data;
    logic       pair_black;

    always_comb begin
      pair_found = 1'b0;
      pair_data = 40'd0;
      pair_black = 1'b0;
      for (int k = 1; k >= 0; k--) begin
        if (beat_position[PAIR_BASE+k] == 2'(INDEX % 2)) begin
          pair_found = 1'b1;
          pair_data = beat_data[PAIR_BASE+k];
          pair_black = beat_black[PAIR_BASE+k];
        end
      end
    end

    always_comb begin
      out_valid = beat_valid[o];
      out_data = beat_data[o];
      out_black = beat_black[o];
      out_position = 2'd0;
      case (beat_kind[o])
        2'd1: begin
          out_valid = beat_valid[o] && pair_found;
          out_data = pair_data;
          out_black = pair_black;
          out_position = 2'(INDEX % 2);
        end
        2'd2: begin
          // two-sample interleave: lanes b, b+1 from positions 0 and 1, b+2, b+3 from 2 and 3
          if (INDEX < 2) begin
            out_valid = beat_valid[o] && found[0] && found[1];
            out_black = source_black[0] || source_black[1];
            if (INDEX == 0) begin
              out_data = {source_data[1][19:0], source_data[0][19:0]};
            end else begin
              out_data = {source_data[1][39:20], source_data[0][39:20]};
            end
          end else begin
            out_valid = beat_valid[o] && found[2] && found[3];
            out_black = source_black[2] || source_black[3];
            if (INDEX == 2) begin
              out_data = {source_data[3][19:0], source_data[2][19:0]};
            end else begin
              out_data = {source_data[3][39:20], source_data[2][39:20]};
            end
          end
          out_position = 2'(INDEX);
        end
        2'd3: begin
          out_valid = beat_valid[o] && found[INDEX];
          out_data = source_data[INDEX];
          out_black = source_black[INDEX];
          out_position = 2'(INDEX);
        end
        default: ;
      endcase
    end

    // east registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        xp_valid[o] <= 1'b0;
        xp_data[40*o+:40] <= 40'd0;
        xp_sol[o] <= 1'b0;
        xp_tag[5*o+:5] <= 5'd0;
      end else if (out_valid) begin
        xp_valid[o] <= 1'b1;
        xp_data[40*o+:40] <= out_data;
        xp_sol[o] <= beat_sol[o];
        xp_tag[5*o+:5] <= {out_black, beat_kind[o], out_position};
      end else begin
        xp_valid[o] <= 1'b0;
        xp_data[40*o+:40] <= 40'd0;
        xp_sol[o] <= 1'b0;
        xp_tag[5*o+:5] <= 5'd0;
      end
    end
  end

endmodule

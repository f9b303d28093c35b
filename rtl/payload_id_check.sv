// Payload ID check of every lane against its group and its position in the group. The format
// is compared line by line with the packet of the group's lowest lane, the base, that came in
// the same line, as the flywheels number the lines. A packet that comes before the base's
// packet of its line waits for it.
module payload_id_check #(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES-1:0]           pid_valid,
  input  logic [8*LANES-1:0]         pid_format,
  input  logic [2*LANES-1:0]         pid_link,
  input  logic [LANES-1:0][10:0]     line_number,
  input  logic [LANES-1:0]           line_known,
  input  logic [2*((LANES+3)/4)-1:0] group_mode,
  input  logic [2*LANES-1:0]         lane_position,
  output logic [LANES-1:0]           pid_status,
  output logic [LANES-1:0]           pid_mismatch
);

  // Last packet of each lane and its line
  logic [LANES-1:0][7:0]  last_format;
  logic [LANES-1:0][10:0] last_line;
  logic [LANES-1:0]       last_known;
  logic [LANES-1:0]       waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_format <= '0;
      last_line <= '0;
      last_known <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pid_valid[lane]) begin
          last_format[lane] <= pid_format[8*lane +: 8];
          last_line[lane] <= line_number[lane];
          last_known[lane] <= line_known[lane];
        end else if (!line_known[lane]) begin
          last_known[lane] <= 1'b0;
        end
      end
    end
  end

  // Comparison with the base's packet of the same line
  // The base's packet of this cycle is used when it has the line, else its last one.
  logic [LANES-1:0] disagree;
  logic [LANES-1:0] late_disagree;
  logic [LANES-1:0] waiting_next;

  always_comb begin
    int         base;
    logic [1:0] mode;
    logic [1:0] position;
    logic       same_now;
    logic       same_last;
    logic       compared;
    logic [7:0] reference;
    logic       late_same;

    for (int lane = 0; lane < LANES; lane++) begin
      mode = group_mode[2*(lane/4) +: 2];
      if (mode == 2'd0) begin
        base = lane;
        position = 2'd0;
      end else if (mode == 2'd1) begin
        base = lane - lane % 2;
        position = {1'b0, lane_position[2*lane]};
      end else begin
        base = lane - lane % 4;
        position = lane_position[2*lane +: 2];
      end

      same_now = base != lane && pid_valid[base] && line_known[base] && line_number[base] == line_number[lane];
      same_last = base != lane && last_known[base] && last_line[base] == line_number[lane];
      compared = line_known[lane] && (same_now || same_last);
      reference = same_now ? pid_format[8*base +: 8] : last_format[base];

      disagree[lane] = pid_link[2*lane +: 2] != position
                       || (compared && pid_format[8*lane +: 8] != reference);

      late_same = waiting[lane] && pid_valid[base] && line_known[base] && line_number[base] == last_line[lane];
      late_disagree[lane] = !pid_valid[lane] && late_same && pid_format[8*base +: 8] != last_format[lane];

      if (pid_valid[lane]) begin
        waiting_next[lane] = base != lane && line_known[lane] && !compared && !disagree[lane];
      end else begin
        waiting_next[lane] = waiting[lane] && line_known[lane] && !late_same;
      end
    end
  end

  // Status and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      pid_status <= '0;
      pid_mismatch <= '0;
    end else begin
      waiting <= waiting_next;
      pid_mismatch <= (pid_valid & disagree) | late_disagree;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pid_valid[lane]) begin
          pid_status[lane] <= disagree[lane];
        end else if (late_disagree[lane]) begin
          pid_status[lane] <= 1'b1;
        end
      end
    end
  end

endmodule

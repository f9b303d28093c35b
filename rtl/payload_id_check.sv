// Payload ID check of every lane against its group and its position in the group. The link
// number is checked as each packet arrives. The format is compared line by line, from the
// next cycle on, with the last packet of the group's lowest lane, the base, once that packet
// has the same line number and both are at most two lines old, so a packet that comes first
// waits for the base's packet of its own frame.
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
  input  logic [LANES-1:0]           eav_beat,
  input  logic [2*((LANES+3)/4)-1:0] group_mode,
  input  logic [2*LANES-1:0]         lane_position,
  output logic [LANES-1:0]           pid_status,
  output logic [LANES-1:0]           pid_mismatch
);

  // Last packet of each lane and its line
  logic [LANES-1:0][7:0]  last_format;
  logic [LANES-1:0][10:0] last_line;
  logic [LANES-1:0]       last_known;
  logic [LANES-1:0]       unchecked;

  // Lines since each lane's last packet, counted to 3
  // The EAV beat is registered, so the count moves on in the cycle in which the flywheel does. A
  // TRS0 beat always lies between a packet's checksum beat and the next EAV's TRS1 beat, so
  // clearing the count when the packet is checked loses no line.
  logic [LANES-1:0]       line_started;
  logic [LANES-1:0][1:0]  age;
  logic [LANES-1:0]       recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_started <= '0;
      age <= '0;
    end else begin
      line_started <= eav_beat;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pid_valid[lane]) begin
          age[lane] <= 2'd0;
        end else if (line_started[lane] && age[lane] != 2'd3) begin
          age[lane] <= age[lane] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      recent[lane] = age[lane] != 2'd3;
    end
  end

  // Base of each lane's group, and the link number check
  logic [LANES-1:0] link_wrong;
  logic [LANES-1:0] has_base;
  logic [LANES-1:0] same_line;
  logic [LANES-1:0] format_wrong;

  always_comb begin
    int         base;
    logic [1:0] mode;
    logic [1:0] position;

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

      link_wrong[lane] = pid_link[2*lane +: 2] != position;
      has_base[lane] = base != lane;
      same_line[lane] = last_known[base] && recent[base] && recent[lane] && last_line[base] == last_line[lane];
      format_wrong[lane] = last_format[base] != last_format[lane];
    end
  end

  logic [LANES-1:0] compared;
  logic [LANES-1:0] late_wrong;

  assign compared = unchecked & same_line & ~pid_valid & line_known;
  assign late_wrong = compared & format_wrong;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_format <= '0;
      last_line <= '0;
      last_known <= '0;
      unchecked <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pid_valid[lane]) begin
          last_format[lane] <= pid_format[8*lane +: 8];
          last_line[lane] <= line_number[lane];
          last_known[lane] <= line_known[lane];
          unchecked[lane] <= has_base[lane] && line_known[lane] && !link_wrong[lane];
        end else if (!line_known[lane]) begin
          last_known[lane] <= 1'b0;
          unchecked[lane] <= 1'b0;
        end else if (compared[lane]) begin
          unchecked[lane] <= 1'b0;
        end
      end
    end
  end

  // Status and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pid_status <= '0;
      pid_mismatch <= '0;
    end else begin
      pid_mismatch <= (pid_valid & link_wrong) | late_wrong;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pid_valid[lane]) begin
          pid_status[lane] <= link_wrong[lane];
        end else if (late_wrong[lane]) begin
          pid_status[lane] <= 1'b1;
        end
      end
    end
  end

endmodule

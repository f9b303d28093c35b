// Payload ID check of every lane against its group and its position in the group
module payload_id_check #(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES-1:0]           pid_valid,
  input  logic [8*LANES-1:0]         pid_format,
  input  logic [2*LANES-1:0]         pid_link,
  input  logic [2*((LANES+3)/4)-1:0] group_mode,
  input  logic [2*LANES-1:0]         lane_position,
  output logic [LANES-1:0]           pid_status,
  output logic [LANES-1:0]           pid_mismatch
);

  // Last format of each lane
  logic [8*LANES-1:0] last_format;
  logic [LANES-1:0]   format_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_format <= '0;
      format_known <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pid_valid[lane]) begin
          last_format[8*lane +: 8] <= pid_format[8*lane +: 8];
          format_known[lane] <= 1'b1;
        end
      end
    end
  end

  // Comparison with the group's lowest lane
  // A packet of the lowest lane in the same cycle counts as its last format,
  // so that lane always agrees with itself.
  logic [LANES-1:0] disagree;

  always_comb begin
    int         base;
    logic [1:0] mode;
    logic [1:0] position;
    logic [7:0] reference;
    logic       reference_known;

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

      reference = pid_valid[base] ? pid_format[8*base +: 8] : last_format[8*base +: 8];
      reference_known = pid_valid[base] | format_known[base];

      disagree[lane] = pid_link[2*lane +: 2] != position
                       || (reference_known && pid_format[8*lane +: 8] != reference);
    end
  end

  // Status and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pid_status <= '0;
      pid_mismatch <= '0;
    end else begin
      pid_mismatch <= pid_valid & disagree;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pid_valid[lane]) begin
          pid_status[lane] <= disagree[lane];
        end
      end
    end
  end

endmodule

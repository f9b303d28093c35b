// Ring side of the register slave. We store each five-byte frame and then
// send it on, or answer it when the hop count is zero. The ring registers are
// answered at once. A core register access is held in the access registers
// and passed to the core by a request toggle, and its answer goes out once the
// acknowledge toggle is back and the core has stayed out of reset for three
// more cycles, which turns an access hit by a core reset into a refusal.
module ring_frame #(
  parameter int LANES = 8
) (
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  // ring
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_strobe,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_strobe,

  // held access, read by the core
  output logic        request_toggle,
  output logic        held_write,
  output logic [7:0]  held_address,
  output logic [15:0] held_data,

  // from the core domain
  input  logic        acknowledge_toggle,
  input  logic [15:0] core_read_data,
  input  logic        core_up,

  // back to the core domain
  output logic        core_up_seen
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h01;
  localparam logic [15:0] ID_VALUE = {8'(LANES), 8'h01};

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_CONFIRM,
    ACCESS_ANSWER
  } access_state_t;

  // crossings from the core
  logic acknowledge_sync;
  logic core_up_sync;

  sync_bit u_sync_acknowledge (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  sync_bit u_sync_core_up (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  assign core_up_seen = core_up_sync;

  // frame buffer
  logic [7:0] frame_hop;
  logic [7:0] frame_command;
  logic [7:0] frame_address;
  logic [7:0] frame_data_high;
  logic [7:0] frame_data_low;
  logic [2:0] receive_count;
  logic       strobe_last;
  logic       sending;
  logic [2:0] send_index;

  // access registers
  access_state_t access_state;
  logic [7:0]  held_command;
  logic        acknowledge_seen;
  logic [1:0]  confirm_count;
  logic        refused;
  logic [15:0] result_data;

  // frame decode
  logic frame_start;
  logic frame_done;
  logic for_this_node;
  logic ring_register;
  logic access_accept;
  logic access_refuse;
  logic answer_start;
  logic acknowledge_capture;
  logic [15:0] ring_register_value;
  logic [15:0] answer_data;
  logic [7:0]  send_byte;

  // A frame starts only after a cycle with the strobe low, so the tail of a
  // frame that came in while sending is never taken as a new frame. The tail
  // of a frame cut by a ring reset is shorter than five bytes and is dropped.
  assign frame_start = ring_rx_strobe && !strobe_last;
  assign frame_done = !sending && receive_count == 3'd4 && ring_rx_strobe;
  assign for_this_node = frame_hop == 8'h00;
  assign ring_register = frame_address == ADDRESS_ID || frame_address == ADDRESS_RING_STATUS;
  assign access_accept = frame_done && for_this_node && !ring_register && core_up_sync && access_state == ACCESS_IDLE;
  assign access_refuse = frame_done && for_this_node && !ring_register && !access_accept;

  // The answer waits for one cycle of low strobe after any frame sent, so
  // that two frames never run together on the ring.
  assign answer_start = access_state == ACCESS_ANSWER && !sending && !ring_tx_strobe && receive_count == 3'd0 && !frame_start;

  assign acknowledge_capture = access_state == ACCESS_WAIT && core_up_sync && acknowledge_sync != acknowledge_seen;

  always_comb begin
    if (frame_address == ADDRESS_ID) begin
      ring_register_value = ID_VALUE;
    end else begin
      ring_register_value = {14'd0, access_state != ACCESS_IDLE, !core_up_sync};
    end
  end

  always_comb begin
    if (refused) begin
      answer_data = 16'd0;
    end else if (held_write) begin
      answer_data = held_data;
    end else begin
      answer_data = result_data;
    end
  end

  // receive
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      strobe_last <= 1'b0;
      receive_count <= 3'd0;
    end else begin
      strobe_last <= ring_rx_strobe;
      if (sending) begin
        receive_count <= 3'd0;
      end else if (receive_count == 3'd0) begin
        if (frame_start) begin
          receive_count <= 3'd1;
        end
      end else if (ring_rx_strobe && receive_count != 3'd4) begin
        receive_count <= receive_count + 3'd1;
      end else begin
        receive_count <= 3'd0;
      end
    end
  end

  // frame bytes, rewritten in place for answers
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      frame_hop <= 8'd0;
      frame_command <= 8'd0;
      frame_address <= 8'd0;
      frame_data_high <= 8'd0;
      frame_data_low <= 8'd0;
    end else if (answer_start) begin
      frame_command <= held_command | {6'd0, refused, 1'b1};
      frame_address <= held_address;
      frame_data_high <= answer_data[15:8];
      frame_data_low <= answer_data[7:0];
    end else if (frame_done && for_this_node && ring_register) begin
      frame_command <= frame_command | 8'h01;
      if (!frame_command[7]) begin
        frame_data_high <= ring_register_value[15:8];
        frame_data_low <= ring_register_value[7:0];
      end else begin
        frame_data_low <= ring_rx_data;
      end
    end else if (access_refuse) begin
      frame_command <= frame_command | 8'h03;
      frame_data_high <= 8'd0;
      frame_data_low <= 8'd0;
    end else if (frame_done) begin
      frame_data_low <= ring_rx_data;
    end else if (!sending && ring_rx_strobe) begin
      case (receive_count)
        3'd0: begin
          if (frame_start) begin
            frame_hop <= ring_rx_data;
          end
        end
        3'd1: frame_command <= ring_rx_data;
        3'd2: frame_address <= ring_rx_data;
        3'd3: frame_data_high <= ring_rx_data;
        default: ;
      endcase
    end
  end

  // send
  always_comb begin
    case (send_index)
      3'd1: send_byte = frame_command;
      3'd2: send_byte = frame_address;
      3'd3: send_byte = frame_data_high;
      default: send_byte = frame_data_low;
    endcase
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      sending <= 1'b0;
      send_index <= 3'd0;
      ring_tx_data <= 8'd0;
      ring_tx_strobe <= 1'b0;
    end else if (frame_done && !access_accept) begin
      sending <= 1'b1;
      send_index <= 3'd1;
      ring_tx_data <= for_this_node ? 8'hFF : frame_hop - 8'd1;
      ring_tx_strobe <= 1'b1;
    end else if (answer_start) begin
      sending <= 1'b1;
      send_index <= 3'd1;
      ring_tx_data <= 8'hFF;
      ring_tx_strobe <= 1'b1;
    end else if (sending) begin
      sending <= send_index != 3'd4;
      send_index <= send_index + 3'd1;
      ring_tx_data <= send_byte;
      ring_tx_strobe <= 1'b1;
    end else begin
      send_index <= 3'd0;
      ring_tx_data <= 8'd0;
      ring_tx_strobe <= 1'b0;
    end
  end

  // held access, stable from the request toggle until the answer
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request_toggle <= 1'b0;
      held_command <= 8'd0;
      held_address <= 8'd0;
      held_data <= 16'd0;
    end else if (access_accept) begin
      request_toggle <= !request_toggle;
      held_command <= frame_command;
      held_address <= frame_address;
      held_data <= {frame_data_high, ring_rx_data};
    end
  end

  assign held_write = held_command[7];

  // access sequence
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      access_state <= ACCESS_IDLE;
      confirm_count <= 2'd0;
      refused <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_accept) begin
            access_state <= ACCESS_WAIT;
            refused <= 1'b0;
          end
        end
        ACCESS_WAIT: begin
          if (!core_up_sync) begin
            access_state <= ACCESS_ANSWER;
            refused <= 1'b1;
          end else if (acknowledge_capture) begin
            access_state <= ACCESS_CONFIRM;
            confirm_count <= 2'd0;
          end
        end
        ACCESS_CONFIRM: begin
          if (!core_up_sync) begin
            access_state <= ACCESS_ANSWER;
            refused <= 1'b1;
          end else if (confirm_count == 2'd2) begin
            access_state <= ACCESS_ANSWER;
          end else begin
            confirm_count <= confirm_count + 2'd1;
          end
        end
        default: begin
          if (answer_start) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Outside a wait the acknowledge is followed, so a ring reset or a core
  // reset leaves the last-seen value equal to the core's toggle.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      acknowledge_seen <= 1'b0;
    end else if (access_state != ACCESS_WAIT || acknowledge_capture) begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  // read data, qualified by the synchronized acknowledge
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      result_data <= 16'd0;
    end else if (acknowledge_capture && !held_write) begin
      result_data <= core_read_data;
    end
  end

endmodule

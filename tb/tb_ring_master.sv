// Register ring master: sends one five-byte frame at a time and collects what comes back
module tb_ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_rx_data,
  output logic       ring_rx_strobe,
  input  logic [7:0] ring_tx_data,
  input  logic       ring_tx_strobe
);
  import tb_heron_pkg::*;

  int ring_cycle = 0;
  bit judge = 1'b0;
  int last_sent_cycle = -1;

  // Frames that came back, with the ring cycle of their first byte
  logic [39:0] received[$];
  int received_cycle[$];
  logic [7:0] partial[$];
  int partial_cycle;

  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // Outputs are judged once the ring reset has acted
  always @(negedge clk_ring) if (!rst_ring_n) judge <= 1'b1;

  always @(negedge clk_ring) begin
    if (!rst_ring_n) begin
      partial.delete();
      if (judge && (ring_tx_strobe || ring_tx_data != 8'h00))
        fail($sformatf("ring cycle %0d: ring output active in reset", ring_cycle));
    end else if (judge) begin
      if (ring_tx_strobe) begin
        if (partial.size() == 0) partial_cycle = ring_cycle;
        partial.push_back(ring_tx_data);
        if (partial.size() == 5) begin
          received.push_back({partial[0], partial[1], partial[2], partial[3], partial[4]});
          received_cycle.push_back(partial_cycle);
        end else if (partial.size() > 5) begin
          fail($sformatf("ring cycle %0d: answer longer than five bytes", ring_cycle));
        end
      end else begin
        if (ring_tx_data != 8'h00)
          fail($sformatf("ring cycle %0d: ring_tx_data %h while the strobe is low", ring_cycle, ring_tx_data));
        if (partial.size() != 0 && partial.size() < 5)
          fail($sformatf("ring cycle %0d: answer of %0d bytes", ring_cycle, partial.size()));
        partial.delete();
      end
    end
  end

  // Five bytes in consecutive cycles, changed at the falling edge; the last is at the pins in last_sent_cycle
  task automatic send_frame(logic [39:0] frame);
    for (int index = 0; index < 5; index++) begin
      @(negedge clk_ring);
      ring_rx_data = frame[39 - 8*index -: 8];
      ring_rx_strobe = 1'b1;
    end
    last_sent_cycle = ring_cycle;
    @(negedge clk_ring);
    ring_rx_data = 8'h00;
    ring_rx_strobe = 1'b0;
  endtask

  // Wait for the next frame to come back; delay counts from the last byte sent
  task automatic wait_answer(int timeout, output logic [39:0] answer, output int delay, output bit got);
    got = 1'b0;
    answer = '0;
    delay = -1;
    for (int count = 0; count < timeout && received.size() == 0; count++) @(posedge clk_ring);
    if (received.size() == 0) return;
    answer = received.pop_front();
    delay = received_cycle.pop_front() - last_sent_cycle;
    got = 1'b1;
  endtask

  initial begin
    ring_rx_data = 8'h00;
    ring_rx_strobe = 1'b0;
  end

endmodule

// Scan shift of every chain of the netlist at once: marker, random tail, length and integrity
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
  localparam int LANES = 6;
  localparam int TAIL_BITS = 256;
  localparam real SHIFT_PERIOD = 40.0;

  // Chains longer than this are reported as broken
  int max_length = 1024;
  int expected_flops = -1;
  int seed = 1;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  wire [40*LANES-1:0] xp_data;
  wire [LANES-1:0]    xp_valid;
  wire [LANES-1:0]    xp_sol;
  wire [5*LANES-1:0]  xp_tag;
  wire [7:0]          ring_tx_data;
  wire                ring_tx_strobe;

  heron_sdirx dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .phy_data       ('0),
    .phy_valid      ('0),
    .phy_lock       ('0),
    .xp_data        (xp_data),
    .xp_valid       (xp_valid),
    .xp_sol         (xp_sol),
    .xp_tag         (xp_tag),
    .xp_hold        (1'b0),
    .ring_rx_data   (8'd0),
    .ring_rx_strobe (1'b0),
    .ring_tx_data   (ring_tx_data),
    .ring_tx_strobe (ring_tx_strobe),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift rate, the ring clock a quarter period later
  initial forever #(SHIFT_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Stream into each chain: max_length zeros to flush the unknown start, the marker, a
  // random tail, then zeros again
  bit sent[CHAINS][$];
  logic seen[CHAINS][$];
  int total_cycles;

  function automatic bit stream_bit(int chain, int index);
    if (index < sent[chain].size()) return sent[chain][index];
    return 1'b0;
  endfunction

  // Each chain is driven and sampled at the falling edge of its own clock
  task automatic shift_chains(int chain_first, int chain_last, bit ring);
    for (int index = 0; index < total_cycles; index++) begin
      if (ring) @(negedge clk_ring);
      else @(negedge clk_core);
      for (int chain = chain_first; chain <= chain_last; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = stream_bit(chain, index);
      end
    end
  endtask

  int length[CHAINS];
  int errors[CHAINS];
  int first_error[CHAINS];
  bit inverted[CHAINS];

  initial begin
    int failed_chains;
    int flops;
    int arrival;
    string verdict;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("flops=%d", expected_flops));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < max_length; index++) sent[chain].push_back(1'b0);
      sent[chain].push_back(1'b1);
      for (int index = 0; index < TAIL_BITS; index++) sent[chain].push_back(1'($urandom));
    end
    total_cycles = 2 * max_length + 1 + TAIL_BITS;

    fork
      shift_chains(0, RING_CHAIN - 1, 1'b0);
      shift_chains(RING_CHAIN, RING_CHAIN, 1'b1);
    join

    // The marker is the first 1 at or after the flush, or the first 0 where the chain
    // inverts. Anything else after the flush that differs from the stream is a bit error.
    failed_chains = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted[chain] = seen[chain][max_length] === 1'b1;
      arrival = -1;
      for (int index = max_length; index < total_cycles; index++) begin
        if (seen[chain][index] === !inverted[chain]) begin
          arrival = index;
          break;
        end
      end
      length[chain] = arrival < 0 ? -1 : arrival - max_length;
      errors[chain] = 0;
      first_error[chain] = -1;

      if (length[chain] <= 0) begin
        errors[chain] = 1;
      end else begin
        for (int index = length[chain]; index < total_cycles; index++) begin
          if (seen[chain][index] !== (stream_bit(chain, index - length[chain]) ^ inverted[chain])) begin
            if (errors[chain] == 0) first_error[chain] = index - length[chain];
            errors[chain]++;
          end
        end
        if (inverted[chain]) errors[chain]++;
        flops += length[chain];
      end

      if (length[chain] <= 0) verdict = "marker lost";
      else if (inverted[chain]) verdict = "inverted";
      else if (errors[chain] != 0) verdict = "corrupted";
      else verdict = "ok";
      if (errors[chain] != 0) failed_chains++;
      $display("chain %2d  %s  length %4d  bit errors %4d  first bad bit %5d  %s",
               chain, chain == RING_CHAIN ? "clk_ring" : "clk_core", length[chain], errors[chain],
               first_error[chain], verdict);
    end

    $display("scan flops in chains %0d, in the netlist %0d", flops, expected_flops);
    if (expected_flops >= 0 && flops != expected_flops) failed_chains++;

    if (failed_chains == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule

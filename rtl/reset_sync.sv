// Reset synchronizer: asserts at once, releases on the second rising edge
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // Scan drives the flops' resets straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : stable;

endmodule

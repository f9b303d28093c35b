// Heron-SDIRX top: lane front ends, skew buffers, group aligners, crossbar and ring slave
module heron_sdirx #(
  parameter int LANES = 8
) (
  input  logic                 clk_core,
  input  logic                 clk_ring,
  input  logic                 rst_core_n,
  input  logic                 rst_ring_n,

  // west, PHY lanes
  input  logic [40*LANES-1:0]  phy_data,
  input  logic [LANES-1:0]     phy_valid,
  input  logic [LANES-1:0]     phy_lock,

  // east, crosspoint
  output logic [40*LANES-1:0]  xp_data,
  output logic [LANES-1:0]     xp_valid,
  output logic [LANES-1:0]     xp_sol,
  output logic [5*LANES-1:0]   xp_tag,
  input  logic                 xp_hold,

  // south, register ring
  input  logic [7:0]           ring_rx_data,
  input  logic                 ring_rx_strobe,
  output logic [7:0]           ring_tx_data,
  output logic                 ring_tx_strobe,

  // south, test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [16:0]          scan_in,
  output logic [16:0]          scan_out
);
endmodule

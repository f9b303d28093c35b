# Heron-SDIRX eight-lane derivative targets, from the specification (eight lanes, eight SRAMs)
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000 of the eight-lane block: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Clocks, by mode. The first entry that matches binds.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.272              # 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40                 # 25 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40                 # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

# Port budgets, by interface and mode
[[timing.port]]
name = "phy_*"                 # west, PHYs adjacent
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "xp_hold"               # east, registered hold from the crosspoint
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "xp_*"                  # east, crosspoint across the die
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 20

[[timing.port]]
name = "ring_rx_*"             # south, register ring in
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_tx_*"             # south, register ring out
modes = ["func"]
output_ns = [0.0, 18.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"              # south, scan chain inputs in shift
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"             # south, scan chain outputs in shift
modes = ["shift"]
output_ns = [0.0, 18.0]
load_ff = 10

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_lane_fill_pct"   # lowest output lane's valid share of cycles, every lane driven above the 3G rate
min = 54.0

[[goal]]
figure = "bench_latency_cycles"  # west pins to east pins, latest lane of a group, no hold
max = 14

# Outline: 52% utilization from the derivative's synthesis, 1.2 to 1, long side west to east
[[goal]]
figure = "die_aspect"            # west-east width over south-north height
value = "die_width_um / die_height_um"
min = 1.19
max = 1.21

[[goal]]
figure = "die_area_um2"          # 2111.04 x 1765.26 um, fixed from the derivative's first synthesis
min = 3726400
max = 3726600

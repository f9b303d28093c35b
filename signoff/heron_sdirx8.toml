# Heron-SDIRX-8, the eight-lane derivative: revision B's function at LANES 8, laid out anew
include = ["signoff/heron_sdirx8.limits.toml", "signoff/decks_$decks.toml"]
design = "build/sdirx8/design.json"

# Deck set: "release" as the release bars have it, or "full" for the kit's every rule
[vars]
decks = "release"

[files]
synth = "build/sdirx8/flow/synth/synth.v"
def = "build/sdirx8/flow/final/heron_sdirx8.def"
gds = "build/sdirx8/flow/final/heron_sdirx8.gds"

# Outline, fixed from the derivative's first synthesis: 52% utilization, 1.2 to 1, long side west
# to east
[[goal]]
figure = "die_area_um2"          # 2111.04 x 1765.26 um
min = 3726400
max = 3726650

[[mode]]
name = "func"
sdc = ["constraints/heron_sdirx.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/heron_sdirx.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Ports outside their locked mode keep a delay, so that no endpoint is left unconstrained.
# Scan ports in func take the east budget, functional ports in shift their func budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 10

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "xp_hold"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "xp_*"
modes = ["shift"]
output_ns = [0.0, 3.6]
load_ff = 20

[[timing.port]]
name = "ring_rx_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_tx_*"
modes = ["shift"]
output_ns = [0.0, 18.0]
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

# Clock-domain crossings of the ring slave
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_frame.request_toggle", "u_ring.u_registers.acknowledge_toggle", "u_ring.u_registers.core_up", "u_ring.u_frame.u_sync_core_up.stable", "u_ring_reset.stable"]
reason = "request and acknowledge toggles of the register handshake, and each domain's view of the other's reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_frame.held_command", "u_ring.u_frame.held_address", "u_ring.u_frame.held_data", "u_ring.u_registers.read_data"]
reason = "held stable from the request toggle until the synchronized acknowledge returns, and taken only after the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers while shifting, and the resets are held inactive"

# Pin order for chip assembly, generated from the final DEF by scripts/pin_order.py
[[rebuilt]]
committed = "doc/pin_order8.csv"
built = "build/handoff/8/pin_order.csv"

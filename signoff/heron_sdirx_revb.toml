# Heron-SDIRX, revision B: the functional ECO on the base's routed database
include = ["signoff/heron_sdirx.limits.toml", "signoff/decks_$decks.toml"]
design = "build/revb/design.json"

# Deck set: "release" as the release bars have it, or "full" for the kit's every rule
[vars]
decks = "release"

[files]
synth = "build/revb/synth/synth.v"
def = "build/revb/final/heron_sdirx.def"
gds = "build/revb/final/heron_sdirx.gds"

# The ECO adds and resizes cells on the base's final layout, and the new flops take spare
# sinks of its clock tree
[frozen]
start = "build/flow/final/heron_sdirx.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_quad[0].u_aligner.absent[0]$_DFF_PP0_",
  "u_quad[0].u_aligner.absent[1]$_DFF_PP0_",
  "u_quad[0].u_aligner.absent[2]$_DFF_PP0_",
  "u_quad[0].u_aligner.absent[3]$_DFF_PP0_",
  "u_quad[1].u_aligner.absent[0]$_DFF_PP0_",
  "u_quad[1].u_aligner.absent[1]$_DFF_PP0_",
]
reason = "the revision B flops join existing leaves of the frozen tree, on the sinks that the clock tree stage keeps free beside each group aligner"

# The ECO moves at most 1% of the instances
[[goal]]
figure = "cells_moved_pct"
value = "cells_moved / placed_cells * 100"
max = 1

[[goal]]
figure = "cells_added"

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


# The pin order of revision B equals the committed one: the ECO moves no pin
[[rebuilt]]
committed = "doc/pin_order.csv"
built = "build/handoff/b/pin_order.csv"

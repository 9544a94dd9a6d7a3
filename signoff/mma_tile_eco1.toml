# ============================================================================
# mma_tile_eco1.toml
# Sign-off configuration of the tile after ECO 1
# ============================================================================

include = ["signoff/mma_tile.limits.toml", "signoff/mma_tile_eco1_frozen.toml"]
design  = "designs/mma_tile_eco1.json"

[files]
synth = "build/eco1/tile/synth.v"
def   = "build/eco1/tile/final.def"
gds   = "build/eco1/tile/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mma_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mma_tile_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets: 60% of the core period belongs to the top's wires
# ---------------------------------------------------------------------------
[[timing.port]]
name      = ["ctl_*", "row_*", "col_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.5625]

[[timing.port]]
name      = ["rd_*", "err_*"]
modes     = ["func"]
output_ns = [0.0, 0.5625]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------------------
# Scan ports in the functional mode, where scan_en holds them idle;
# the ring_clk chains take the ring budget
# ---------------------------------------------------------------------------
[[timing.port]]
name      = ["scan_in[4]", "scan_out[4]"]
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5625]
output_ns = [0.0, 0.5625]

# ---------------------------------------------------------------------------
# Scan, added by the flow after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ---------------------------------------------------------------------------
# Crossings between ring_clk and clk
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.control"]
to     = ["u_ring.u_sync_arm.meta", "u_ring.u_sync_override.meta", "u_ring.u_sync_clear.meta"]
reason = "the inject arm, the gate override and the count clear cross into clk one bit each"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.control"]
to     = ["inject_bit", "inject_kind", "inject_target"]
reason = "the injection fields are held while the synchronized arm rises, and are copied on its edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge"]
reason = "four-phase status handshake, one synchronizer each way"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.snapshot"]
to     = ["u_ring.status_copy"]
reason = "the status snapshot is held while the synchronized acknowledge is high, and is copied on it"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.snapshot_clear"]
to     = ["u_ring.copy_hold"]
reason = "the clear mark is held with the snapshot while the synchronized acknowledge is high, and sets the hold on it"

# ---------------------------------------------------------------------------
# Frozen since release 1.0; the exception names stand in the included list
# ---------------------------------------------------------------------------
[frozen]
start  = "build/tile/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the count clear: its new flops are new clock sinks, the gates of the replaced count and handshake cones are swept once they drive nothing, decap cells make room for the new cells, and legalization or the repair may move a cell beside them"

# ---------------------------------------------------------------------------
# Size of the change, from the synthesized patch of 60 cells
# ---------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 120

[[goal]]
figure = "cells_removed"
max    = 60

[[goal]]
figure = "cells_moved"
max    = 10

[[goal]]
figure = "nets_rerouted"
max    = 360

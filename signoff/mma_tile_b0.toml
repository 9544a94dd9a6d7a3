# ============================================================================
# mma_tile_b0.toml
# Sign-off configuration of the tile of revision B0
# ============================================================================

include = ["signoff/mma_tile_g1200.limits.toml"]
design  = "designs/mma_tile_b0.json"

[files]
synth = "build/b0/tile/synth.v"
def   = "build/b0/tile/final.def"
gds   = "build/b0/tile/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/g1200/mma_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/g1200/mma_tile_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets: 60% of the core period belongs to the top's wires
# ---------------------------------------------------------------------------
# The tile enable drives the input clock gate with no register between, so
# its budget counts from that gate's clock pin, not from the registers' mean.
[[timing.port]]
name      = ["ctl_enable"]
modes     = ["func"]
input_ns  = [0.0, 0.49998]
against   = "pin"

[[timing.port]]
name      = ["ctl_*", "row_*", "col_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.49998]

[[timing.port]]
name      = ["rd_*", "err_*"]
modes     = ["func"]
output_ns = [0.0, 0.49998]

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
input_ns  = [0.0, 0.49998]
output_ns = [0.0, 0.49998]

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

# ============================================================================
# mma_top_b0.toml
# Sign-off configuration of the top of revision B0
# ============================================================================

include  = ["signoff/mma_top_g1200.limits.toml", "signoff/mma_top_b0.limits.toml", "signoff/mma_top_bumps.toml"]
design   = "designs/mma_top_b0.json"
patience = 4

[files]
synth = "build/b0/top/synth.v"
def   = "build/b0/top/final.def"
gds   = "build/b0/top/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/g1200/mma_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/g1200/mma_top_shift.sdc"]

# ---------------------------------------------------------------------------
# Hardened tile, placed 16 times
# ---------------------------------------------------------------------------
[[macro]]
name   = "mma_tile"
report = "build/signoff/mma_tile_b0/report.json"
lef    = "build/b0/tile/views/mma_tile.lef"
gds    = "build/b0/tile/final.gds"
lib    = { slow = "build/b0/tile/views/mma_tile_ss.lib", typical = "build/b0/tile/views/mma_tile_tt.lib", fast = "build/b0/tile/views/mma_tile_ff.lib" }

# ---------------------------------------------------------------------------
# Scan ports in the functional mode, where scan_en holds them idle;
# the ring_clk chains take the ring budget
# ---------------------------------------------------------------------------
[[timing.port]]
name      = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[24]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[24]"]
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.334]
output_ns = [0.0, 0.334]

# ---------------------------------------------------------------------------
# Scan, added by the flow after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ---------------------------------------------------------------------------
# Reserved inputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["op_data[45]", "op_data[46]", "op_data[47]", "op_data[48]", "op_data[49]", "op_data[50]", "op_data[51]", "op_data[52]", "op_data[53]", "op_data[54]", "op_data[55]", "op_data[56]", "op_data[57]", "op_data[58]", "op_data[59]", "op_data[60]", "op_data[61]", "op_data[62]", "op_data[63]"]
reason = "op_data bits 45 to 63 are reserved by the specification and ignored"

# ---------------------------------------------------------------------------
# Asynchronous resets and crossings between ring_clk and clk
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_reset_sync.meta", "u_reset.u_core_reset_sync.rst_out_n"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset.u_ring_reset_sync.meta", "u_reset.u_ring_reset_sync.rst_out_n"]
reason = "ring reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.control"]
to     = ["u_ring.u_sync_override.meta", "u_ring.u_sync_arm.meta", "u_ring.u_sync_clear.meta"]
reason = "the override, the parity inject arm and the count clear cross into clk one bit each"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.control"]
to     = ["u_issue.pending_tag", "u_issue.pending_replay_only"]
reason = "the parity inject tag and replay flag are held while the synchronized arm rises, and are copied into these clk registers at its firing edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge"]
reason = "four-phase status handshake, one synchronizer each way"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.status_hold"]
to     = ["u_ring.status_copy"]
reason = "the held status is stable while the synchronized acknowledge is high, and is copied on it"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.hold_clear"]
to     = ["u_ring.copy_hold"]
reason = "the clear mark is held with the status while the synchronized acknowledge is high, and sets the hold on it"

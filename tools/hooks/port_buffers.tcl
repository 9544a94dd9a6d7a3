# ============================================================================
# port_buffers.tcl
# Keep the port buffers through laypnr's repairs
# ============================================================================

# Without this, laypnr's repairs may remove a port buffer that does not pay
# for itself in timing, and sign-off wants one at every switching port.
set_opt_config -keep_port_buffers 1

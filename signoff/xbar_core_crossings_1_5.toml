# ==============================================================================
# xbar_core_crossings_1_5.toml
# Crossings of iso_req and the ring handshake, release 1.5
# ==============================================================================

# Listed ahead of the synchronizer, which takes iso_req's other paths
[[crossing]]
scheme   = "synchroniser"
from     = ["iso_req"]
to       = ["u_errors.par_err_sw*"]
gated_by = ["u_tile6.par_err*", "u_tile7.par_err*"]
reason   = "The clamps of planes 6 and 7 can cut a parity pulse at any point of a cycle, since iso_req may rise with cells in flight. The clamped pulse enters par_err_sw and then par_err_q, a two-stage synchronizer on each bit, so a cut pulse counts as one event or none. The tiles' parity outputs are the clamps' data"

[[crossing]]
scheme = "synchroniser"
from   = ["iso_req"]
reason = "Two-stage synchronizer into the scheduler's plane enables"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.refresh_request", "u_errors.acknowledge_toggle", "u_ring.plane_mask", "u_ring.clear_request"]
reason = "Toggles of the counter refresh handshake, of each port's error clear and the plane-enable mask, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync_ring.stage[1]"]
reason = "The ring's synchronized reset enters the clk domain through a two-stage synchronizer, which drops the error port clears while the ring node's clear toggles return to zero"

[[crossing]]
scheme = "qualified"
from   = ["u_errors.held_counts", "u_errors.held_ports", "u_errors.held_status"]
reason = "Held counter copies, loaded when the synchronized request arrives and copied by the ring node only once the synchronized acknowledge has changed"

# ==============================================================================
# xbar_core_crossings_1_3.toml
# Crossings of iso_req and the ring handshake, releases 1.3 and 1.4
# ==============================================================================

# Listed ahead of the synchronizer, which takes iso_req's other paths. These
# releases sample the clamped parity pulses straight into par_err_q, and
# iso_req may rise with cells of planes 6 and 7 in flight (Interface, section
# 8), so a cut pulse can reach the popcount unresolved. The entry records
# that miss, which release 1.5 mends with a register stage ahead of par_err_q.
[[crossing]]
scheme = "other"
from   = ["iso_req"]
to     = ["u_errors.par_err_q*"]
reason = "Known miss of releases 1.3 and 1.4: the clamps of planes 6 and 7 can cut a parity pulse in flight, and par_err_q samples it with no synchronizer. Release 1.5 adds a register stage ahead of par_err_q"

[[crossing]]
scheme = "synchroniser"
from   = ["iso_req"]
reason = "Two-stage synchronizer into the scheduler's plane enables"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.refresh_request", "u_errors.acknowledge_toggle", "u_ring.plane_mask"]
reason = "Toggles of the counter refresh handshake and the plane-enable mask, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_errors.held_counts", "u_errors.held_ports", "u_errors.held_status"]
reason = "Held counter copies, loaded when the synchronized request arrives and copied by the ring node only once the synchronized acknowledge has changed"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.port_clear"]
reason = "The clear mask is loaded with the request toggle and stays until the acknowledge returns, and the core samples it only on the synchronized request"

# ==============================================================================
# xbar_core_common.toml
# Sign-off settings shared by the core's configurations
# ==============================================================================

# ------------------------------------------------------------------------------
# Hardened tile
# ------------------------------------------------------------------------------

[[macro]]
name = "xbar_tile"
lef  = "build/flow/xbar_tile/abstract/xbar_tile.lef"
gds  = "build/flow/xbar_tile/results/asap7/xbar_tile/base/6_final.gds"
lib  = { slow = "build/flow/xbar_tile/abstract/xbar_tile_slow.lib", typical = "build/flow/xbar_tile/abstract/xbar_tile_typical.lib", fast = "build/flow/xbar_tile/abstract/xbar_tile_fast.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xbar_core.sdc"]
vars = { XBAR_MODE = "func" }

[[mode]]
name = "func_sw_off"
sdc  = ["constraints/xbar_core.sdc"]
vars = { XBAR_MODE = "func_sw_off" }

[[mode]]
name = "shift"
sdc  = ["constraints/xbar_core.sdc"]
vars = { XBAR_MODE = "shift" }

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The functional ports keep their budgets while the chains shift
[[timing.port]]
name      = ["lane_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["req_*", "gnt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["pt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Scan ports get 4 ns of the 10 ns shift period, as the ring does, and the
# same share of the functional clock in the other modes
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The tester holds the resets deasserted while shifting and drives them like
# the scan inputs in capture
[[timing.port]]
name     = ["rst_n", "sw_rst_n", "ring_rst_n"]
modes    = ["shift"]
input_ns = [1.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "func_sw_off"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# ------------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------------------

# Listed ahead of the reset scheme, which would take these pins as its own
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_tile*.rst_n"]
modes  = ["func", "func_sw_off"]
reason = "Each tile synchronizes its raw reset in a two-stage synchronizer of its own, which the tile's own crossing check verifies; the top sees only the hardened tile's pin"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
modes  = ["func", "func_sw_off"]
reason = "The tiles' scan inputs are read only while scan_en is high, and the tester drives scan_in only while it shifts, so no functional register samples them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "func_sw_off"]
reason = "Each raw reset asserts its domain's synchronizers (the core's, the ring's and one in each tile), whose outputs are the synchronous resets"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets directly while it shifts"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync_core.stage[1]"]
reason = "The core's synchronized reset enters the ring domain through a two-stage synchronizer, which marks the counter copies stale while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["sw_rst_n"]
reason = "Two-stage synchronizer into the scheduler, which drains planes 6 and 7 before it resets their tiles"

# The crossings of iso_req, the counter refresh and the error port clear
# differ by release, and stand in each release's own file.

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "xbar_pkg"
text   = ["function automatic logic [PLANE_WIDTH-1:0] frame_position", "for (int k = 0; k < PLANES; k++)", "if (FRAME_ORDER[k] == plane)"]
reason = "No module of the design calls frame_position, the inverse of the frame order"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flow swaps the registers for scan flops and stitches the chains after placement, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Registers moved by synthesis
# ------------------------------------------------------------------------------

# gnt_plane and rv_load are the RTL's names of the distribution unit's output
# registers, which the final netlist keeps under the unit's own path
[[retimed]]
registers = ["u_sched.u_distribution.*", "gnt_plane", "rv_load", "u_sched.u_sw_control.sw_tile_rst_n",
             "u_errors.held_status", "u_sched.u_matcher.stage_valid"]
reason    = "Synthesis joins and renames the registers that drive the top's gnt_plane port and the tiles' rv_load inputs, so the RTL and the final netlist name them differently and the rtl check cannot pair them, nor the distribution unit's other registers, the tile reset of planes 6 and 7 and the held drain status, whose next state reads them, nor the matcher stage flag stage_valid[3] that it finds only in the final netlist. The equivalence check of the top (make eq-core) proves the final netlist equal to the RTL at every output and tile pin, with the tiles as black boxes and scan_en held at 0"

# ==============================================================================
# xbar_tile.toml
# Sign-off configuration of the hardened crossbar plane
# ==============================================================================

include = "signoff/xbar_tile.limits.toml"
design  = "designs/xbar_tile.json"

[files]
synth = "build/synth/xbar_tile/synth.v"
def   = "build/flow/xbar_tile/results/asap7/xbar_tile/base/6_final.def"
gds   = "build/flow/xbar_tile/results/asap7/xbar_tile/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xbar_tile.sdc"]
vars = { XBAR_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/xbar_tile.sdc"]
vars = { XBAR_MODE = "shift" }

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Derived from the top's budgets in the port budget block of xbar_tile.sdc

[[timing.port]]
name     = ["lane_in_*"]
input_ns = [0.0, 0.530]

[[timing.port]]
name      = ["lane_out_*"]
output_ns = [0.0, 0.550]

[[timing.port]]
name     = ["rv_*"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["par_err*"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# In shift the tester drives the reset like a scan input
[[timing.port]]
name     = ["rst_n"]
modes    = ["shift"]
input_ns = [1.0, 4.5]

# The top's port buffers and repeaters drive the tile pins
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "The raw reset asserts the tile's own synchronizer, whose output is the tile's synchronous reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronizer so that the tester drives the reset directly while it shifts"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "xbar_pkg"
text   = ["function automatic logic [PLANE_WIDTH-1:0] frame_position", "for (int k = 0; k < PLANES; k++)", "if (FRAME_ORDER[k] == plane)"]
reason = "No module of the design calls frame_position, the inverse of the frame order"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flow swaps the registers for scan flops and stitches the chains after placement, and the RTL ties scan_out low"

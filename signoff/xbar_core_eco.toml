# ==============================================================================
# xbar_core_eco.toml
# Sign-off configuration of the core after the token ECO
# ==============================================================================

include  = ["signoff/xbar_core.limits.toml", "signoff/xbar_core_common.toml", "signoff/xbar_core_crossings_1_3.toml",
            "signoff/xbar_core_eco_frozen.toml",
            "$power_sources"]
name     = "xbar_core"
design   = "designs/xbar_core_eco.json"
patience = 6

# The patched sources, bench and model are the copy that make eco-src builds
[vars]
power_sources = "signoff/xbar_core_sources.toml"

[files]
synth = "build/synth_eco/xbar_core/synth.v"
def   = "build/flow_core/results/asap7/xbar_core/feco/6_final.def"
gds   = "build/flow_core/results/asap7/xbar_core/feco/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow_core/results/asap7/xbar_core/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The cells that the ECO changed, with their reason, are generated into
# signoff/xbar_core_eco_frozen.toml (make frozen-except)

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# Setup at the slow corner keeps release 1.3's goal of 50 ps in every mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.050

[[goal]]
figure = "setup_slack_func_sw_off_SS_ns"
min    = 0.050

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.050

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_func_sw_off_FF_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0

# The top's share of the static drop budget on its worst rail
[[goal]]
figure = "ir_drop_pct"
max    = 2.1

[[goal]]
figure = "power_mw"
max    = 130.5

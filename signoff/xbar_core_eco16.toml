# ==============================================================================
# xbar_core_eco16.toml
# Sign-off configuration of the core, release 1.6
# ==============================================================================

include  = ["signoff/xbar_core.limits.toml", "signoff/xbar_core_common.toml", "signoff/xbar_core_crossings_1_5.toml",
            "signoff/xbar_core_eco16_frozen.toml",
            "$power_sources"]
name     = "xbar_core"
design   = "designs/xbar_core_eco15.json"
patience = 6

# The patched sources, bench and model are the copy that make eco15-src builds
[vars]
power_sources = "signoff/xbar_core_sources.toml"

[files]
synth = "build/synth_eco15/xbar_core/synth.v"
def   = "build/flow_core/results/asap7/xbar_core/feco16/6_final.def"
gds   = "build/flow_core/results/asap7/xbar_core/feco16/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow_core/results/asap7/xbar_core/feco15/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The cells that the ECO changed, with their reason, are generated into
# signoff/xbar_core_eco16_frozen.toml (make frozen-except16)

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# Release 1.5's goals: setup at the slow corner keeps 50 ps in every mode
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

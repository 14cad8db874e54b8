# ==============================================================================
# xbar_core.toml
# Sign-off configuration of the switching core
# ==============================================================================

include  = ["signoff/xbar_core.limits.toml", "signoff/xbar_core_common.toml", "signoff/xbar_core_crossings_1_3.toml",
            "$power_sources"]
design   = "designs/xbar_core.json"
patience = 6

# The flow's bump plan writes the supplies' feed points, and a whole run names
# that file with -D power_sources=build/flow_core/power/power_sources.toml.
# The committed file stands in until then.
[vars]
power_sources = "signoff/xbar_core_sources.toml"

[files]
synth = "build/synth/xbar_core/synth.v"
def   = "build/flow_core/results/asap7/xbar_core/eco/6_final.def"
gds   = "build/flow_core/results/asap7/xbar_core/eco/6_final.gds"

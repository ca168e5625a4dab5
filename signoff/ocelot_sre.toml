# ------------------------------------------------------------------
# ocelot_sre.toml
# Sign-off configuration of the flat block
# ------------------------------------------------------------------

include  = ["signoff/ocelot_sre.limits.toml", "signoff/ocelot_sre.common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ocelot_sre.v"
def   = "build/flow/results/asap7/ocelot_sre/base/6_final.def"
gds   = "build/flow/results/asap7/ocelot_sre/base/6_final.gds"

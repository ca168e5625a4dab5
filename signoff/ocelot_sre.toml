# ------------------------------------------------------------------
# ocelot_sre.toml
# Sign-off configuration of release 1.0, on the layout that make releases
# builds from the release 1.2 commit
# ------------------------------------------------------------------

include  = ["signoff/ocelot_sre.limits.toml", "signoff/ocelot_sre.common.toml"]
design   = "releases/design_1_0.json"
patience = 3

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/releases/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/releases/src/constraints/shift.sdc"]

[files]
synth = "build/releases/src/build/flow/synth/ocelot_sre.v"
def   = "build/releases/src/build/flow/results/asap7/ocelot_sre/base/6_final.def"
gds   = "build/releases/src/build/flow/results/asap7/ocelot_sre/base/6_final.gds"

# ------------------------------------------------------------------
# ocelot_sre_2_0.toml
# Sign-off configuration of release 2.0, the full rebuild with power and
# area recovery, on the layout that make releases builds from its commit
# ------------------------------------------------------------------

include  = ["signoff/ocelot_sre.limits.toml", "signoff/ocelot_sre.common.toml"]
design   = "releases/design_2_0.json"
patience = 3

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/releases/2.0/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/releases/2.0/constraints/shift.sdc"]

[files]
synth = "build/releases/2.0/build/flow/synth/ocelot_sre.v"
def   = "build/releases/2.0/build/flow/results/asap7/ocelot_sre/base/6_final.def"
gds   = "build/releases/2.0/build/flow/results/asap7/ocelot_sre/base/6_final.gds"

# ------------------------------------------------------------------
# Frozen against the release 1.2 layout
# ------------------------------------------------------------------
# The chip takes release 2.0 in place of release 1.2, so the pins, their
# order on each edge and the outline stay. Placement, clock trees and logic
# are rebuilt from synthesis, so none of them is kept.

[frozen]
start  = "build/releases/src/build/flow/results/asap7/ocelot_sre/eco_restore/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the chip takes release 2.0 in place of release 1.2 without a change at its pins; placement, clock trees and logic are rebuilt from synthesis, so only pins, pin order and outline are kept"

# ------------------------------------------------------------------
# Planned figures
# ------------------------------------------------------------------
# Bounds of the block specification, section 11.3, set before the first
# layout of release 2.0

[[goal]]
figure = "power_mw"
max    = 32.5

[[goal]]
figure = "macro_power_mw"
max    = 18.0

[[goal]]
figure = "cell_area_um2"
max    = 10190

[[goal]]
figure = "synth_cells"
max    = 47300

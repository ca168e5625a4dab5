# ------------------------------------------------------------------
# ocelot_sre_eco.toml
# Sign-off configuration of the scan input ECO, release 1.1, on the layout
# that make releases builds from the release 1.2 commit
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
def   = "build/releases/src/build/flow/results/asap7/ocelot_sre/eco/6_final.def"
gds   = "build/releases/src/build/flow/results/asap7/ocelot_sre/eco/6_final.gds"

# ------------------------------------------------------------------
# Frozen against the released layout
# ------------------------------------------------------------------

[frozen]
start  = "build/releases/src/build/flow/results/asap7/ocelot_sre/base/6_final.def"
keep   = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------
# Three port buffers, no start cell moved, resized or removed, and the
# three scan input nets with the three new buffer nets routed again

[[goal]]
figure = "cells_added"
max    = 3

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 6

# ------------------------------------------------------------------
# ocelot_sre_1250.toml
# Sign-off configuration of release 3.0, the 1.25 GHz grade
# ------------------------------------------------------------------

include  = ["signoff/ocelot_sre_1250.limits.toml", "signoff/ocelot_sre.common.toml"]
design   = "$design"
patience = 3

# The design description and the layout are named here, so that the same
# configuration can run the bench at the other grade's period or time another
# layout, such as release 2.0's, under the 1.25 GHz limits.
[vars]
design = "design.json"
synth  = "build/flow/synth/ocelot_sre.v"
layout = "build/flow/results/asap7/ocelot_sre/base"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade_1250.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[files]
synth = "$synth"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------
# Frozen against the release 2.0 layout
# ------------------------------------------------------------------
# The chip takes the 1.25 GHz grade in the same place as release 2.0, so
# the pins, their order on each edge and the outline stay. Placement, clock
# trees and logic are rebuilt from synthesis, so none of them is kept.

[frozen]
start  = "build/releases/2.0/build/flow/results/asap7/ocelot_sre/base/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the chip takes the 1.25 GHz grade in the same place as release 2.0, without a change at its pins; placement, clock trees and logic are rebuilt from synthesis for the shorter clk_core period, so only pins, pin order and outline are kept"

# ------------------------------------------------------------------
# Planned figures
# ------------------------------------------------------------------
# Bounds of the block specification, section 12.5, set before the first
# layout of release 3.0

[[goal]]
figure = "power_mw"
max    = 37.0

[[goal]]
figure = "cell_area_um2"
max    = 10300

[[goal]]
figure = "synth_cells"
max    = 47550

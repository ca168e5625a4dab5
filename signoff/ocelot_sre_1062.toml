# ------------------------------------------------------------------
# ocelot_sre_1062.toml
# Sign-off configuration of the 1.0625 GHz grade, release 2.1
# ------------------------------------------------------------------

include  = ["signoff/ocelot_sre.limits.toml", "signoff/ocelot_sre.common.toml"]
design   = "$design"
patience = 3

# The 1.0625 GHz grade takes the 1.25 GHz layout, timed with clk_core at
# 941.176 ps. make signoff-1062 writes the design description with that
# period.
[vars]
design = "build/grade_1062/design.json"
synth  = "build/flow/synth/ocelot_sre.v"
layout = "build/flow/results/asap7/ocelot_sre/base"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade_1062.sdc", "constraints/func.sdc"]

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

[frozen]
start  = "build/releases/2.0/build/flow/results/asap7/ocelot_sre/base/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the chip takes release 2.1 in place of release 2.0 without a change at its pins; placement, clock trees and logic are those of the 1.25 GHz layout, so only pins, pin order and outline are kept"

# ------------------------------------------------------------------
# Planned figures
# ------------------------------------------------------------------
# Bounds of the block specification, section 13.1, set before the layout
# of releases 2.1 and 3.1

[[goal]]
figure = "power_mw"
max    = 32.5

[[goal]]
figure = "macro_power_mw"
max    = 18.0

[[goal]]
figure = "cell_area_um2"
max    = 10300

[[goal]]
figure = "synth_cells"
max    = 47550

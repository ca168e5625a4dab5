# ------------------------------------------------------------------
# ocelot_sre.limits.toml
# Ocelot-SRE specification limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size, about 50,000 placed instances
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram7_256x32 = 1.2

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Setup uncertainty is 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.94118
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name           = "clk_ctl"
modes          = ["func"]
period_ns      = 1.88236
uncertainty_ns = [0.008, 0.05648]

[[timing.clock]]
name           = "clk_ctl_out"
modes          = ["func"]
period_ns      = 1.88236
uncertainty_ns = [0.008, 0.05648]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name           = "clk_noc"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# Any other clock, held to the largest uncertainty of its mode
[[timing.clock]]
name           = "*"
modes          = ["func"]
uncertainty_ns = [0.008, 0.05648]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
uncertainty_ns = [0.008, 0.3]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Frame port, west edge, configuration hub abutting
[[timing.port]]
name      = "frm_*"
modes     = ["func"]
input_ns  = [0.020, 0.625]
output_ns = [0.0, 0.560]
load_ff   = 3

# AXI4 master, east edge, NoC access unit across a channel
[[timing.port]]
name      = "noc_*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
load_ff   = 8

# Freeze enables and debug trigger, south edge
[[timing.port]]
name      = "frz_clk_en*"
modes     = ["func"]
output_ns = [0.0, 0.470]
load_ff   = 10

[[timing.port]]
name      = "dbg_trig"
modes     = ["func"]
input_ns  = [0.0, 0.470]

# AXI4-Lite, north edge, timed against the forwarded clk_ctl_out at its pin
[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]
against   = "pin"

# Every timed port in shift mode, 40% of the scan_clk period each way
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Sustained rate, clk_cfg cycles per 24-beat frame
[[goal]]
figure = "bench_snapshot_cycles_per_frame"
max    = 24.0

[[goal]]
figure = "bench_restore_cycles_per_frame"
max    = 24.0

# Debug trigger to all 64 freeze enables, core cycles
[[goal]]
figure = "bench_trigger_to_freeze_cycles"
max    = 4

# Outline at RTL freeze: 54% utilization, 215.19 um square die
[[goal]]
figure = "die_area_um2"
max    = 46307.0

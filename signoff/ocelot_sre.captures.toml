# ------------------------------------------------------------------
# ocelot_sre.captures.toml
# AXI4-Lite capture crossing of releases 2.1 and 3.1
# ------------------------------------------------------------------

# Included ahead of the shared settings, so that it takes these three
# flags before the reset scheme of rst_core_n does.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_control_regs.write_address_valid", "u_control_regs.write_data_valid", "u_control_regs.read_address_valid"]
modes  = ["func"]
reason = "the AXI4-Lite captures take core_live as their ready pins do; its fall can meet only the last clk_ctl rising edge after rst_core_n, after which clk_ctl stops until the reset has ended, so a flag that this edge leaves unsettled resolves long before its loads next sample it"

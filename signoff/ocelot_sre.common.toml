# ------------------------------------------------------------------
# ocelot_sre.common.toml
# Sign-off settings shared by every release
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches, one on the launching clock at each change of domain in a chain"

[[allow]]
what   = "constant_output"
names  = ["noc_awaddr[0]", "noc_awaddr[1]", "noc_awaddr[2]", "noc_awaddr[3]", "noc_awaddr[4]", "noc_awaddr[5]", "noc_awaddr[6]", "noc_awaddr[7]",
          "noc_araddr[0]", "noc_araddr[1]", "noc_araddr[2]", "noc_araddr[3]", "noc_araddr[4]", "noc_araddr[5]", "noc_araddr[6]", "noc_araddr[7]"]
reason = "every burst starts on a 256-byte boundary, 16 beats of 16 bytes"

[[allow]]
what   = "constant_output"
names  = ["noc_awlen[4]", "noc_awlen[5]", "noc_awlen[6]", "noc_awlen[7]", "noc_arlen[4]", "noc_arlen[5]", "noc_arlen[6]", "noc_arlen[7]"]
reason = "bursts are at most 16 beats long"

[[allow]]
what   = "constant_output"
names  = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, never EXOKAY or DECERR"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["frz_ack"]
reason = "region acknowledges are asynchronous, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ctl_n", "rst_cfg_n", "rst_noc_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_frame_port.u_abort_sync.q", "u_frame_port.u_cfg.quiet", "u_frame_port.u_core.abort_q", "u_frame_port.u_*_fifo.u_control.read_gray", "u_frame_port.u_*_fifo.u_control.write_gray", "u_frame_port.u_response_crossing.read_gray", "u_frame_port.u_response_crossing.write_gray", "u_noc_master.u_abort_sync.q", "u_noc_master.u_axi.quiet", "u_noc_master.u_core.abort_q", "u_noc_master.u_*_fifo.u_control.read_gray", "u_noc_master.u_*_fifo.u_control.write_gray"]
reason = "Gray-coded FIFO pointers and level status signals, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_frame_port.u_*_fifo.g_entry[*].value", "u_noc_master.u_*_fifo.g_entry[*].value"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 215.19
max    = 215.19

[[goal]]
figure = "die_height_um"
min    = 215.19
max    = 215.19

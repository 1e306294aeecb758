# ============================================================================
# downham_nfc_common.toml : sign-off settings shared by every release
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The platform ships no usable simulation model for these three, so the
# project's own models stand in.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["phy_rb_n"]
reason = "ready/busy of each die is asynchronous to every block clock"

# The mux request register is cleared with the select synchronizers, only
# when all three resets are low. Its load enable comes from the core, which
# is then in reset too, so D equals Q when the clear is released.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_chan_n", "rst_reg_n"]
to     = ["u_clocks.u_chan_mux.rate_request"]
reason = "chip reset of the channel mux request register, released while its load enable is held off by the core reset"

[[crossing]]
scheme = "reset"
modes  = ["full_rate", "compat_rate"]
from   = ["rst_core_n", "rst_chan_n", "rst_reg_n"]
reason = "each domain reset enters its own two-flop synchronizer, and the three together clear the channel mux select"

[[crossing]]
scheme = "other"
modes  = ["scan_shift"]
from   = ["rst_core_n", "rst_chan_n", "rst_reg_n"]
reason = "scan_mode bypasses the reset synchronizers in scan shift, and the tester holds the resets static"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_request", "u_bridge.core_ack", "u_bridge.settings_loaded"]
reason = "four-phase request and acknowledge between the register and core domains, and the settings-loaded level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sched.write_protect"]
reason = "write protect level from the core copy into the channel domain"

[[crossing]]
scheme = "synchroniser"
from     = ["u_clocks.u_chan_mux.rate_request", "u_clocks.u_chan_mux.fast_enable", "u_clocks.u_chan_mux.slow_enable"]
gated_by = ["u_clocks.u_chan_mux.fast_enable", "u_clocks.u_chan_mux.slow_enable"]
reason   = "glitch-free channel mux: the rate request into each branch, gated by the other branch's enable so that a branch turns on only after the other is off, and each enable into the core acknowledge and the channel rate synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_desc_fifo.storage_q", "u_result_fifo.storage_q"]
reason = "crossing FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_op", "u_regs.core_address", "u_regs.core_wdata", "u_bridge.core_response"]
reason = "register bundle and response, held stable behind the synchronized request and acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]",
          "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]",
          "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]",
          "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]",
          "cmd_data[86]", "cmd_data[87]", "cmd_data[88]", "cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]",
          "cmd_data[94]", "cmd_data[95]", "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]",
          "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]",
          "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]",
          "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]",
          "cmd_data[126]", "cmd_data[127]"]
reason = "the intake keeps bits 21:0 of each page entry and the header fields below bit 32; the interface specification has the other bits ignored"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register addresses are word aligned, and no writable register field lies above bit 23"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
